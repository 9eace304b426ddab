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

The hand-off is the recovered database, which is the closed layout after
the leakage recovery by Vt swaps. The recovery changes cell flavours only,
so the outline, the pins, the placement and the wiring are those of the
closed layout. Unless another run is named, the figures below come from the
closed layout (build folder ``build/final``) and its whole sign-off run,
described in the run record "R09: whole sign-off of 795acc0, surviving
mutants". They must be taken again from the recovered database, with the
commands of section 8.

The placement of the units is shown below, with each unit in its own colour
and the banks outlined (``make doc/placement_units.png``, from the closed
layout). Cells that the layout added, such as buffers, carry the colour of
the unit that they drive within four stages, or else of the unit that
drives them, and the 117 cells that neither search reaches are grey. The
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
  13.8 ps after and no more than 50.1 ps before the coincident rising edge
  of core_clk at the ``core_clk`` pin, at every corner;
* jitter within the uncertainties of the table above;
* high and low phases no shorter than the minimum pulse widths of the
  Liberty models (at SS, 95 ps high and 97 ps low for core_clk, 60 ps high
  and 112 ps low for axi_clk);
* core_clk running without stretched or dropped cycles while a report runs,
  because the east stream delivers the last word at a counted core_clk edge
  (Piestewa-CSI interface specification, section 3).

The skew window comes from the worst paths between the two clocks, which
were timed on the closed layout with the functional constraints by
``make views-ports`` (build folder ``build/final``). Their slack is listed
in the following table, and a skew between the clock pins adds to or takes
from it one for one.

====================== ========= ========= =========================================================
Paths                  Check     Slack     Worst path
====================== ========= ========= =========================================================
axi_clk to core_clk    setup SS  293.4 ps  u_csr.start_pulse to u_bridge.start_config[2]
axi_clk to core_clk    hold FF   50.1 ps   u_csr.start_pulse to u_bridge.start_take
core_clk to axi_clk    setup SS  195.4 ps  u_core_sync.reset to u_axi.s_axi_rdata[9]
core_clk to axi_clk    hold FF   13.8 ps   u_bridge.events_delayed[1] to u_csr.flags[3]
====================== ========= ========= =========================================================

2.2 Insertion delay
-------------------

Each clock has one tree inside the block. The banks hang on the register
tree of core_clk through their wrappers' clock gates and are clocked about
50 ps before the mean register (Piestewa-CSI specification, section 8). The
mean clock arrival at the registers of each clock, midway between early and
late arrival, is given in the following table, from the whole sign-off run
of record R09 (figures ``clock_arrival_*_ns``).

=========== ========== ========== ==========
Clock       SS         TT         FF
=========== ========== ========== ==========
core_clk    216.5 ps   161.9 ps   132.7 ps
axi_clk     233.4 ps   179.6 ps   149.8 ps
=========== ========== ========== ==========

The Liberty models carry the spread of the tree as minimum and maximum clock
tree paths. With a sharp clock edge at the pin, they give 135.3 ps to
204.5 ps for core_clk at SS and 87.4 ps to
135.5 ps at FF, and 226.2 ps to 233.3 ps for axi_clk at SS and 146.0 ps to
149.9 ps at FF. Sign-off measured a clock skew of 27.3 ps between related
registers, and the registers on port paths lie within 16.3 ps of the mean
arrival.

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
abstract of the closed layout. West and east pins are 0.084 x 0.024 um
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
extracted parasitics, is given in the following table, from the whole
sign-off run of record R09. The banks are counted at the specification's
full-rate power (3 mW for each 256x64 and 5 mW for each 256x128) plus
4.1 mW from the macros' Liberty, of which 2.4 mW is the energy of their
gated clock edges. The 64x256
coefficient store has no figure of its own and is counted at 5 mW, as an
estimate.

=============================== ==================================================
Item                            Power
=============================== ==================================================
Whole block                     96.5 mW
Banks                           53.1 mW
Clock trees                     7.8 mW
Leakage, closed layout (TT)     1.9 mW
Leakage after recovery (TT)     *placeholder, from the leakage recovery record*
=============================== ==================================================

