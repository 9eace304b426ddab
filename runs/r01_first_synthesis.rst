.. ===========================================================================
.. r01_first_synthesis.rst
.. First full-size synthesis and the choice of LANES
.. ===========================================================================

=====================================
R01: first synthesis, LANES = 16
=====================================

The first synthesis took the whole RTL at full size with LANES = 16, at SS
(0.63 V, 100 C) with the LVT, RVT and SLVT libraries, every register kept
with its polarity, and the instantiated clock gates kept
(``make -f flow/Makefile synth``, RTL of commit 83bec80 with the quantizer
and packer from the working tree of the same hour). Cells by top-level
instance, from build/flow/synth/cells_by_unit.txt, are listed below.

=================== ======== ======== ===========
Unit                Cells    Flops    Area (um2)
=================== ======== ======== ===========
u_quant             30,793   3,246    4,443.9
u_lane[0:15]        23,479   3,920    3,442.9
u_pack              3,949    1,103    589.9
u_collect           3,868    1,315    657.9
u_eig[0:3]          3,154    1,068    5,989.9
u_cov[0:7]          3,451    1,112    6,018.4
u_select            2,359    644      360.6
u_bcast             1,494    442      253.5
u_ingest            1,366    622      251.6
u_coef              1,323    521      1,743.6
u_seq               465      123      66.7
u_axi, u_csr,       333      105      53.1
u_bridge
reset, clock gates  20       8        4.6
top glue            2,446    0        140.4
**total**           78,438   14,229   24,020.9
=================== ======== ======== ===========

The wrappers' areas include their macros. The Vt mix after synthesis was
9.2% SLVT, 21.0% LVT and 69.8% RVT.

Choice of LANES
===============

A lane is about 1,470 cells, so LANES = 8 would remove about 11,700 cells
and give about 66,700. LANES = 16 gives 78,438, the nearer of the two to the
planned 80,000 placed cells, and is kept. With 16 lanes the report takes
44,544/16 + 216 = 3,000 cycles, which is the specification's bound.

The quantizer is the largest unit, at 39% of the cells, where the plan
expected about as much as all the lanes (review R8). Its four complex
multipliers and phase logic take about 16,000 cells, the k2 squares and
comparisons about 5,000, the strongest-coefficient search, k1 and priority
about 5,400, and the strongest coefficient's own square about 2,600
(figures from the unit's own synthesis). No cheaper structure tried at unit
level changed this by more than a few percent, so the size is kept.

Not checked in this run: timing (synthesis reported core_clk out of reach
by 233 ps and relaxed the netlist, see R02), gate-level simulation and
equivalence.
