.. ===========================================================================
.. r14_eco_release_1_1.rst
.. Release 1.1: the frame sequence ECO on the recovered database, spare cells
.. ===========================================================================

=====================================================================
R14: release 1.1, frame sequence ECO and spare cells, whole sign-off
=====================================================================

Release 1.1 adds the frame sequence number SEQ (frame bits 63:60) and
VERSION 0x02 as an ECO on the recovered database of release 1.0, and puts
spare cells into the same database (Piestewa-CSI release 1.1 engineering
change). The figures below come from the release run: ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit df2e047 with an empty
build folder (``/var/cache/piestewa/rel11``, build folder
``build/flow``), unless another run is named. That run rebuilt release 1.0
from synthesis to its recovered database, ran the ECO stages on it, built
the views of both releases, ran the own checks of both databases and the
whole sign-off of the three configurations.

1. Patch
========

The patch is ``eco/patch/release_1_1.patch``. Lines added and removed by
file:

============================== ======== =============================================
File                           Lines    Change
============================== ======== =============================================
rtl/report_packer.sv           +20 -2   4-bit frame count, word 0 bits 63:60
rtl/csr_bank.sv                +1 -1    VERSION 0x02
model/csi_model.py             +9 -4    SEQ in the reference model
model/register_model.py        +1 -1    VERSION 0x02
model/gen_cases.py             +7 -1    cases expect SEQ 0; the bench inserts its count
tests/cases/README.rst         +7 -1    the same rule, for readers of the cases
tests/model/test_report.py     +20 -2   SEQ field and wrap in the model tests
tests/model/test_cases.py      +1 -0    case frames carry SEQ 0
tb/csi_engine_tb.sv            +114 -5  SEQ checked in every frame; sequence test
tb/csi_reference.sv            +11 -0   SEQ in the bench's reference frame
tests/unit/control/control_tb  +2 -2    VERSION 0x02
tests/unit/quant/quant_tb      +7 -0    SEQ in the packer's frames
============================== ======== =============================================

The sequence test sends 18 reports back to back with invalid ones among
them, so that the count wraps from 15 to 0 on an invalid frame, resets the
AXI side alone (the count goes on), and resets the core in mid-frame (the
next frame carries 0). It is part of the bench's reset_core run, because
sign-off runs at most twelve bench runs and the bench has twelve. It fails
on a 3-bit count and on the RTL of release 1.0 (review finding E5). The
patched model tests and unit benches run in ``make test`` as ``make
eco-units``, a step added after the release commit (commit d8654c0). In
the working copy it passed: 46 model tests, and the control (9 runs),
engine (110 runs in each simulator) and quantizer (7 runs) benches. The
patched control and quantizer benches failed two runs each when the RTL
of u_csr and u_pack of release 1.0 was put into a patched copy.

2. Cone transfer
================

``eco/cones.py`` compared 16,328 register inputs of the synthesized
patched RTL with those of the recovered database on 4,096 patterns and
found 6 changed (``u_axi.s_axi_rdata[1:0]``, the VERSION bits of the read
data, and ``u_pack.rpt_data[63:60]``) and 4 new registers
(``u_pack.frame_count[3:0]``). The new cones reuse 31 nets of the database
whose simulated values they match, and add 59 cells. The 17 cells of the
old cones that drove nothing afterwards were removed (9 in u_pack, 8 in
u_axi). Cells added by kind and unit, as the transfer wrote them (before
the scan swap and closure):

======= ================================================================== =====
Unit    Cells                                                              Count
======= ================================================================== =====
u_pack  4 DFFHQNx1 (the new registers), 9 INVx1, 8 AO32x1, 3 AND4x1,       36
        3 OA211x2, 3 OR2x2, 2 AND2x2, 1 AO33x2, 1 OA22x2, 1 OR3x1,
        1 XOR2x2
u_axi   6 INVx1, 2 OA332x1, 2 OR3x1, 1 each of AND2x2, AND3x1, AND4x1,      20
        AND5x1, AO32x1, NOR2x1, OA222x2, OA331x1, OR2x2, OR4x1
top     2 BUFx24, 1 BUFx8: input buffers of s_axi_araddr bits that the       3
        new decode reads
======= ================================================================== =====

The netlist after the transfer was proved equal to the synthesis of the
patched RTL before placement (``make eco-insert-equivalence``, exit 0).

3. Insertion and scan
=====================

