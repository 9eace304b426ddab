.. ===========================================================================
.. integration.rst
.. Integration notes for the chip team
.. ===========================================================================

=================================
Piestewa-CSI integration notes
=================================

1. Block
========

``csi_engine`` is one flat ASAP7 block of 284.04 x 142.02 um with thirteen
SRAM macros, two clocks from one source (core_clk at 1.47456 GHz and
axi_clk at half that rate) and one supply pair, VDD and VSS, at 0.7 V
nominal. Channel estimation feeds it on the west edge, the uplink control
encoder takes its reports on the east edge, and the control fabric reaches
its registers over AXI4-Lite on the north edge. Scan and test mode enter on
the south edge. The ports and the register map are given in the
Piestewa-CSI interface specification, and the function in the Piestewa-CSI
specification.

The hand-off of release 5.0 is release 4.0 with two defects of the RTL
mended (the buffer pointers and the edge of ``irq``), laid out anew on the
compact outline at the 1.59744 GHz grade. Its LEF is release 4.0's, and
section 14 gives what changes, from the run records R29 and R30. The
hand-off of release 4.0 is release 3.0 on the compact outline of 266.76 x
133.38 um, given in section 13 (run records R24 to R28). Releases 1.0 to
4.0 stay buildable from the same checkout, with both defects.

The hand-off of release 3.0 is the 1.59744 GHz speed grade of release
2.0: the same RTL, synthesized and laid out anew for core_clk at
626.001 ps and axi_clk at 1,252.003 ps on the same outline, pins, stack
plan and power grid, and then recovered for leakage. Section 12 gives what
the grade changes, from the run records R19 to R23. Release 2.0 stays the
1.47456 GHz grade, and both are built from the same checkout.

The hand-off of release 2.0 is a new layout of the function of release
1.2 with the free-running units clock-gated, laid out from its own
synthesis by the flow of release 1.0 on the same outline, pins, macro
placement and power grid, and then recovered for leakage. Section 11
gives what release 2.0 changes, from the run records "R17: release 2.0,
clock gating from synthesis to sign-off" and "R18: release 2.0, hand-off
timing and the second release run". Releases 1.0 to 1.2 stay buildable
from the same checkout.

The hand-off of release 1.2 is the release 1.1 database with 22 of its
spare cells wired in on M2 to M7 for NEXT_SEQ and VERSION 0x03. No cell is
added, removed, moved or resized, and pins, outline, power grid and M8
and M9 stay. Section 10 gives what
release 1.2 changes, from the run record "R15: release 1.2, NEXT_SEQ on
the spare cells, whole sign-off".

The hand-off of release 1.1 is the ECO database: the recovered database
of release 1.0 with the frame sequence number, VERSION 0x02 and spare
cells added by an engineering change, which moves no cell of release 1.0
and keeps its pins, outline and power grid. Section 9 gives what release
1.1 changes for the chip, from the release run of the run record "R14:
release 1.1, frame sequence ECO and spare cells, whole sign-off". Sections
2 to 8 describe release 1.0 and hold for release 1.1 apart from what
section 9 lists.

The hand-off of release 1.0 is the recovered database, which is the
closed layout after the leakage recovery by Vt swaps. The recovery changes cell flavours only,
so the outline, the pins, the placement and the wiring are those of the
closed layout. The closed layout is that of commit 1f17ea9, with the
placement described in the run record "R12: placed cells by origin", and
its recovery is described in the run record "R11: leakage recovery on the
final database", section 5. Both databases were built in the build
folder ``build/closed``. The release run of the run record "R13: release 1.0,
whole sign-off of both layouts" (``make signoff SIGNOFF_ARGS=--release``
from a clean checkout of commit 9433ddd) built the same closed and
recovered layouts, byte for byte, and ran sign-off on both.
Unless another run is named, the figures below come from that run's
sign-off of the recovered database.

The placement of the units is shown below, with each unit in its own colour
and the banks outlined (``make doc/placement_units.png``, from the recovered
database). Cells that the layout added, such as buffers, carry the colour of
the unit that they drive within four stages, or else of the unit that
drives them, and the three cells that neither search reaches are grey. The
ticks outside the outline are the signal pins.

.. image:: placement_units.png
   :width: 700

Data enters at the upper part of the west edge, is written into the twelve
input banks of the western half, fans out from the broadcast tree to the
lanes in the middle, passes the group decision and the collector, and ends
in the quantizer and the packer in the eastern third, next to the
coefficient store and the east edge.

2. Clocks
=========

2.1 Relation of the clocks
--------------------------

The two clocks are listed in the following table, with the uncertainty that
the block was closed with.

=========== ============ ============= ================= ================
Clock       Period       Frequency     Setup uncertainty Hold uncertainty
=========== ============ ============= ================= ================
core_clk    678.168 ps   1474.56 MHz   20 ps             8 ps
axi_clk     1356.336 ps  737.28 MHz    40 ps             8 ps
=========== ============ ============= ================= ================

Both clocks come from one source, and a rising edge of axi_clk coincides
with every second rising edge of core_clk. Paths between the clocks are
timed as synchronous paths of one core_clk period in both directions, and
no synchronizer sits on them (Piestewa-CSI specification, section 2.1).
Sign-off assumed both clocks ideal at the block's clock pins, with a duty
cycle of 50%.

The clock controller must therefore hold the following:

* both clocks divided from one source, with axi_clk at exactly half the
  frequency of core_clk;
* the rising edge of axi_clk at the block's ``axi_clk`` pin no more than
  17.4 ps after and no more than 39.9 ps before the coincident rising edge
  of core_clk at the ``core_clk`` pin, at every corner;
* jitter within the uncertainties of the table above;
* high and low phases no shorter than the minimum pulse widths of the
  Liberty models (at SS, 104 ps high and 93 ps low for core_clk, 95 ps high
  and 111 ps low for axi_clk);
* core_clk running without stretched or dropped cycles while a report runs,
  because the east stream delivers the last word at a counted core_clk edge
  (Piestewa-CSI interface specification, section 3).

The skew window above is release 1.0's. It comes from the worst paths
between the two clocks, which were timed on the recovered database with
the functional constraints by ``make views-ports`` (build folder
``build/closed``, section 8.2). Their slack is listed in the following
table, and a skew between the clock pins adds to or takes from it one for
one. Every later release has a window of its own, derived from its own
hand-off and given in its section (9.6, 10.5, 11.5, 12.6, 13.6 and 14.5),
and the chip must hold the window of the release that it integrates.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  198.1 ps  u_csr.start_pulse to u_bridge.start_config[6]
axi_clk to core_clk    hold FF   39.9 ps   u_csr.start_pulse to u_bridge.start_seen
core_clk to axi_clk    setup SS  167.3 ps  u_core_sync.reset to u_axi.s_axi_rdata[1]
core_clk to axi_clk    hold FF   17.4 ps   u_ingest.slot_tag[1][0] to u_axi.s_axi_rdata[8]
====================== ========= ========= =========================================================

``make skew-windows`` times the same paths in the open timer on each
hand-off's DEF and SPEF. On release 1.0's it reads 19.7 ps for the hold
from core_clk to axi_clk (``u_ingest.slot_tag[1][2]`` to
``u_axi.s_axi_rdata[10]``) and 39.9 ps for the hold from axi_clk to
core_clk, so the window above, from the layout tool's session, is the
narrower of the two readings.

2.2 Insertion delay
-------------------

Each clock has one tree inside the block. The banks hang on the register
tree of core_clk through their wrappers' clock gates and are clocked about
50 ps before the mean register (Piestewa-CSI specification, section 8). The
mean clock arrival at the registers of each clock, midway between early and
late arrival, is given in the following table, from the release run of
record R13 (figures ``clock_arrival_*_ns``).

=========== ========== ========== ==========
Clock       SS         TT         FF
=========== ========== ========== ==========
core_clk    211.5 ps   159.3 ps   131.5 ps
axi_clk     232.2 ps   178.6 ps   148.9 ps
=========== ========== ========== ==========

The Liberty models carry the spread of the tree as minimum and maximum clock
tree paths. With a sharp clock edge at the pin, they give 132.8 ps to
199.1 ps for core_clk at SS and 87.5 ps to 132.0 ps at FF, and 225.1 ps to
232.3 ps for axi_clk at SS and 145.0 ps to 149.3 ps at FF. In the release
run, sign-off measured a clock skew of 19.9 ps between related registers,
and the registers on port paths lie within 7.9 ps of the mean arrival.

3. Resets
=========

Each clock has its own active-low reset pin. A pin asserts its domain's
synchronizer at once and is released through two flip-flops of its own
clock, so the chip's reset controller needs no timing relation to either
clock (Piestewa-CSI specification, section 2.2). The minimum low time of
each pin is given in the following table (Piestewa-CSI specification,
section 2.3).

============== ========== ========================= ==========================================
Pin            Clock      Minimum low time          Effect while the domain is in reset
============== ========== ========================= ==========================================
core_rst_n     core_clk   4 cycles, 2.713 ns        report stopped, ``est_ready`` low,
                                                    STATUS.CORE_RESET reads 1
axi_rst_n      axi_clk    4 cycles, 5.425 ns        registers at reset values, ``irq`` and
                                                    the AXI readies low
============== ========== ========================= ==========================================