The static IR drop at that power was 9.73 mV (1.39%) on VDD and 13.6 mV
(1.95%) on VSS, against the specification's limit of 2.5% (17.5 mV) for
each rail. The analysis took the kit's layer resistances, the feed points
of section 5.1 as ideal sources and every bank at full rate. Package,
bumps and the chip's own grid were not included. The drops of the chip and
of the block add, so if the chip holds the same 2.5% from its supply to the
block's cells, its grid may drop at most 1.1% on VDD and 0.55% on VSS up to
the block's pins. The macros' power views are typical only, so these
figures are estimates.

6. Scan
=======

All flip-flops except the eight in the reset synchronizers are scan
flip-flops in eight chains, and no chain mixes the two clocks. The chains
are listed in the following table, from the scan stage of the closed
layout. Every scan flip-flop passes its data inverted, so a chain of odd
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

Mode shift closed with +3,503 ps of setup slack at SS and +7.8 ps of hold
slack at FF (record R09). A flush of every chain through the routed netlist
in the simulator passed (``make scan-check``). The full order of each chain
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
rules, and reads the same wire capacitance (78.59 pF) at SS, TT and FF.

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
that the constraints source. In the whole run of record R09, the register
of core_clk arrives 0.2 ps after the mean at SS and 3.6 ps before it at FF,
and that of axi_clk within 0.2 ps of the mean at both corners.

``make views-commit`` copies the abstract and both timing models to the
repository's views/ folder, where sign-off compares them with the ones just
built. ``make doc/placement_units.png`` draws the picture of section 1 from
the same database.

8.2 Timing models against sign-off
----------------------------------

``make views-ports`` times each Liberty model inside a wrapper under the
port budgets, with each budget moved from the mean register arrival of
section 2.2 to the clock pin, and the same moved budgets on the database.
It sets both beside sign-off's own timing of the same ports, from the run
``signoff run signoff/csi_engine.toml -D build=build/final --only slack
--out build/signoff/views-slack`` on the closed layout (39 of 39 items
passed, setup +5.2 ps at SS, hold +7.8 ps at FF). The mean clock
arrivals are taken from the whole run of record R09. For another database,
``VIEW_SIGNOFF`` and ``VIEW_ARRIVALS`` name the output folders of such runs
on it, and the target stops if the two runs timed different layouts.
Sign-off lists one path for each endpoint, with its worst startpoint, so an
input whose worst path ends where another startpoint is worse has no
sign-off figure, or only a better one. The worst slack of each group of
ports at the binding corner is given in the following table, with the
spread of the model's slack less sign-off's over the ports that both list.

===================== ======== ========= ========= ========== ================== ==================
Ports                 Check    Listed    Model     Sign-off   Model - sign-off   Model - database
===================== ======== ========= ========= ========== ================== ==================
``est_data``          setup SS 128       114.9 ps  98.5 ps    +12.9 to +17.4 ps  +1.1 to +1.8 ps
``est_*`` control in  setup SS 6         81.9 ps   75.7 ps    -27.6 to +12.3 ps  +1.6 to +1.7 ps
``s_axi_*`` in        setup SS 5 of 65   119.7 ps  114.6 ps   -107.1 to +10.1 ps -1.1 to +0.1 ps
``scan_in``           setup SS 8         153.3 ps  132.5 ps   +10.1 to +27.3 ps  -3.8 to +1.7 ps
``est_ready``         setup SS 1         144.9 ps  145.2 ps   -0.3 ps            +21.9 ps
``rpt_*``             setup SS 66        188.2 ps  187.8 ps   -1.8 to +1.8 ps    +15.8 to +17.8 ps
``s_axi_*`` out, irq  setup SS 40        355.5 ps  352.1 ps   -0.5 to +3.6 ps    +18.9 to +21.8 ps
``scan_out``          setup SS 8         136.0 ps  133.6 ps   -4.7 to +8.2 ps    +18.7 to +22.2 ps
``est_data``          hold FF  128       39.2 ps   22.9 ps    +14.5 to +16.7 ps  -0.1 to +0.8 ps
``est_*`` control in  hold FF  6         48.6 ps   33.6 ps    +13.0 to +15.7 ps  0.0 to +0.2 ps
``s_axi_*`` in        hold FF  34 of 65  19.9 ps   11.3 ps    +3.2 to +9.4 ps    0.0 to +0.3 ps
``scan_in``           hold FF  8         26.6 ps   10.1 ps    +9.0 to +16.5 ps   -0.1 to +4.8 ps
``est_ready``         hold FF  1         77.0 ps   78.5 ps    -1.5 ps            +11.7 ps
``rpt_*``             hold FF  66        50.0 ps   52.2 ps    -3.0 to -1.0 ps    +10.3 to +11.3 ps
``s_axi_*`` out, irq  hold FF  40        56.2 ps   53.9 ps    +2.0 to +4.0 ps    +10.6 to +11.2 ps
``scan_out``          hold FF  8         63.3 ps   62.3 ps    -1.5 to +4.8 ps    +10.9 to +13.3 ps
===================== ======== ========= ========= ========== ================== ==================