The new cells were legalized into free sites with every base cell locked.
The largest move from the aimed position was 9.65 um, and no cell of the
database moved. The four new registers became SDFHx1 scan flip-flops. Each
took the clock leaf and scan enable of the nearest scan flip-flop of
u_pack and joined that flip-flop's chain just ahead of it:

============================ ========================== ==========================
New register                 Clock leaf                 Ahead of
============================ ========================== ==========================
u_pack.frame_count[0]        clknet_leaf_114_core_clk   u_pack.field[6][21]
u_pack.frame_count[1]        clknet_leaf_114_core_clk   u_pack.field[9][2]
u_pack.frame_count[2]        clknet_leaf_115_core_clk   u_pack.field[17][1]
u_pack.frame_count[3]        clknet_leaf_115_core_clk   u_pack.field[17][1]
============================ ========================== ==========================

All four are on chain 5, which grows from 2,097 to 2,101 flip-flops. Its
first and last flip-flop (u_pack.field[7][12], u_pack.field[23][8]) stay,
and its output stays inverted, since the length stays odd. The other seven
chains are unchanged. ``make eco-scan-check`` flushed every chain of the
ECO netlist in the simulator, with the new lengths.

4. Spare cells
==============

``eco/spares.tcl`` put 52 islands of 18 cells into the rows: 936 cells,
1.06% of the 88,476 standard cells (the base cells with the ECO's). Fifty
islands were aimed at a 10 by 5 grid of 28.4 um pitch; 28 stand at their
grid point and 22, whose point fell on a bank, moved to the nearest free
rows beside it. Two islands were added for logic that was then still more
than 25 um from an island. Every
standard cell lies within 22.58 um of an island centre (the farthest is
u_lane[7]._2476_). Each island holds:

=========== ======================== ========== ======= ===================
Kind        Cell                     Per island Total   Leakage, all, TT
=========== ======================== ========== ======= ===================
scan flop   SDFHx1_ASAP7_75t_R       4          208     60.26 nW
inverter    INVx1_ASAP7_75t_R        2          104     5.55 nW
buffer      BUFx2_ASAP7_75t_R        1          52      6.94 nW
NAND2       NAND2x1_ASAP7_75t_R      2          104     5.61 nW
NOR2        NOR2x1_ASAP7_75t_R       2          104     11.17 nW
AOI21       AOI21x1_ASAP7_75t_R      1          52      6.55 nW
OAI21       OAI21x1_ASAP7_75t_R      1          52      3.58 nW
XOR2        XOR2x1_ASAP7_75t_R       2          104     21.43 nW
AO22        AO22x1_ASAP7_75t_R       1          52      4.44 nW
tie low     TIELOx1_ASAP7_75t_R      2          104     0.17 nW
=========== ======================== ========== ======= ===================

Their leakage at TT is 125.7 nW in all, from the layout tool's timer with
every input tied low. The kit's cell library has no 2:1 multiplexer,
so the AO22 stands for it (with an inverter on the select). Every
spare is RVT, has its inputs on the island's tie cells and its outputs
open, is marked dont_touch and is on no clock tree or scan chain: every
input of a spare flip-flop, its clock included, is tied low. The
floorplan check and the Vt-mix check count them (936 RVT). The picture is
doc/eco_spares.png, drawn by ``make doc/eco_spares.png`` from the ECO
database.

.. image:: ../doc/eco_spares.png
   :width: 600

5. Routing
==========

The routing stage removed the wires of the 237 nets whose pins changed
(133 nets of the cones, clock leaves and scan links, and the spares' tie
nets), routed them globally and then in detail on the routed database, and
filled. The router ended with 0 violations and no unrouted net. Sign-off's
frozen check counted 453 nets rerouted against the recovered database,
because the detailed router also moved wires of neighbouring nets.

6. Closure
==========

The closure times func and shift at SS and FF with the recovery's guards.
Worst slack in ps, from the stage's own timing, before and after it:

========= ========== ========== ========== ==========
Corner    Setup      Setup      Hold       Hold
and mode  before     after      before     after
========= ========== ========== ========== ==========
func SS   -161.26    +4.24      +26.01     +26.01
func FF   +208.47    +208.47    +5.75      +5.75
shift SS  +3,343.91  +3,401.54  +26.01     +26.01
shift FF  +3,663.55  +3,683.52  +9.35      +9.35
========= ========== ========== ========== ==========

Before the closure the worst func setup paths ran from
u_seq.report_valid through the new cones to u_pack.rpt_data[63:60]
(-161.3 ps to -141.2 ps), then the new VERSION decode from s_axi_araddr[5]
to u_axi.s_axi_rdata[1] (-44.8 ps) and [0] (-4.6 ps), and one base path
from the core reset register to u_collect.wideband[2][8] (-20.6 ps), which
the new registers' reset load slowed. The closure swapped 46 cells to a
faster flavour in 32 rounds: 22 new cells (9 to LVT, 13 to SLVT; the other
37 stay RVT) and 24 cells of the database: an input buffer, 15 buffers
and inverters of the flow's repairs, a NAND2, four OR gates of u_pack and
three flip-flops (u_seq.report_valid, u_pack.word_pending[6] and
u_lane[15].partial_carry[0]). The list is
``build/flow/eco/reports/close_swaps.tsv`` of the release run. After it the worst func setup path is a base path in the
quantizer (u_quant.g_lane[1].y_carry[0] to y_inverted[14], +4.2 ps, above
its floor of 3.60 ps from the recovery), and paths through new cells keep
+12.29 ps of setup and +28.00 ps of hold. Hold was unchanged at every
corner and mode, and no hold path needed mending. The worst hold path at FF
stays u_lane[6].partial_carry[1] to term[1] (+5.7 ps in the stage's
timing). The paths are in ``build/flow/eco/reports/close_paths_before.txt``
and ``close_paths_after.txt`` of the release run.

7. Own checks
=============

The own checks of the release run printed these lines for the ECO
database:

::

    equivalence: proved, exit 0      (netlist after the transfer vs synthesis of the patched RTL)
    equivalence: proved, exit 0      (synthesis vs patched RTL)
    equivalence: proved, exit 0      (final ECO netlist vs synthesis of the patched RTL)
    spares: 936 cells in 52 islands, farthest cell 22.58 um from an island
    floorplan check: pass            (utilization 67.1%, 8 chains, chain 5 2101 flops)
    vt mix: 89412 cells, SLVT 9.0%, RVT 69.1%: pass   (spares 936 RVT)
    scan: every chain delivered its pattern
    PASS xcheck                      (patched bench)
    PASS seed 1 ... PASS seed 6      (random start, patched bench)

A proof of the final ECO netlist directly against the patched RTL ended
without an answer twice at its 1,800 s budget, in development runs; the
chain of the two proofs above stands in for it.

8. Sign-off
===========

The release run ended, after every own check of the three databases had
passed::

    SIGNOFF PASS csi_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_recovered: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS csi_engine_eco: 31 passed; not applicable: lock, antenna, levels
    signoff: 0 failed

It took 66 minutes from the clone to the last verdict (layout of release
1.0, recovery, ECO stages, views, own checks, and three sign-off runs of
about 20 to 25 minutes each). The clone stood outside the folder that
holds the locked limits, so each lock check had nothing to compare. The
lock check of each configuration was therefore run in the working copy,
on the same committed files (``signoff run signoff/NAME.toml --only
lock``), and passed for all three. The figures of release 1.0 equal those
of R13. The views of both releases that the run rebuilt equal the
committed ones, and the pictures were pixel for pixel those committed.

The figures of the recovered database of release 1.0 and of the ECO
database, from the same run, are given in the following table. Timing is
with extracted parasitics and 5% OCV; power is on the workload at TT.

============================ ====================== ======================
Figure                       Release 1.0, recovered Release 1.1, ECO
============================ ====================== ======================
Setup slack, func, SS        +2.05 ps               +2.02 ps
Setup slack, func, FF        +215.7 ps              +215.5 ps
Setup slack, shift, SS       +3,416.4 ps            +3,412.6 ps
Setup slack, shift, FF       +3,692.4 ps            +3,688.7 ps
Hold slack, func and shift   +8.93 ps FF, +25.9 SS  +8.93 ps FF, +25.9 SS
Placed standard cells        88,434                 89,412 (936 spares)
Registers                    14,775                 14,779
Leakage (TT)                 1.7913 mW              1.7919 mW
Power on the workload (TT)   95.84 mW               95.86 mW
Clock trees                  7.856 mW               7.860 mW
IR drop, worse rail          2.148%                 2.148%
Clock-pin slew at TT         34.85 ps               34.86 ps
Utilization (cells, macros)  66.73%                 67.11%
Router violations, DRC       0, 0 beyond stock      0, 0 beyond stock
LVS                          pass, 96,718 nets      pass, 96,864 nets
Equivalence with synthesis   14,788 registers       14,792 registers
RTL check, random points     424 of 14,797          423 of 14,801
Mutants caught, all, control 28/30, 18/20           28/30, 18/20
Lines, branches covered      100%, 99.79%           100%, 99.79%
============================ ====================== ======================

The worst func setup path at SS is the same in both, from
u_ingest.word_half to u_cov[6].request_data[62], 0.03 ps worse in the ECO
database; the worst hold path at FF is the same, at the same slack. The
new cones' paths at SS read +10.9 ps (u_seq.report_valid to
u_pack.rpt_data[63]) and +48.5 ps (s_axi_araddr[8] to
u_axi.s_axi_rdata[1]) in sign-off, and the worst read-address path
listed fell from +29.5 ps to +23.9 ps (to u_axi.s_axi_rdata[12]). DRC ran
the kit's deck on 87 of the die's 435 windows and found 62,997 markers in
the 16 rules that stock blocks break too (62,569 in release 1.0) and none
beyond them.