Both pins can be asserted together, each for at least its own minimum, and
either can be asserted alone. The testbench applies each reset at exactly
four cycles, alone and together. A domain's ready outputs fall one cycle
before its logic enters reset, so no transfer is accepted by logic in
reset. Each clock must run while its reset is low, because the logic
beyond the synchronizers is reset synchronously and its clock gates open
only through the reset.

The constraints bound the wire from each pin to its synchronizer to one
period of the pin's own clock and take the pin out of hold checks. In test
mode the pins bypass the synchronizers, and the tester drives the resets
directly.

4. Pins
=======

4.1 Pin map
-----------

The signal pins are listed by edge in the following table, from the
recovered database. They have not moved from the closed layout, nor from
the layout of 795acc0. West and east pins are 0.084 x 0.024 um
shapes on M4, north and south pins 0.024 x 0.084 um shapes on M5, all on a
pitch of at least 0.096 um. Positions run from the south-west corner of the
die, along the edge.

====== ======================= ====== ======= ================================
Edge   Pins                    Layer  Count   Position along the edge
====== ======================= ====== ======= ================================
west   ``est_*``               M4     135     y 94.284 to 139.980 um
east   ``rpt_*``               M4     66      y 115.404 to 135.084 um
north  ``axi_rst_n``           M5     1       x 136.044 um
north  ``core_rst_n``          M5     1       x 136.140 um
north  ``core_clk``            M5     1       x 136.236 um
north  ``axi_clk``             M5     1       x 141.132 um
north  ``irq``                 M5     1       x 150.060 um
north  ``s_axi_*``             M5     106     x 150.156 to 281.964 um
south  ``scan_in[0:5]``        M5     6       x 2.028 to 2.508 um
south  ``scan_en``             M5     1       x 93.708 um
south  ``test_mode``           M5     1       x 129.228 um
south  ``scan_out[0:7]``       M5     8       x 188.268 to 190.380 um
south  ``scan_in[6:7]``        M5     2       x 281.868 and 281.964 um
====== ======================= ====== ======= ================================

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide on a
10.8 um pitch, each across the whole height of the block, with the straps of
the two nets alternating 5.4 um apart. The abstract obstructs every layer
from M1 to M9 over the whole block, so nothing of the chip routes across it.

4.2 Port budgets
----------------

The port budgets of mode func are given in the following table
(Piestewa-CSI interface specification, section 1). Every input is driven
by a BUFx4_ASAP7_75t_R in sign-off, every output sees 4 fF, and every
minimum delay is 0.

========================= ========== =============== ================
Ports                     Clock      Input delay     Output delay
========================= ========== =============== ================
``est_*``                 core_clk   270 ps          270 ps (est_ready)
``rpt_*``                 core_clk                   305 ps
``s_axi_*``               axi_clk    745 ps          745 ps
``irq``                   axi_clk                    745 ps
``scan_in``, ``scan_out`` own chain  270 ps          270 ps
========================= ========== =============== ================

A budget counts from the mean clock arrival at the block's registers, not
from the clock pin. An input must be valid at the pin no later than the
insertion delay of section 2.2 plus its input delay after the clock edge at
the block's clock pin, and must stay valid until the insertion delay has
passed. An output is valid at the pin no later than one period plus the
insertion delay, less its output delay, and does not change before the
insertion delay. In mode shift every port has 1.0 ns in both directions
against the 5.0 ns tester clock. Chains 0 to 6 are timed against core_clk,
and chain 7 against axi_clk.

5. Power
========

5.1 Grid
--------

The grid of the block is listed in the following table. M5 and M6 stay
inside the core, clear of the pins on the die edges, and the layers above
reach the outline.

=========== ================ =========== ========================================
Layer       Width            Pitch       Use
=========== ================ =========== ========================================
M1, M2      0.018 um         row         rails of the standard cells
M5          0.12 um          5.4 um      straps over the core
M5          0.12 um          2.7 um      straps over each bank, from its M4 supply
M6          0.288 um         5.4 um      straps over the core
M7          0.544 um         10.8 um     straps
M8          1.6 um           10.8 um     mesh
M9          1.6 um           10.8 um     mesh, the block's supply pins
=========== ================ =========== ========================================

Sign-off fed the grid at modelled bump pads of 16 um on a 40 um pitch, VDD
pads from 20 um inside the die and VSS pads offset by a further 20 um in
both directions, which gives 21 VDD and 18 VSS pads. Each pad feeds the M9
straps of its net under it at points 4 um apart, 132 points for VDD and 108
for VSS. The chip's bumps must feed the M9 straps at least this densely for
the drop figures below to hold.

5.2 Power and IR drop
---------------------

The power on the testbench's sustained workload, at TT (0.7 V, 25 C) with
extracted parasitics, is given in the following table for the closed layout
and for the recovered database, from the sign-off of each in the release
run of record R13. The banks are counted at the specification's full-rate
power (3 mW for each 256x64 and 5 mW for each 256x128) plus 4.1 mW from the
macros' Liberty. The 64x256 coefficient store has no figure of its own and
is counted at 5 mW, as an estimate.

=============================== ================ ==================
Item                            Closed layout    Recovered database
=============================== ================ ==================
Whole block                     96.5 mW          95.8 mW
Banks                           53.1 mW          53.1 mW
Clock trees                     7.9 mW           7.9 mW
Leakage                         1.886 mW         1.791 mW
=============================== ================ ==================

The leakage recovery (run record R11, section 5) swapped 20,047 cells to a
slower Vt, and added, removed or moved none.

The static IR drop of the recovered database at that power was 10.7 mV
(1.53%) on VDD and 15.0 mV (2.15%) on VSS, against the specification's
limit of 2.5% (17.5 mV) for each rail. The closed layout dropped 10.8 mV
(1.54%) and 15.2 mV (2.17%). The analysis took the kit's layer
resistances, the feed points of section 5.1 as ideal sources and every
bank at full rate. Package, bumps and the chip's own grid were not
included. The drops of the chip and of the block add, so if the chip holds
the same 2.5% from its supply to the block's cells, its grid may drop at
most 0.97% on VDD and 0.35% on VSS up to the block's pins. The macros'
power views are typical only, so these figures are estimates.

6. Scan
=======

All flip-flops except the eight in the reset synchronizers are scan
flip-flops in eight chains, and no chain mixes the two clocks. The chains
are listed in the following table, from the scan stage of the closed
layout (``build/closed/reports/scan_chains.txt``), which the recovery does
not change. Every scan flip-flop passes its data inverted, so a chain of odd
length delivers its input inverted at its output.

====== ========== ======= =========== =====================================================
Chain  Clock      Flops   Output      First and last flip-flop
====== ========== ======= =========== =====================================================
0      core_clk   2,096   true        u_cov[0].rd_data[42], u_lane[1].weight_1
1      core_clk   2,097   inverted    u_lane[0].operand_b[14], u_lane[6].weight_1
2      core_clk   2,096   true        u_lane[7].gen_row[1].add[1], u_quant.g_lane[0].square[0][21]
3      core_clk   2,097   inverted    u_quant.g_lane[0].square[0][17], u_quant.g_lane[1].y_inverted[14]
4      core_clk   2,096   true        u_quant.g_lane[1].scaled_major[23], u_pack.field[2][6]
5      core_clk   2,097   inverted    u_pack.field[7][12], u_pack.field[23][8]
6      core_clk   2,097   inverted    u_pack.field[26][4], u_quant.scaled_sum[0][9]
7      axi_clk    91      inverted    u_axi.s_axi_rdata[25], u_axi.s_axi_rdata[28]
====== ========== ======= =========== =====================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. A shift follows these
steps:

1. Hold ``test_mode`` at 1, so that each reset pin bypasses its
   synchronizer.
2. Hold ``core_rst_n`` and ``axi_rst_n`` at 1.
3. Hold ``scan_en`` at 1. Every scan flip-flop then takes its scan input,
   every clock gate is open, and the bank chip enables are held low.
4. Drive core_clk and axi_clk from the tester at 200 MHz (5.0 ns) with
   aligned rising edges.
5. Apply each chain's bit on ``scan_in`` away from the rising edge. A bit
   appears at ``scan_out`` of its chain after as many rising edges as the
   chain has flip-flops.

In the release run of record R13, mode shift closed on the recovered
database with +3,416 ps of setup slack at SS and +8.9 ps of hold slack at
FF, and on the closed layout with +3,504 ps and +8.9 ps. A flush of every
chain through the recovered netlist in the simulator passed in the same run
(``make scan-check``). The full order of each chain
is given by the netlist alone, and no scan order file is handed over.

7. Macros
=========

The banks are the kit's stand-in memories, listed in the following table.
Each is instantiated only in its wrapper (Piestewa-CSI specification,
section 6.1).

====================== ====== ============================== ================= =========
Macro                  Count  Instances                      Size              Power
====================== ====== ============================== ================= =========
fakeram_256x64         8      u_cov[0:7].u_bank              16.72 x 42.0 um   3 mW
fakeram_256x128        4      u_eig[0:3].u_bank              16.72 x 84.0 um   5 mW
fakeram7_64x256        1      u_coef.u_bank                  33.25 x 46.8 um   5 mW, estimate
====================== ====== ============================== ================= =========

