.. ===========================================================================
.. r17_gated_release_2_0.rst
.. Release 2.0: the free-running units clock-gated in a new layout
.. ===========================================================================

=====================================================================
R17: release 2.0, clock gating from synthesis to sign-off
=====================================================================

Release 2.0 keeps the function of release 1.2 and gates the units that
release 1.2 clocks on every edge (specification, sections 8.1 to 8.6).
Its RTL is the third patch, ``eco/patch/release_2_0.patch``, on the
release 1.2 sources, and it is laid out from its own synthesis by the flow
of release 1.0 in ``build/flow/gated``. The figures below come from the
working copy at commit acb38a6 (8 threads for the layout, 4 for the
recovery), unless another run is named. Section 9 gives the release run,
which rebuilt the same layouts. That run did not become the release: the
recovery then gained a speed-up step, which moved 17 cells of the
recovered database, and release 2.0 was run again (R18). The closed
layout is the same in both runs; where the figures of the recovered
database differ, R18's stand.

1. RTL and bench
================

The patch adds 76 clock gates to the 16 of release 1.2 and changes ten RTL
files and eleven unit bench files. It changes no file of ``tb/`` or
``tests/cases/``, which ``make gated-bench-identity`` shows file by file
(9 bench files and 43 cases equal to those of release 1.2). The twelve
runs of the locked bench pass on it, as do the unit benches (9, 110, 110
and 7 runs), the four-state reset check and the six random-start runs.

Two parts of the plan changed while the RTL was written. The field gates
of the packer decoded a 6-bit word number, which synthesis built in three
gate levels ahead of the gates, so the word number became two one-hot
registers (7 flops more). The ingest unit's head bank became one-hot for
the same reason (5 flops more). The simulator of sign-off's bench takes
no repetition operator, so the gate rules with repetition are written with
``$past``.

The mutants check of the release 2.0 RTL passed (csi_engine_gated, lock,
design, bench, coverage and mutants, 242 s). It drew four of the survivors
of release 1.0 and one in the new logic, survivor 13, which removes the
reset from the enable of the coefficient store's read data gate. That
register is read only after a fresh load, so no port shows it (design
review, section 5).

2. Synthesis
============

The following table compares the synthesis of release 2.0 with that of
release 1.2 for the units that changed. Synthesis of the whole block went
from 80,035 cells and 14,779 flip-flops to 74,722 and 14,791.

=========== =============== =============== ============================
Unit        Cells 1.2 / 2.0 Flops 1.2 / 2.0 Clock of the flops in 2.0
=========== =============== =============== ============================
u_pack      3,923 / 1,989   1,138 / 1,145   233 below one gate, 912 two
u_ingest    1,651 / 1,103   622 / 627       138 free, 77 one gate, 412 two
u_cov[c]    433 / 298       139 / 139       75 one gate, 64 two
u_eig[k]    825 / 554       267 / 267       139 one gate, 128 two
u_coef      1,454 / 1,139   521 / 521       265 one gate, 256 two
u_select    2,323 / 2,268   646 / 646       one gate
u_bcast     1,521 / 1,507   442 / 442       one gate
u_seq       482 / 433       123 / 123       4 free, 119 one gate
u_bridge    30 / 35         14 / 14         2 free, 12 one gate
=========== =============== =============== ============================

The units lose cells because a register that loads on every edge of its
gated clock needs no hold multiplexer. The 92 gates split into 25 on the
register tree, 13 on the bank branch and 54 below another gate, as the
plan counts them. 235 flip-flops
stay free-running besides the eight of the reset synchronizers, 144 on
core_clk and 91 on axi_clk.

3. Placement and spares
=======================

The floorplan takes its die and every pin from the release 1.0 floorplan
(282 of 330 pins moved on a new netlist before that). Placement reached
64.7% utilization with no negative slack after repair. 936 spare cells in
52 islands, the kinds and number of release 1.1, are placed after
detailed placement and before the clock tree. The reach of each kind to
every standard cell of the recovered database is 20.28 um (sdfh) to
23.28 um (oai21), under the 25 um of the floorplan check, which names no
region beyond it.

4. Clock trees
==============


Each gate is placed with its registers by the tree builder, at a median
of 1.1 um from the mean of its clock pins. The farthest is the request
gate of ``u_cov[4]``, 53.9 um from the mean of its 76 pins, which lie on
both sides of the bank. The core_clk register tree has 242 to 268 ps of
latency and 26.1 ps of skew, with one to five buffer levels below each
gate. The banks are clocked about 53 ps before the mean register. Hold
repair after the tree added 2,554 buffers (release 1.0: 1,858). Sign-off
reads 34.7 ps of clock-pin slew at TT, 33.6 ps of clock skew and 253 ps
of mean clock latency on the recovered database.

5. Routing and closure
======================

Global routing left one track of overflow, which the router cleared, and
its estimate read -7.7 ps of setup at SS and -2.4 ps of hold at FF, which
repair closed. Detailed routing ended with 0 violations. Sign-off timing
of the closed layout (slack, electrical and clocks alone) gave the
following figures.