The checks proper to the ECO configuration gave:

* frozen: 8 of 8 items passed: ports, pins, pin order, outline and the
  layers M8 and M9 with 0 changes, placement with 0 changes beyond the 17
  removed cells that ``except`` names, and no ``except`` entry that
  matches nothing. Its figures: 995 cells added (59 of the cones and 936
  spares), 17 removed, 24 resized, 0 moved, 453 nets rerouted.
* goals: 11 of 11 passed, the ECO's six bounds among them, each met at
  its bound (cells added 995, removed 17, resized 24, moved 0, nets
  rerouted 453, leakage 1.7919 mW against 1.792 mW).
* rebuilt: the LEF and both Liberty models of release 1.1 equal the
  committed ones in views/release_1_1/.
* equiv and rtl: against the synthesis of the patched RTL and the patched
  RTL; record: 17 of 17 figures as recorded; faults: the planted spare
  island move was caught.

9. What failed on the way
=========================

The development runs of the ECO stage were made in the build folder
``build/closed`` of the machine of R13, which was replaced before this
record was written; their logs went with it. What they showed:

* The first cone comparison ran with an empty make variable for the
  constants of mode func, so scan_en was free and 14,767 register inputs
  read as changed. The variable (``ECO_HOLDS``) is set in the make file.