The macros have one typical Liberty view for every corner, so the
constraints derate their cell delays by 10%, and every path through them,
their power and the IR drop are estimates. The kit has no layout for them,
so they stand as empty cells in the GDS, and the chip must place the real
memories' layout there before DRC and LVS. The kit's simulation model of
the 64x256 is an empty stub and those of the others OR a write into the old
word, so the testbench uses models of the project's own.

8. Views
========

8.1 Files
---------

``make views BUILD=<folder>`` writes the views under ``<folder>/views``
from the recovered database of that build folder. ``VIEW_SOURCE=final``
takes the closed database instead. The views are listed in the following
table.

========================= ====================================================================
File                      Content
========================= ====================================================================
csi_engine.gds            layout, with the banks as empty cells
csi_engine.lef            abstract, with signal pins on M4 and M5 and supply pins on M9
csi_engine_ss.lib         timing model at SS (0.63 V, 100 C), mode func
csi_engine_ff.lib         timing model at FF (0.77 V, 0 C), mode func
csi_engine.v              netlist, without fill and tap cells
csi_engine_ss.spef        parasitics for SS
csi_engine_ff.spef        parasitics for FF
csi_engine_func.sdc       constraints of mode func
csi_engine_shift.sdc      constraints of mode shift
========================= ====================================================================

The kit's extraction rules hold a single RC corner. Both SPEF files are
therefore byte-for-byte copies of the one extraction of the database, which
the leakage recovery writes after its swaps (the finish stage for the
closed database) with the layout tool's extractor and those rules. No corner
scaling is applied to them. The two corners differ only in their cell
views. Sign-off extracts its own parasitics for each corner with the same
rules, and read the same wire capacitance (78.86 pF) at SS, TT and FF in
the release run of record R13.

Each timing model is written in a session that loads its own corner alone,
from the functional constraints without their ``set_driving_cell`` lines,
because a model counts an input's driving cell into every arc of the clock
pin. A model holds setup and hold constraints of each input against its
clock, an early and a late clock-to-output arc for each output (the early
one marked by an ``sdf_cond``), the clock tree paths, minimum pulse widths
and a minimum period. It has no power data. ``scan_en`` and ``test_mode``
have no arcs, because mode func holds them constant, and no model of mode
shift is written. The two reset pins carry a setup arc that stands for
the one-period bound on their wire.

The SDC files are written by the layout tool from the constraints of each
mode, with every port budget resolved to the clock pin of one register near
the mean arrival at SS, so that they stand alone without the procedures
that the constraints source. In the release run of record R13, the
register of core_clk (u_cov[6].rd_data[29]) arrives 0.8 ps before the mean
at SS and 0.9 ps before it at FF, and that of axi_clk
(u_axi.s_axi_rdata[6]) 0.3 ps after it at SS and 0.4 ps after it at FF.

``make views-commit`` copies the abstract and both timing models to the
repository's views/ folder, where sign-off compares them with the ones just
built. ``make doc/placement_units.png`` draws the picture of section 1 from
the same database.

8.2 Timing models against sign-off
----------------------------------

``make views-ports`` times each Liberty model inside a wrapper under the
port budgets, with each budget moved from the mean register arrival of
section 2.2 to the clock pin, and the same moved budgets on the database.
It sets both beside sign-off's own timing of the same ports. The figures
below come from the run

::

    make views-ports BUILD=build/closed VIEW_SIGNOFF=<run> VIEW_ARRIVALS=<run>

on the recovered database, in which both variables named the output folder
of the recovered configuration in the release run of record R13 (slack
check 39 of 39 items passed, setup +2.1 ps at SS, hold +8.9 ps at FF). That
folder gives both sign-off's port timing and the mean clock arrivals, and
the target stops if the two folders timed different layouts. Sign-off
lists one path for each endpoint, with its worst startpoint, so an input
whose worst path ends where another startpoint is worse has no sign-off
figure, or only a better one. The worst slack of each group of ports at the
binding corner is given in the following table, with the spread of the
model's slack less sign-off's over the ports that both list.

===================== ======== ========= ========= ========== ================== ==================
Ports                 Check    Listed    Model     Sign-off   Model - sign-off   Model - database
===================== ======== ========= ========= ========== ================== ==================
``est_data``          setup SS 128       169.9 ps  154.9 ps   +13.9 to +17.3 ps  +0.8 to +1.4 ps
``est_*`` control in  setup SS 0 of 6    45.0 ps   none                          +1.2 to +1.4 ps
``s_axi_*`` in        setup SS 5 of 65   33.7 ps   27.8 ps    -106.7 to +11.8 ps -1.1 to +0.1 ps
``scan_in``           setup SS 8         87.3 ps   76.6 ps    +10.1 to +23.7 ps  -2.5 to +1.2 ps
``est_ready``         setup SS 1         51.0 ps   33.3 ps    +17.7 ps           +26.6 ps
``rpt_*``             setup SS 66        139.8 ps  141.5 ps   -1.9 to +2.2 ps    +15.8 to +20.3 ps
``s_axi_*`` out, irq  setup SS 40        329.7 ps  325.8 ps   -0.1 to +5.5 ps    +18.9 to +23.1 ps
``scan_out``          setup SS 8         90.2 ps   89.7 ps    -1.2 to +6.2 ps    +17.2 to +24.1 ps
``est_data``          hold FF  128       33.7 ps   20.0 ps    +12.8 to +14.7 ps  -0.1 to +0.9 ps
``est_*`` control in  hold FF  6         38.2 ps   23.5 ps    +14.6 to +17.1 ps  +0.2 to +0.3 ps
``s_axi_*`` in        hold FF  35 of 65  19.4 ps   11.0 ps    -6.2 to +9.1 ps    0.0 to +0.2 ps
``scan_in``           hold FF  8         32.0 ps   22.8 ps    +9.2 to +16.8 ps   0.0 to +3.4 ps
``est_ready``         hold FF  1         68.9 ps   69.5 ps    -0.6 ps            +10.8 ps
``rpt_*``             hold FF  66        46.1 ps   48.3 ps    -2.6 to +1.4 ps    +9.7 to +11.3 ps
``s_axi_*`` out, irq  hold FF  40        56.4 ps   54.2 ps    +2.1 to +3.5 ps    +10.5 to +11.3 ps
``scan_out``          hold FF  8         58.2 ps   59.0 ps    -0.8 to +5.1 ps    +10.3 to +13.5 ps
===================== ======== ========= ========= ========== ================== ==================

Sign-off lists none of the six ``est_*`` control inputs at SS setup,
because every endpoint that they reach has a worse path from another
startpoint.
Their model slack (45.0 ps on ``est_valid``) therefore has no sign-off
figure beside it.

At the outputs the models agree with sign-off within 6.2 ps at the binding
corners, except ``est_ready`` at SS setup, where the model reads 17.7 ps
more slack than sign-off. At the other corners they agree within 12 ps
(8.2 ps on ``est_ready`` at FF setup). At the inputs they give 10 to 17 ps
more setup slack at SS (24 ps on ``scan_in``) and up to 17 ps more hold
slack at FF than sign-off, and up to 31 ps more hold slack at SS. The
database under the moved budgets agrees with the models at the inputs
within 2.1 ps (5.4 ps on ``scan_in``), so the models are
faithful to the layout, and the difference comes from where the budget is
counted. Sign-off counts an input delay from the clock arrival at one
register of the block, late for setup and early for hold with its 5%
derates, while the moved budget and the chip count it from an edge at the
clock pin. The negative outliers are inputs with wide fanout
(``s_axi_wvalid``, ``s_axi_awvalid``, ``s_axi_arvalid`` and, at FF setup,
``est_kind`` and ``est_carrier``), whose worst paths sign-off does not
list. At the outputs the database under the moved budgets reads 10 to 24 ps
less slack than the models (27 ps on ``est_ready`` at SS). The likely cause
is the credit for the clock path that the launching register shares with
the register that sign-off counts from, which a budget at the clock pin
cannot take. Neither this nor the ``est_ready`` difference at SS was traced
further.

For the chip this means that the models can be trusted at the outputs
except ``est_ready``, which must keep 18 ps of setup margin at SS beyond
what its model shows. The inputs must keep 17 ps of setup and hold margin
at the binding corners beyond what the models show (24 ps on ``scan_in`` at
SS setup, 31 ps at SS hold), or be timed flat with the netlist and SPEF of
the block. The reset pins read about 110 to 210 ps more slack in the models
than in sign-off, because a model turns the bound on the reset wire into a
setup arc against the clock pin, which counts the insertion delay as gain.
The model's minimum period of core_clk at SS is 674.6 ps, 3.6 ps under the
period, while sign-off's worst setup slack is +2.1 ps. The per-port figures
are in ``build/closed/views/ports_ss/compare.tsv`` and
``build/closed/views/ports_ff/compare.tsv``.

9. Release 1.1
==============

9.1 Function
------------

* Frame word 0 carries SEQ in bits 63:60, the first beat's
  ``rpt_data[63:60]``, which were reserved and zero in release 1.0
  (Piestewa-CSI interface specification, section 5.1). SEQ is the number of
  frames whose last word has been sent since the last core reset, modulo
  16: the first frame after a core reset carries 0, and 15 is followed by
  0. Frames with VALID 0 count too. A frame that a core reset cuts off is
  not counted, and an AXI reset alone leaves the count. The uplink encoder
  sees a lost report as a step of more than one and a repeated report as a
  step of zero, both modulo 16.