========================= =========== ===========
Database                  Setup at SS Hold at FF
========================= =========== ===========
closed (final)            +13.8 ps    +9.1 ps
recovered (hand-off)      +9.7 ps     +9.1 ps
========================= =========== ===========

The recovery's own timer read -3.65 ps of setup at SS on four endpoints of
``u_lane[9]``, ``u_lane[4]`` and ``u_lane[12]`` before its swaps and
-3.64 ps after them, where sign-off reads +13.8 ps on the same database
(an earlier version of this record placed all four in ``u_lane[9]``; see
R18). The recovery keeps its 10 ps guard against sign-off (R11) and made
21,171 swaps, from 22.0% SLVT and 51.6% RVT of 84,661 cells to 9.9% SLVT
and 66.9% RVT.

6. Sign-off of the recovered database
=====================================

The whole sign-off of csi_engine_gated_recovered in the working copy
passed every check but record, which had no rows yet (30 passed; not
applicable: antenna, levels, faults). It gave 86.54 mW of workload power
at TT (release 1.2: 95.86 mW), 1.799 mW of leakage (1.792 mW), 2.19% IR
drop and an rtl check that rests 434 of 45,907 compare points on random
cycles, all in the lanes. The rows were then written with ``--record``.

7. Idle power
=============

``make idle-power`` on the recovered database (same conditions as R16)
gave the following figures beside those of release 1.2.

============ =============== =============== ==================
Window       Total 1.2 / 2.0 Leakage share   Energy 1.2 / 2.0
============ =============== =============== ==================
ingest       22.07 / 10.45   8.4% / 17.8%    5.67 / 2.69 nJ
report       47.01 / 37.85   3.9% / 4.8%     95.64 / 77.00 nJ
idle         16.72 / 3.21    11.1% / 58.3%   22.68 / 4.35 nJ
============ =============== =============== ==================

Leakage is 58.3% of the idle power, which meets the target of at least
half (``make idle-target``, which refuses the 11.1% of release 1.2 in
``make idle-target-fault``). With the enable of the broadcast tree's gate
tied high in a copy of the netlist (``make idle-power-gated-fault``), the
idle dynamic power of ``u_bcast`` rises from 0.0005 to 0.791 mW. The idle
power by group follows, in mW.

===================== ================= =================
Group                 Dynamic 1.2 / 2.0 Leakage 1.2 / 2.0
===================== ================= =================
clock tree and gates  4.871 / 0.987     0.021 / 0.032
flip-flops            9.986 / 0.350     0.022 / 0.021
other logic           0.000 / 0.000     0.143 / 0.139
banks                 0.000 / 0.000     1.676 / 1.676
===================== ================= =================

By unit, the wrappers fell from 1.83 (u_cov), 1.82 (u_eig) and 0.93 mW
(u_coef) of dynamic power to 0.010, 0.005 and 0.001 mW, the packer from
2.03 to 0.002 mW, selection from 1.16 to 0.001 mW and the broadcast from
0.79 to 0.001 mW. The ingest unit keeps 0.247 mW in its 138 free-running
handshake flops and the axi_clk units their 0.082 mW. The clock tree above
the gates (0.965 mW in cells without a unit) is most of what is left
besides leakage.

8. What failed or went unchecked
================================

A run of sign-off's faults check with an absolute build folder planted
its faults in the working build itself, not in a copy: it moved spare
island i30 150 um and swapped flavours in ``final.def``. The floorplan
check then failed on the moved island, and a first change of the spare
placement that followed from that reading looped on a target no bin could
reach and was taken back. A clean clone (CI rehearsal) showed the layout
passing. The faults check runs with the relative folder in the release
run.

The leakage share rests on the banks' typical-only Liberty (1.676 mW of
the 1.867 mW), so it is an estimate. The hold of the bank inputs at FF is
judged by sign-off alone; the lead per bank against its own request
registers, which section 8.4 of the specification describes, is not
reported by the flow. Scan shift runs with every gate open and was judged
by the scan check; capture mode is not checked, as in release 1.0.

9. Release run
==============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
ab55bc5 placed beside the locked limits, with an empty build folder and 8
threads, from 03:14 to 05:47 (153 minutes). It rebuilt releases 1.0 to
1.2 and release 2.0, ran every own check of the six databases, measured
the idle power of releases 1.2 and 2.0 and ended as follows.

::

    SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_metal: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_gated: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_gated_recovered: 31 passed; not applicable: antenna, levels, faults
    signoff: 0 failed

The layouts of release 2.0 equal those of the working copy: sign-off read
the same slacks (+13.8 ps and +9.7 ps of setup, +9.1 ps of hold), 84,661
placed cells, 86.54 mW of workload power, 1.799 mW of leakage and 2.19%
of IR drop, and the rebuilt views equal the committed ones. The idle
figures of both releases equal those of sections 7 and R16 to the last
digit (idle-target: 16.718 mW with 11.1% leakage for release 1.2, 3.205 mW
with 58.3% for release 2.0). The faults check of csi_engine_gated caught
its seven planted faults. The mutants check drew 27 of 30 caught over all
modules and 18 of 20 in control logic, with the survivors of section 1,
and coverage was 100% of lines and 99.8% of branches.