At the outputs the models agree with sign-off within 5 ps at the binding
corners (8 ps for one scan output at SS), and within 10 ps at the others.
At the inputs they give 10 to 17 ps more setup slack at SS (27 ps on
``scan_in``) and 3 to 17 ps more hold slack at FF than sign-off, and up to
29 ps more hold slack at SS. The database under the moved budgets agrees
with the models at the inputs within 2 ps (8 ps on ``scan_in``), so the
models are faithful to the layout, and the difference comes from where the
budget is counted. Sign-off counts an input delay from the clock arrival at
one register of the block, late for setup and early for hold with its 5%
derates, while the moved budget and the chip count it from an edge at the
clock pin. The negative outliers at setup are inputs with wide fanout
(``est_kind``, ``s_axi_arvalid`` and the like), whose worst paths sign-off
does not list. At the outputs the database under the moved budgets reads
10 to 22 ps less slack than both. The likely cause is the credit for the
clock path that the launching register shares with the register that
sign-off counts from, which a budget at the clock pin cannot take. This was
not traced further.

For the chip this means that the models can be trusted at the outputs, and
that the inputs must keep 17 ps of setup and hold margin at the binding
corners beyond what the models show (30 ps at SS hold and on ``scan_in``),
or be timed flat with the netlist and SPEF of the block. The reset pins
read 110 to 210 ps more slack in the models than in sign-off, because a
model turns the bound on the reset wire into a setup arc against the clock
pin, which counts the insertion delay as gain. The model's minimum period
of core_clk at SS is 677.3 ps, 0.8 ps under the period, while sign-off's
worst setup slack is +5.2 ps, and this difference was not traced either.
The per-port figures are in ``build/final/views/ports_ss/compare.tsv`` and
``build/final/views/ports_ff/compare.tsv``.

9. What was not checked
=======================

The following items were not checked, or rest on estimates:

* DRC ran on 87 of the die's 435 windows, as the kit's deck does at this
  size (record "R06: whole sign-off, RTL 0a86595").
* No capture mode is defined, so scan capture, with or without a reset
  pulse, is not timed, and no test patterns exist.
* The timing through the banks, their power and the IR drop rest on the
  macros' typical views and are estimates.
* The IR drop covers the block alone, fed at modelled bumps. It is static,
  and current density in the grid was not judged.
* The abstract and the timing models were not read by a chip-level flow.
  The models were timed only in the wrapper of section 8.2.
* The comparison of section 8.2, the skew window of section 2.1 and every
  figure above were taken on the closed layout. They must be repeated on
  the recovered database, whose leakage, Vt mix and slack are given in the
  leakage recovery record.
* No timing model of mode shift is written, and the models do not time
  ``scan_en`` and ``test_mode``.