* ID.VERSION reads 0x02 (0x01 in release 1.0), so software can tell the
  two releases apart.
* Nothing else changes at the ports: the same ports, pin shapes and
  positions, outline and power grid. The committed abstract of release 1.1
  differs from that of release 1.0 only in its banner lines.

9.2 Scan
--------

The four new registers, ``u_pack.frame_count[0:3]``, are scan flip-flops
on chain 5, which grows from 2,097 to 2,101 flip-flops. The chain's first
and last flip-flop stay, and its output stays inverted, since its length
stays odd. The other chains of section 6 are unchanged. The new flip-flops
stand ahead of u_pack.field[6][21], u_pack.field[9][2] and (two of them)
u_pack.field[17][1] in the chain (run record R14, section 3). In the
release run of R14 mode shift closed with +3,412.6 ps of setup slack at
SS and +8.9 ps of hold slack at FF, and ``make eco-scan-check`` flushed
every chain of the ECO netlist.

9.3 Timing views
----------------

The LEF and the Liberty models of release 1.1 are kept in
``views/release_1_1/``, and those of release 1.0 stay in ``views/``.
``make eco-views BUILD=<folder>`` writes all the views of release 1.1 (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) under
``<folder>/eco/views`` from the ECO database, as section 8.1 describes for
release 1.0, and ``make eco-views-commit`` copies the LEF and both Liberty
files to ``views/release_1_1/``. The ECO configuration of sign-off holds
the committed copies to the ones that it rebuilds.

``make eco-views-compare`` sets each timing arc of the release 1.1 models
beside that of release 1.0. Of 1,684 tables at each corner, 51 at SS and
41 at FF moved by more than 2 ps, all of them on the read side of the AXI
port, where the VERSION decode now reads the whole read address. The
changes are given in the following table in ps: where two figures are
given, they are the largest table entry in release 1.0 and in release 1.1,
and where one is given, it is the largest change of the smallest or the
largest entry of a table.

======================== ================== =================== ===================
Pin                      Arc                SS, 1.0 to 1.1      FF, 1.0 to 1.1
======================== ================== =================== ===================
s_axi_araddr[9]          setup              194.7 to 301.9      65.2 to 112.9
s_axi_araddr[4]          setup              254.0 to 321.3      88.7 to 120.3
s_axi_araddr[6:8,10,11]  setup              up to +52.4         up to +22.5
s_axi_araddr[0:3,5]      setup              up to +24           up to +11
s_axi_araddr[2:5,10,11]  hold               -26.7 to +29.6      -13.6 to +14.1
s_axi_rdata[1]           clock to output    +15.5 (712.2 to     +6.1 (364.2 to
                                            727.1)              370.0)
s_axi_rdata[0], [11]     clock to output    up to +3.3          under 2
axi_clk                  minimum period     719.0 to 726.0      375.8 to 380.1
======================== ================== =================== ===================

The constraints of release 1.0 still hold: sign-off of the ECO database
met the same port budgets (section 4.2). The worst read-address path that
sign-off lists at SS went from +29.5 ps to +23.9 ps of setup slack (to
u_axi.s_axi_rdata[12]), and the new VERSION paths read +48.5 ps
(s_axi_rdata[1]) and +78.2 ps (s_axi_rdata[0]). The minimum period of axi_clk
stays far under its 1,356.3 ps. A chip that timed release 1.0 against its
models must time the read-address inputs again with the models of release
1.1.

9.4 Spare cells
---------------

The ECO database holds 936 spare cells in 52 islands, 1.06% of the
standard cells, so that a later fix can be made in metal only. Every
standard cell lies within 22.58 um of an island centre. The islands are
shown below: the spare cells in red with a circle of 25 um around each
island centre, the other standard cells in grey and the banks outlined in
dark blue (``make doc/eco_spares.png``, from the ECO database).

.. image:: eco_spares.png
   :width: 700

Each island ``iNN`` holds four SDFHx1 scan flip-flops, two INVx1, one
BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1, two XOR2x1 and one
AO22x1 (which, with an inverter on its select, serves as the 2:1
multiplexer that the kit lacks), all RVT, and two TIELOx1 tie cells. The
cells are named ``spare_iNN_<kind>_<k>``. Every input of a flip-flop, its
clock included, is on the tie net ``spare_iNN_low_0`` of the tie cell
``spare_iNN_tie_0``, and every input of the logic cells on
``spare_iNN_low_1`` of ``spare_iNN_tie_1``. Every output is open. The
spares are marked dont_touch, belong to no clock tree and no scan chain,
and draw 125.7 nW of leakage at TT. A metal-only fix lifts dont_touch on
the spares that it uses, takes their inputs off the tie net, and wires them
in. A spare flip-flop taken into use must be clocked from a leaf of its
clock tree and put into a scan chain by the same fix, or be listed as
unscanned.

9.5 Figures of the ECO database
-------------------------------

The main sign-off figures of the ECO database, from the release run of
R14, are given in the following table beside those of the recovered
database of release 1.0 in the same run.

============================ ====================== ======================
Figure                       Release 1.0            Release 1.1
============================ ====================== ======================
Setup slack, func, SS        +2.1 ps                +2.0 ps
Hold slack, func, FF         +8.9 ps                +8.9 ps
Setup slack, shift, SS       +3,416.4 ps            +3,412.6 ps
Placed standard cells        88,434                 89,412 (936 spares)
SLVT, RVT by count           9.1%, 68.9%            9.0%, 69.1%
Leakage (TT)                 1.791 mW               1.792 mW
Power on the workload (TT)   95.84 mW               95.86 mW
IR drop VDD, VSS             1.53%, 2.15%           1.53%, 2.15%
Utilization (cells, macros)  66.7%                  67.1%
============================ ====================== ======================

9.6 Skew between the clock pins
-------------------------------

The paths between the clocks of the release 1.1 hand-off were timed in the
open timer on its own DEF and SPEF with the functional constraints (``make
skew-windows`` on the databases of the release run, run record R28). The
worst register path of each direction and check is given in the following
table. A skew between the clock pins adds to or takes from these slacks one
for one, so the rising edge of axi_clk at its pin may come no more than
20.7 ps after and no more than 39.6 ps before the coincident rising edge of
core_clk at the ``core_clk`` pin.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  202.3 ps  u_csr.start_pulse to u_bridge.start_config[6]
axi_clk to core_clk    hold FF   39.6 ps   u_csr.start_pulse to u_bridge.start_seen
core_clk to axi_clk    setup SS  166.3 ps  u_core_sync.reset to u_csr.pending
core_clk to axi_clk    hold FF   20.7 ps   u_ingest.slot_tag[1][2] to u_axi.s_axi_rdata[10]
====================== ========= ========= =========================================================

10. Release 1.2
===============

10.1 Function
-------------

* STATUS bits 7:4 read NEXT_SEQ, the SEQ that the next frame will carry
  (Piestewa-CSI interface specification, section 4.6). It is the frame
  count of section 9.1: a core reset clears it, an AXI reset alone leaves
  it, and it reads 0 whenever CORE_RESET reads 1, from the first edge of a
  core reset on. Software that reads it after DONE knows the SEQ of the
  next report that it starts. The bits read 0 in releases 1.0 and 1.1.
* ID.VERSION reads 0x03 (0x02 in release 1.1, 0x01 in release 1.0).
* Nothing else changes at the ports, and no register, scan flip-flop or
  chain is added: the scan chains are those of release 1.1.

10.2 How the change is made
---------------------------

Release 1.2 is built from 22 spare cells of release 1.1 and new wires on
M2 to M7, a metal-only change. No cell is added, removed, moved, resized or
swapped in flavour, fill stays as it is, and M8 and M9 keep their wires,
so the base layers are those of release 1.1 (run record R15).

10.3 Timing views
-----------------

The LEF and the Liberty models of release 1.2 are kept in
``views/release_1_2/``. ``make metal-views`` writes all its views (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) under
``<folder>/metal/views``, each Liberty model in a session of its own
corner, and ``make metal-views-commit`` copies the LEF and both Liberty
files. The abstract is unchanged but for its banner lines.

``make metal-views-compare`` sets each timing arc of the release 1.2
models beside that of release 1.1. Of 1,684 tables at each corner, 31 at
SS and 27 at FF moved by more than 2 ps, all on the read side of the AXI
port. The new spares load the read handshake and the output flip-flops of
three read data bits. The largest moves are given in the following table
in ps, as the largest table entry in release 1.1 and in release 1.2.

======================== ================== =================== ===================
Pin                      Arc                SS, 1.1 to 1.2      FF, 1.1 to 1.2
======================== ================== =================== ===================
s_axi_arvalid            setup              196.2 to 354.5      75.2 to 143.3
s_axi_araddr[0:2]        setup              up to +68.2         up to +21.2
s_axi_araddr[3], [5]     setup              up to +47.5         up to +21.4
s_axi_araddr[6:8,10,11]  setup              up to +32.0         up to +12.1
s_axi_araddr[4]          setup              +7.7                +2.7
s_axi_rdata[5]           clock to output    710.6 to 750.7      363.8 to 378.1
s_axi_rdata[7]           clock to output    705.7 to 742.2      362.1 to 376.3
s_axi_rdata[4]           clock to output    713.3 to 734.2      349.2 to 356.4
axi_clk                  minimum period     726.0 to 758.3      380.1 to 384.3
======================== ================== =================== ===================