* Patterns drawn with a chance of one half per bit missed the VERSION
  decode, which needs a read address of 0x000 (review finding E4). The
  patterns are now biased per bus and word.
* The first transfers reused a deep net of u_ingest (-128 ps of setup) and
  a far reset buffer (-201 ps). The transfer now takes a net no deeper than
  the new netlist's, prefers nets of the old cone, and then the nearest.
* The view rules of release 1.0 called from the ECO folder rebuilt the
  whole flow there and overwrote the ECO synthesis. The ECO views have
  rules of their own.
* Cells on the port nets of s_axi_araddr failed sign-off's port-buffer
  rule (electrical check). A port is now taken at the output of its input
  buffer.
* dont_touch on the spares stopped the router from reconnecting one tie
  pin; the routing stage lifts it around the reconnection.
* The [frozen] ``except`` of the first whole ECO sign-off named the added
  cells (``eco_*``, ``u_pack.frame_count*``, ``spare_*``), which matched
  nothing, since the placement item counts only the cells of the start
  database; it names the 17 removed cells alone since.
* The record check failed until the ECO configuration's figures were
  written with ``--record``.

10. Not run or not checked
==========================

* No formal proof of the final ECO netlist against the patched RTL
  finished; the two-step proof stands in (section 7).
* The spares' use in a metal-only fix was not tried.
* The 25 um reach is measured from a cell to the nearest island centre,
  not to the nearest spare of a needed kind.
* No capture mode is timed, and the open items of release 1.0 (R13)
  remain.
* A search for repeated code over the changes since release 1.0 found two
  pairs worth sharing: the drawing set-up of eco/picture_spares.tcl and
  flow/picture_units.tcl (18 lines), and the slack procedure of
  eco/close.tcl and eco/recover.tcl (14 lines). They were left as they
  are, so that the scripts of both releases stay as they ran.