Sign-off of release 1.2 met the port budgets of section 4.2. A chip that
timed release 1.1 against its models must time the AXI read handshake and
read data again with the models of release 1.2: ``s_axi_arvalid`` needs
158 ps more setup at SS than in release 1.1.

10.4 Spare cells left
---------------------

Of the 832 spare logic cells of release 1.1, 810 are left, with all their
inputs on their island's tie net and dont_touch, and the 104 tie cells and
208 spare flip-flops are all left. The used ones are on islands i44 to i47,
next to the AXI port and the report packer. The unused spares of each kind
reach every standard cell as given in the following table, from ``make
metal-spare-check`` (release run of R15). The cells beyond 25 um lie near
the AXI port at the north edge, where islands i44 and i45 gave their
OAI21, AOI21, AO22, NAND2, NOR2 and BUF cells to this change, so the next
fix there must reach further.

======= ========== =============== ===============================
Kind    Unused     Reach (um)      Farthest cell
======= ========== =============== ===============================
SDFH    208        20.62           in u_lane[7]
INV     102        26.58           in u_lane[13], north edge
BUF     50         41.88           north edge, x = 169 um
NAND2   100        32.89           AXI output buffers
NOR2    97         41.23           north edge, x = 169 um
AOI21   50         41.42           AXI output buffers
OAI21   50         42.15           AXI output buffers
XOR2    103        21.31           west edge
AO22    50         41.62           AXI clock delay cells
======= ========== =============== ===============================

10.5 Skew between the clock pins
--------------------------------

The paths between the clocks of the release 1.2 hand-off were timed in the
open timer on its own DEF and SPEF with the functional constraints (``make
skew-windows`` on the databases of the release run, run record R28). The
worst register path of each direction and check is given in the following
table. A skew between the clock pins adds to or takes from these slacks one
for one, so the rising edge of axi_clk at its pin may come no more than
20.7 ps after and no more than 39.6 ps before the coincident rising edge of
core_clk at the ``core_clk`` pin.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  202.5 ps  u_csr.start_pulse to u_bridge.start_config[6]
axi_clk to core_clk    hold FF   39.6 ps   u_csr.start_pulse to u_bridge.start_seen
core_clk to axi_clk    setup SS  60.6 ps   u_core_sync.reset to u_axi.s_axi_rdata[6]
core_clk to axi_clk    hold FF   20.7 ps   u_ingest.slot_tag[1][2] to u_axi.s_axi_rdata[10]
====================== ========= ========= =========================================================

11. Release 2.0
===============

11.1 Function
-------------

Release 2.0 has the ports, registers, reset behaviour and report timing of
release 1.2, cycle for cycle, and ID.VERSION still reads 0x03. No register
tells it from release 1.2. The chip tells the two apart by their hand-off
files (``views/release_2_0/`` and the GDS, netlist and SPEF that ``make
gated-views`` writes) and by the idle current. The scan chains are new:
seven chains of 2,098 or 2,099 flops on core_clk and one of 91 flops on
axi_clk, stitched in the same order rules as in release 1.0.

11.2 Clock gating
-----------------

Release 2.0 gates every register group that release 1.2 clocked on every
edge and that can keep its value (Piestewa-CSI specification, sections 8.1
to 8.3). The gating structure that the chip's clock and power analysis
needs is given in the following table.

=============================== ====== ==================== ===============================
Gates                           Number Master               Clock from
=============================== ====== ==================== ===============================
bank macro gates                13     ICGx4_ASAP7_75t_SL   the bank branch of core_clk
register gates on the tree      25     ICGx1_ASAP7_75t_R    the core_clk register tree
register gates below a gate     54     ICGx1_ASAP7_75t_R    the output of another gate
=============================== ====== ==================== ===============================

Every gate's enable is ORed with the registered reset of its domain, so
every gate passes every edge while its domain is in reset, and every test
enable is ``scan_en``, so scan shift clocks every flop. 235 flip-flops stay
on free-running clocks besides the eight of the two reset synchronizers:
the stream handshake of the ingest unit (138), the START detector (2), the
sequencer's busy flag and unit enables (4) on core_clk, and the AXI slave
(68) and register bank (23) on axi_clk. In the idle state of the
specification, section 9, every gate is off, and only the free-running
flops, the clock trees above the gates and the gates' clock pins toggle.

The tree builder places each gate with its registers and builds a tree
below it. The banks keep the early clock of release 1.x, 48.6 to 57.8 ps
ahead of the mean register at SS. ``make gated-bank-lead`` sets each
bank's clock beside the registers that launch its inputs, which now sit
below a request gate. At SS each bank leads the earliest of them by 41.5
(``u_cov[0]``) to 64.3 ps (``u_cov[7]``), and at FF by 28.1 to 36.3 ps
(run record R18, section 2). A chip that moves the block's clock port
against the banks must keep these leads, because the banks' input hold
rests on them.

11.3 Timing views
-----------------

The LEF and the Liberty models of release 2.0 are kept in
``views/release_2_0/``. ``make gated-views`` writes all its views under
``<folder>/gated/views``, each Liberty model in a session of its own
corner, and ``make gated-views-commit`` copies the LEF and both Liberty
files. Release 2.0 is a new layout, so 1,537 of the 1,684 tables at SS and
1,426 at FF moved by more than 2 ps. The worst table entry of each port
group is given in the following table in ps, for release 1.2 and release
2.0.

========== ================ ============== ==============
Ports      Arc              SS, 1.2 to 2.0 FF, 1.2 to 2.0
========== ================ ============== ==============
est_*      setup            208.0 to 194.5 88.5 to 85.2
est_*      hold             134.2 to 127.1 95.1 to 99.7
est_ready  clock to output  828.2 to 791.6 413.8 to 413.2
s_axi_*    setup            379.6 to 350.5 167.7 to 146.7
s_axi_*    hold             202.0 to 221.7 141.0 to 153.8
s_axi_*    clock to output  775.3 to 774.7 395.5 to 399.5
rpt_*      clock to output  707.8 to 761.7 350.4 to 372.7
irq        clock to output  707.0 to 718.1 360.5 to 369.1
core_clk   clock tree path  221.8 to 268.4 172.7 to 193.5
axi_clk    clock tree path  316.0 to 340.2 193.1 to 206.4
========== ================ ============== ==============

The report port loses 54 ps of clock-to-output at SS, because its
registers now sit below a gate, and the clock tree paths grow by 24 to
47 ps at SS. Sign-off of release 2.0 met the port budgets of section 4.2.
A chip that timed release 1.2 against its models must time release 2.0
again with its own.

The SS model gives core_clk a minimum period of 678.165 ps, 0.003 ps under
the period, and axi_clk one of 684.6 ps. Both come from the layout tool's
timing of the block with the parasitics that are handed off, which reads
the lane adders up to 24 ps slower than sign-off does (run record R18,
section 1). The leakage recovery moves to SLVT the cells of any path that
this timing reads below zero, so the models and the handed-off parasitics
time clean at the period, but with no margin beyond it. Sign-off's own
worst setup slack is +9.7 ps.

``make gated-views-ports`` times each model in a wrapper under the moved
port budgets, as section 8.2 does for release 1.0, and sets it beside the
database under the same budgets and beside sign-off's timing of the same
ports, from the output folder of the recovered configuration in the
release run (R18). The worst slack of each group of ports at the binding
corner is given in the following table, with the spread of the model's
slack less sign-off's and less the database's over the ports that both
list. ``flow/ports_table.py`` writes it from the comparison files.

===================== ======== ========= ========= ========== ================== ==================
Ports                 Check    Listed    Model     Sign-off   Model - sign-off   Model - database
===================== ======== ========= ========= ========== ================== ==================
``est_data``          setup SS 128       109.4 ps  92.2 ps    +15.2 to +20.0 ps  +0.0 to +0.9 ps
``est_*`` control in  setup SS 6         36.6 ps   21.6 ps    -76.4 to +15.0 ps  +0.7 to +0.9 ps
``s_axi_*`` in        setup SS 5 of 65   27.3 ps   28.6 ps    -145.4 to +12.5 ps +0.0 to +0.1 ps
``scan_in``           setup SS 8         100.6 ps  79.6 ps    +14.5 to +25.7 ps  -6.1 to +0.8 ps
``est_ready``         setup SS 1         115.7 ps  117.5 ps   -1.8 ps            +25.0 ps
``rpt_*``             setup SS 66        117.5 ps  116.1 ps   -3.9 to +3.1 ps    +17.4 to +23.1 ps
``s_axi_*`` out, irq  setup SS 40 of 42  359.4 ps  355.8 ps   +0.3 to +3.6 ps    +19.8 to +22.6 ps
``scan_out``          setup SS 8         68.7 ps   64.5 ps    -1.0 to +6.6 ps    +21.0 to +27.1 ps
``est_data``          hold FF  128       51.1 ps   36.2 ps    +13.5 to +15.7 ps  +0.3 to +1.4 ps
``est_*`` control in  hold FF  6         46.5 ps   30.2 ps    +10.8 to +16.3 ps  +0.6 to +0.9 ps
``s_axi_*`` in        hold FF  34 of 65  20.8 ps   11.2 ps    -5.8 to +10.1 ps   +0.0 to +0.2 ps
``scan_in``           hold FF  8         38.7 ps   23.9 ps    +9.4 to +16.3 ps   +0.4 to +4.3 ps
``est_ready``         hold FF  1         104.1 ps  101.4 ps   +2.7 ps            +12.9 ps
``rpt_*``             hold FF  66        43.9 ps   45.9 ps    -2.5 to +0.7 ps    +10.0 to +11.8 ps
``s_axi_*`` out, irq  hold FF  40 of 42  55.8 ps   52.8 ps    +2.1 to +3.3 ps    +11.1 to +11.9 ps
``scan_out``          hold FF  8         71.6 ps   72.6 ps    -1.0 to +4.6 ps    +11.3 to +14.4 ps
===================== ======== ========= ========= ========== ================== ==================

At the outputs the models agree with sign-off within 6.6 ps at the
binding corners. At the inputs they give up to 20 ps more setup slack at
SS (25.7 ps on ``scan_in``) and up to 16.3 ps more hold slack at FF than
sign-off, while the database under the moved budgets agrees with them
within 6.1 ps. The cause is that of section 8.2: sign-off counts an input
budget from a register's clock arrival with its derates, and the model
from the clock pin. The negative spreads are inputs whose worst sign-off
path is not the one that the model times (at SS setup ``est_kind``,
``est_carrier[1:0]``, ``s_axi_wvalid``, ``s_axi_awvalid``,
``s_axi_arvalid`` and ``s_axi_araddr[11]``, and at FF hold
``s_axi_arvalid``), where the model is the more pessimistic. The reset pins read 210 ps (core_rst_n) and
231 ps (axi_rst_n) more slack in the SS model than in sign-off, for the
reason given in section 8.2. Ports with no path (the unused write data
bits, ``scan_en``, ``test_mode`` and the two constant response bits) are
counted in the groups and have no figure.

The chip must keep 20 ps of setup margin at SS and 16 ps of hold margin at
FF at the inputs beyond what the models show (26 ps for ``scan_in`` at SS),
or time the block flat with its netlist and sign-off's parasitics.

11.4 Power
----------

The power of release 2.0 at TT in the conditions of the specification,
section 9, is given in the following table beside that of release 1.2,
from ``make idle-power`` on each hand-off database (run records R16 and
R18). The banks are counted by their own typical Liberty models, so their
share is an estimate.

========================= ============ ============
Figure                    Release 1.2  Release 2.0
========================= ============ ============
idle power                16.72 mW     3.21 mW
of which leakage          1.86 mW      1.87 mW
leakage share in idle     11.1%        58.3%
ingest power              22.07 mW     10.45 mW
energy of one report      95.64 nJ     77.01 nJ
workload power, sign-off  95.86 mW     86.54 mW
========================= ============ ============

The energy of one report runs from the edge that takes the START write to
the edge that loads the last word (3,000 cycles). Sign-off's workload
power adds a fixed 49 mW of bank budget whatever the banks do, so it is no
measure of energy per report.

11.5 Skew between the clock pins
--------------------------------

The paths between the clocks of the release 2.0 hand-off were timed in the
open timer on its own DEF and SPEF with the functional constraints (``make
skew-windows`` on the databases of the release run, run record R28). The
worst register path of each direction and check is given in the following
table. A skew between the clock pins adds to or takes from these slacks one
for one, so the rising edge of axi_clk at its pin may come no more than 9.6
ps after and no more than 41.4 ps before the coincident rising edge of
core_clk at the ``core_clk`` pin. The late side, 7.8 ps narrower than
release 1.0's window of section 2.1, is set by the hold path from the
sequencer's NO_COVARIANCE event into STATUS.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  282.5 ps  u_csr.start_pulse to u_bridge.start_config[5]
axi_clk to core_clk    hold FF   41.4 ps   u_csr.carrier[1] to u_bridge.start_config[1]
core_clk to axi_clk    setup SS  135.7 ps  u_core_sync.reset to u_axi.s_axi_rdata[6]
core_clk to axi_clk    hold FF   9.6 ps    u_seq.event_no_cov to u_csr.flags[3]
====================== ========= ========= =========================================================

12. Release 3.0
===============

12.1 Clocks and function
------------------------

Release 3.0 is the 1.59744 GHz speed grade of release 2.0. Its clocks are
given in the following table. They come from one source with rising edges
aligned within the skew window of section 12.6, and the uncertainties and
port budgets of section 4.2 are unchanged.

=========== ============ ============== ============================
Clock       Period       Frequency      Release 2.0
=========== ============ ============== ============================
core_clk    626.001 ps   1597.44 MHz    678.168 ps, 1474.56 MHz
axi_clk     1252.003 ps  798.72 MHz     1356.336 ps, 737.28 MHz
=========== ============ ============== ============================

The RTL, the ports, the registers and every cycle are those of release
2.0, and a report still takes 3,000 core_clk cycles, now 1.878 us. The
minimum reset lengths of four cycles are 2.504 ns for ``core_rst_n`` and
5.008 ns for ``axi_rst_n``. The scan chains are seven of 2,098 or 2,099
flops on core_clk and one of 91 on axi_clk, stitched anew. Shift stays at
200 MHz.

12.2 Hand-off files
-------------------

The LEF and the Liberty models are kept in ``views/release_3_0/``, and
``make fast-views`` writes the GDS, netlist, SPEF and mode constraints
under ``<folder>/fast/views``. The LEF equals release 2.0's apart from
its header: outline, pins and blockages are the same, so either grade
fits the same place in the chip. The SPEF of release 3.0 comes from
OpenROAD's extractor, as sign-off's does, where that of releases 1.0 to
2.0 comes from the layout tool's (run record R20).

12.3 Timing arcs
----------------

The SS model gives core_clk a minimum period of 622.400 ps, 3.6 ps under
626.001 ps, and axi_clk one of 760.4 ps. Release 2.0's model gives
678.165 ps for core_clk. ``make fast-views-ports`` sets the models beside
sign-off's port timing, as section 11.3 does for release 2.0 (run record
R22, section 3). Sign-off's worst slack of each group of ports at the
binding corner is given in the following table for both grades.

===================== ======== ================ ================
Ports                 Check    Release 3.0      Release 2.0
===================== ======== ================ ================
``est_data``          setup SS 71.5 ps          92.2 ps
``est_*`` control in  setup SS 12.4 ps          21.6 ps
``s_axi_*`` in        setup SS 11.8 ps          28.6 ps
``scan_in``           setup SS 55.5 ps          79.6 ps
``est_ready``         setup SS 71.6 ps          117.5 ps
``rpt_*``             setup SS 51.5 ps          116.1 ps
``s_axi_*`` out, irq  setup SS 250.8 ps         355.8 ps
``scan_out``          setup SS 51.0 ps          64.5 ps
``est_data``          hold FF  17.7 ps          36.2 ps
``est_*`` control in  hold FF  25.3 ps          30.2 ps
``s_axi_*`` in        hold FF  10.8 ps          11.2 ps
``scan_in``           hold FF  10.8 ps          23.9 ps
``est_ready``         hold FF  82.7 ps          101.4 ps
``rpt_*``             hold FF  46.4 ps          45.9 ps
``s_axi_*`` out, irq  hold FF  52.8 ps          52.8 ps
``scan_out``          hold FF  81.4 ps          72.6 ps
===================== ======== ================ ================

Run record R22 set the models beside sign-off with each port budget moved
by sign-off's mean clock arrival and without the derates, and found the
inputs up to 21 ps more favourable than sign-off. Both were errors of the
comparison, not of the models (run record R24, section 5). Counted from
sign-off's reference pin (late arrival for setup, early for hold) and with
the chip's derates on the models, ``make fast-port-models`` finds every
group within 1.2 ps of sign-off or more pessimistic, except the hold of
four ``scan_in`` pins at FF, which the models read up to 4.8 ps better
(``scan_in[3]``, ``[7]``, ``[4]`` and ``[6]``). Those pins have no buffer
at the pin, and the model gives their 12.7 to 16.1 fF of net as pin
capacitance. The chip must keep 5 ps of hold margin at FF on the
``scan_in`` pins beyond what the models show, or time the block flat. The
bank lead of section 11.2 holds for release 3.0 with 38.5 to 54.6 ps at SS
and 21.8 to 35.7 ps at FF (R22, section 5).

12.4 Power and IR drop
----------------------

The power of release 3.0 at TT is given in the next table beside release
2.0's, from sign-off of the recovered databases and from ``make
idle-power-release-3-0`` (R22).

=============================== ================ ================
Figure                          Release 3.0      Release 2.0
=============================== ================ ================
Workload power (sign-off)       94.47 mW         86.54 mW
Leakage                         1.839 mW         1.799 mW
Idle power                      3.166 mW         3.206 mW
Leakage share in idle           60.9%            58.3%
Energy of one report            77.51 nJ         77.01 nJ
Static IR drop, worst rail      1.89%            2.19%
Bank figures at full rate       3.25 and 5.417   3 and 5 mW
                                mW
=============================== ================ ================

The banks are counted at the grade's figures, 3.25 mW for each 256x64 and
5.417 mW for each 256x128 and for the coefficient store. The grid, the
bump model and the drop limit of section 5 are unchanged.

12.5 Telling the grades apart
-----------------------------

Software cannot tell releases 2.0 and 3.0 apart: ID.VERSION reads 0x03 in
both, and no register or port cycle differs. The chip tells them apart by
the hand-off files that it integrates, ``views/release_3_0/`` against
``views/release_2_0/``, whose cell name and LEF are the same. The SS
models differ in core_clk's minimum period (622.400 against 678.165 ps),
so a chip timed at 626.001 ps with release 2.0's model reports a
violation at the block's clock pin, and the chip's own timing at its
clock is the check that the right grade is in place.

12.6 Skew between the clock pins
--------------------------------

The paths between the clocks of the release 3.0 hand-off were timed in the
open timer on its own DEF and SPEF with the functional constraints (``make
skew-windows`` on the databases of the release run, run record R28). The
worst register path of each direction and check is given in the following
table. A skew between the clock pins adds to or takes from these slacks one
for one, so the rising edge of axi_clk at its pin may come no more than
18.7 ps after and no more than 43.1 ps before the coincident rising edge of
core_clk at the ``core_clk`` pin.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  206.2 ps  u_csr.start_pulse to u_bridge.u_gate.u_icg
axi_clk to core_clk    hold FF   43.1 ps   u_csr.start_pulse to u_bridge.start_seen
core_clk to axi_clk    setup SS  69.2 ps   u_core_sync.reset to u_axi.s_axi_rdata[1]
core_clk to axi_clk    hold FF   18.7 ps   u_seq.event_no_cov to u_csr.flags[3]
====================== ========= ========= =========================================================

13. Release 4.0
===============

13.1 Outline and pins
---------------------

Release 4.0 is release 3.0 on a compact outline of 266.76 x 133.38 um
(35,580 um2, 11.8% less), for chips that need the area. Its RTL, ports,
registers, clocks, budgets and every cycle are those of release 3.0. The
stack plan, the grid's layers and pitches, the pin layers and the pins'
edges and order are kept, and the next table gives where the pins lie
(specification, section 7.1). ``flow/compact/pins.tsv`` lists every pin
with its layer and place.

====== ====== ====== ===================== ===================== ======================================
Edge   Pins   Layer  Release 4.0           Release 3.0           Pins
====== ====== ====== ===================== ===================== ======================================
West   135    M4     y = 88.57 to 131.34   y = 94.28 to 139.98   ``est_*``
East   66     M4     y = 108.40 to 126.92  y = 115.40 to 135.08  ``rpt_*``
North  111    M5     x = 127.40 to 264.73  x = 136.04 to 281.96  clocks, resets, ``irq``, ``s_axi_*``
South  18     M5     x = 2.03 to 264.73    x = 2.03 to 281.96    ``scan_*``, ``test_mode``
====== ====== ====== ===================== ===================== ======================================

The clocks and resets keep their distance from the middle of the north
edge, 0.9 to 6.0 um west of it, so the chip's clock entry moves with the
edge's middle (133.38 um instead of 142.02 um).

13.2 Hand-off files
-------------------

The LEF and the Liberty models are kept in ``views/release_4_0/``, and
``make compact-views`` writes the GDS, netlist, SPEF and mode constraints
under ``<folder>/compact/views``. The SPEF comes from OpenROAD's
extractor, as in release 3.0. The cell name is ``csi_engine`` in every
release, so the chip names the release by the folder of views that it
reads.

13.3 Timing arcs
----------------

The SS model gives core_clk a minimum period of 623.971 ps, 2.0 ps under
626.001 ps, and axi_clk one of 662.0 ps. Sign-off's worst slack of each
group of ports on the hand-off is given in the following table beside
release 3.0's, at the binding corner (run record R27; release 3.0 from
R22).

===================== ======== ================ ================
Ports                 Check    Release 4.0      Release 3.0
===================== ======== ================ ================
``est_data``          setup SS 77.8 ps          71.5 ps
``est_*`` control in  setup SS 8.3 ps           12.4 ps
``s_axi_*`` in        setup SS 12.1 ps          11.8 ps
``scan_in``           setup SS 65.2 ps          55.5 ps
``est_ready``         setup SS 38.8 ps          71.6 ps
``rpt_*``             setup SS 68.5 ps          51.5 ps
``s_axi_*`` out, irq  setup SS 197.2 ps         250.8 ps
``scan_out``          setup SS 39.0 ps          51.0 ps
``est_data``          hold FF  21.7 ps          17.7 ps
``est_*`` control in  hold FF  19.7 ps          25.3 ps
``s_axi_*`` in        hold FF  10.1 ps          10.8 ps
``scan_in``           hold FF  31.6 ps          10.8 ps
``est_ready``         hold FF  101.2 ps         82.7 ps
``rpt_*``             hold FF  42.4 ps          46.4 ps
``s_axi_*`` out, irq  hold FF  53.0 ps          52.8 ps
``scan_out``          hold FF  93.7 ps          81.4 ps
===================== ======== ================ ================

``make compact-port-models`` sets the models beside sign-off as section
12.3 describes. Every group is within 1.1 ps of sign-off or more
pessimistic, except the hold at FF of 18 ``est_data`` pins, by up to
3.7 ps (``est_data[18]``, ``[24]``, ``[38]``, ``[50]`` and ``[56]`` by 3.4
to 3.7 ps), and of ``scan_in[7]``, by 3.2 ps. The input buffers of those
pins sit away from the pin, so each pin drives about 12 fF of wire, which
the model gives as pin capacitance. The chip must keep 4 ps of hold
margin at FF on the ``est_data`` and ``scan_in`` pins beyond what the
models show, or time the block flat. Each bank leads the registers that
launch its inputs by 26.9 to 43.4 ps at SS and 15.4 to 31.0 ps at FF
(``make compact-bank-lead``), against 38.5 to 54.6 ps and 21.8 to 35.7 ps
in release 3.0.

13.4 Power and IR drop
----------------------

The power of release 4.0 at TT is given in the next table beside release
3.0's, from sign-off of the recovered databases and from ``make
idle-power-release-4-0`` (run record R27, working copy).

=============================== ================ ================
Figure                          Release 4.0      Release 3.0
=============================== ================ ================
Workload power (sign-off)       94.80 mW         94.47 mW
Leakage                         1.842 mW         1.839 mW
Idle power                      3.190 mW         3.166 mW
Leakage share in idle           60.5%            60.9%
Energy of one report            78.21 nJ         77.51 nJ
Static IR drop, worst rail      1.60%            1.89%
=============================== ================ ================

The grid is fed at 21 VDD and 18 VSS pads centred on the die, whose feed
points sign-off reads from ``signoff/csi_engine_compact.sources.toml``.
The bank figures and the drop limit are those of release 3.0. The chip's
bumps must lie where the specification, section 7.1, models the pads, or
the drop be judged again with the chip's own bumps.

13.5 Telling the outlines apart
-------------------------------

Software cannot tell releases 3.0 and 4.0 apart: ID.VERSION reads 0x03
in both, and no register or port cycle differs. The chip tells them apart
by the outline in the LEF it reads (266.76 x 133.38 um against
284.04 x 142.02 um) and by the pin places, which a chip-level placement of
the wrong abstract shows at once as pins off its channels.

13.6 Skew between the clock pins
--------------------------------

The paths between the clocks of the release 4.0 hand-off were timed in the
open timer on its own DEF and SPEF with the functional constraints (``make
skew-windows`` on the databases of the release run, run record R28). The
worst register path of each direction and check is given in the following
table. A skew between the clock pins adds to or takes from these slacks one
for one, so the rising edge of axi_clk at its pin may come no more than
20.1 ps after and no more than 18.2 ps before the coincident rising edge of
core_clk at the ``core_clk`` pin. The early side is set by a setup path,
from the core reset into the AXI read data register, with 18.2 ps of slack
against 69.2 ps in release 3.0.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  191.5 ps  u_csr.start_pulse to u_bridge.u_gate.u_icg
axi_clk to core_clk    hold FF   57.7 ps   u_csr.start_pulse to u_bridge.start_seen
core_clk to axi_clk    setup SS  18.2 ps   u_core_sync.reset to u_axi.s_axi_rdata[6]
core_clk to axi_clk    hold FF   20.1 ps   u_ingest.slot_tag[1][1] to u_axi.s_axi_rdata[9]
====================== ========= ========= =========================================================

14. Release 5.0
===============

14.1 Function
-------------

Release 5.0 is release 4.0 with two defects of the RTL mended, laid out
anew on the same outline, pins and grid at the same grade. Two behaviours
at the ports change, and every other cycle, register and budget is that
of release 4.0.

* A set that starts points COV_BUFFERS.LATEST or EIG_BUFFERS.NEWER at the
  other buffer or slot, so a START finds the last complete buffer while a
  newer set is being written, and a new set never overwrites the only
  complete buffer of its carrier or the only complete slot (Piestewa-CSI
  specification, section 6.2). In releases 1.0 to 4.0 a report can come
  out invalid (NO_COV or NO_EIG) in that case.
* ``irq`` changes at the axi_clk edge at which STATUS or IRQ_ENABLE
  changes, one edge earlier than in releases 1.0 to 4.0 (Piestewa-CSI
  interface specification, section 4.7). An interrupt handler that clears
  the flags and returns at once no longer sees ``irq`` high for one more
  cycle.

14.2 Hand-off files
-------------------

The LEF and the Liberty models are kept in ``views/release_5_0/``, and
``make mended-views`` writes the GDS, netlist, SPEF and mode constraints
under ``<folder>/mended/views``. The LEF equals release 4.0's byte for
byte, so release 5.0 takes release 4.0's place in the chip unchanged. The
SPEF comes from OpenROAD's extractor, as in releases 3.0 and 4.0.

14.3 Timing arcs
----------------

The SS model gives core_clk a minimum period of 625.583 ps, 0.4 ps under
626.001 ps, and axi_clk one of 685.4 ps (release 4.0: 623.971 ps and
662.0 ps). The layout tool's timer, from which the models come, reads the
hand-off at +0.42 ps of setup, where sign-off reads +9.2 ps (run record
R29). Sign-off's worst slack of each group of ports on the hand-off is
given in the following table beside release 4.0's, at the binding corner
(release 5.0 from ``make mended-port-correlation`` in R29, release 4.0
from the release run of R28).

===================== ======== ================ ================
Ports                 Check    Release 5.0      Release 4.0
===================== ======== ================ ================
``est_data``          setup SS 72.4 ps          77.8 ps
``est_*`` control in  setup SS 10.6 ps          8.3 ps
``s_axi_*`` in        setup SS 12.9 ps          12.1 ps
``scan_in``           setup SS 40.2 ps          65.2 ps
``est_ready``         setup SS 51.7 ps          38.8 ps
``rpt_*``             setup SS 103.5 ps         68.5 ps
``s_axi_*`` out, irq  setup SS 237.8 ps         197.2 ps
``scan_out``          setup SS 24.7 ps          39.0 ps
``est_data``          hold FF  16.0 ps          21.7 ps
``est_*`` control in  hold FF  7.9 ps           19.7 ps
``s_axi_*`` in        hold FF  11.4 ps          10.1 ps
``scan_in``           hold FF  11.1 ps          31.6 ps
``est_ready``         hold FF  109.7 ps         101.2 ps
``rpt_*``             hold FF  45.2 ps          42.4 ps
``s_axi_*`` out, irq  hold FF  53.3 ps          53.0 ps
``scan_out``          hold FF  79.7 ps          93.7 ps
===================== ======== ================ ================

The new ``irq`` path starts at the AXI write inputs and ends at the
``irq`` register, inside the ``s_axi_*`` input group above. ``make
mended-port-models`` sets the models beside sign-off as section 12.3
describes. Every group is within 0.8 ps of sign-off or more pessimistic,
except the hold at FF of 21 ``est_data`` pins, by up to 4.4 ps
(``est_data[80]`` by 4.4 ps, ``[54]``, ``[36]`` and ``[102]`` by 3.7 to
3.8 ps), for the reason that section 13.3 gives. The chip must keep 5 ps
of hold margin at FF on the ``est_data`` pins beyond what the models show,
or time the block flat. Each bank leads the registers that launch its
inputs by 39.9 to 65.2 ps at SS and 23.4 to 40.9 ps at FF (``make
mended-bank-lead``).

14.4 Power and IR drop
----------------------

The power of release 5.0 at TT is given in the next table beside release
4.0's, from sign-off of the recovered databases and from ``make
idle-power-release-5-0`` (run record R29, and the whole sign-off runs of
R30, which gave the same power and drop; release 4.0 from R28).

=============================== ================ ================
Figure                          Release 5.0      Release 4.0
=============================== ================ ================
Workload power (sign-off)       94.84 mW         94.80 mW
Leakage                         1.848 mW         1.842 mW
Idle power                      3.184 mW         3.190 mW
Leakage share in idle           61.0%            60.5%
Energy of one report            78.19 nJ         78.21 nJ
Static IR drop, worst rail      2.03%            1.60%
=============================== ================ ================

The grid, its pads and feed points, the bank figures and the drop limit are
those of release 4.0 (section 13.4). The worst rail's drop is 0.43 points
above release 4.0's. Both worst nodes lie at the west end of the rows at
y = 79.65 um, where the clock tree of core_clk groups buffers at the core's
edge, and the cells within 10 um of the node draw 0.181 mW in release 5.0
against 0.149 mW, the difference all in the tree's buffers (``make
ir-hotspot``, run record R30).

14.5 Skew between the clock pins
--------------------------------

The paths between the clocks of the release 5.0 hand-off were timed in the
open timer on its own DEF and SPEF with the functional constraints (``make
mended-handoff-timing``, run record R29). The worst register path of each
direction and check is given in the following table. A skew between the
clock pins adds to or takes from these slacks one for one, so the rising
edge of axi_clk at its pin may come no more than 21.6 ps after and no more
than 43.6 ps before the coincident rising edge of core_clk at the
``core_clk`` pin. The late side is set by the hold path from the
sequencer's NO_EIGENVECTORS event into STATUS, 1.5 ps wider than release
4.0's, and the early side by a hold path into the CONFIG copy of the clock
bridge, 25.4 ps wider than release 4.0's.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  220.4 ps  u_csr.start_pulse to u_bridge.u_gate.u_icg
axi_clk to core_clk    hold FF   43.6 ps   u_csr.beams[0] to u_bridge.start_config[3]
core_clk to axi_clk    setup SS  131.6 ps  u_core_sync.reset to u_csr.pending
core_clk to axi_clk    hold FF   21.6 ps   u_seq.event_no_eig to u_csr.flags[4]
====================== ========= ========= =========================================================

14.6 Telling the releases apart
-------------------------------

Software cannot tell releases 4.0 and 5.0 apart by a register: ID.VERSION
reads 0x03 in both (Piestewa-CSI interface specification, section 4.3).
The chip tells them apart by the views that it integrates,
``views/release_5_0/`` against ``views/release_4_0/``, since the LEF is the
same. The SS models differ in core_clk's minimum period (625.583 against
623.971 ps). On release 4.0 ``irq`` stays high for one axi_clk cycle after
the write that clears the last enabled flag, so an interrupt controller
that samples the level at once can take a second interrupt with no flag
set. On release 5.0 it cannot.

15. What was not checked
========================

The following items were not checked, or rest on estimates:

* DRC ran on 87 of the die's 435 windows, as the kit's deck does at this
  size (release run of record R13).
* No capture mode is defined, so scan capture, with or without a reset
  pulse, is not timed, and no test patterns exist.
* The timing through the banks, their power and the IR drop rest on the
  macros' typical views and are estimates.
* The IR drop covers the block alone, fed at modelled bumps. It is static,
  and current density in the grid was not judged.
* The abstract and the timing models were not read by a chip-level flow.
  The models were timed only in the wrapper of section 8.2.
* The model's 17.7 ps of extra setup slack on ``est_ready`` at SS and the
  10 to 24 ps by which the database under moved budgets reads less output
  slack than the models (section 8.2) were not traced.
* No timing model of mode shift is written, and the models do not time
  ``scan_en`` and ``test_mode``.
* The port timing of the release 1.1 models was not set beside sign-off
  as section 8.2 does for release 1.0 (``make views-ports`` was not run on
  the ECO database); their arcs were compared with release 1.0's models
  only (section 9.3).
* The timing models of release 1.2 were compared with those of release
  1.1 (section 10.3) and not set beside sign-off's port timing.
* The trial of release 1.2 judges registers within six gates of a net
  that the change touches, with placement estimates; paths further away
  were judged only by the metal stage's timing and by sign-off.
* The SS model of release 2.0 meets core_clk's period with 0.003 ps to
  spare, and the parasitics that ``make gated-views`` writes come from the
  layout tool's extraction, which reads lane paths up to 24 ps slower than
  sign-off (section 11.3). Neither was timed by a chip-level flow.
* The bank lead of release 2.0 is set once against the mean register and
  only reported per bank (section 11.2); no bank's lead was set on its own.
* The models of releases 3.0 and 4.0 read the hold of a few input pins
  up to 4.8 and 3.7 ps more favourably than sign-off at FF (sections 12.3
  and 13.3), because their wire is given as pin capacitance. No buffer was
  moved to the pin to remove it.
* Release 3.0's own flow reads the hold of its west stream and ``scan_in``
  paths up to 4.5 ps more favourably than sign-off, because its stages
  choose the port budgets' reference pin before the parasitics (run
  record R24). Release 3.0 is not rebuilt, and sign-off's figures stand.
* The unit tests of the mends of release 5.0 run at LANES = 16 only; the
  table and the interrupt logic have no part that depends on LANES. The
  locked top-level bench waits for its register model to settle after a
  flag or an enable changes, so it cannot see the edge of ``irq``; only
  the control unit bench checks it.
* The SS model of release 5.0 meets core_clk's period with 0.4 ps to
  spare in the layout tool's timer, where sign-off reads +9.2 ps of setup
  (section 14.3). The models were not timed by a chip-level flow.
* The models of release 5.0 read the hold of 21 ``est_data`` pins up to
  4.4 ps more favourably than sign-off at FF (section 14.3).
* The skew windows of sections 9.6 to 14.5 come from the open timer on
  each hand-off's own parasitics. Release 1.0's window of section 2.1
  comes from the layout tool's session, which reads the late side 2.3 ps
  narrower on the same database.
