.. ===========================================================================
.. r12_cell_origins.rst
.. Placed cells by origin, and the placer's kept repairs
.. ===========================================================================

==============================================
R12: placed cells by origin
==============================================

Synthesis gives 80,054 cells, and the closed layout of 795acc0 placed
90,839 (sign-off counts 90,826, without the thirteen banks). ``make
cell-origins`` (flow/cell_origins.tcl and flow/cell_origins.py) follows
every placed cell that synthesis did not make up its input to the first
synthesized cell or port, and sorts the cells by the name that each layout
step gives its own cells. The table below compares the layout of 795acc0
(build folder ``build/final``) with the layout of commit 1f17ea9 (build
folder ``build/closed``), whose only change is in the placement stage.

=============================================== ========== ==========
Cells                                           795acc0    1f17ea9
=============================================== ========== ==========
Synthesized, kept with their cell               39,210     38,757
Synthesized, resized or Vt-swapped              38,800     39,676
Synthesized, removed by logic rebuilds          2,044      1,621
Added: timing repair buffers and inverters      6,753      2,937
Added: slew and capacitance repair buffers      55         1,046
Added: hold buffers                             2,944      3,099
Added: logic rebuilt by timing repair           1,885      1,935
Added: clock tree buffers                       608        413
Added: clock branch delay buffers               10         10
Added: port buffers                             302        302
Added: tie cells split by load                  272        272
Placed cells, banks included                    90,839     88,447
=============================================== ========== ==========

Cause
=====

The repair buffers of 795acc0 were traced to the stage that made them by
counting them in each stage's DEF: 6,663 of the 6,753 were already in the
placed database, while the placement log reports 71 buffers from
``repair_design`` and 965 from ``repair_timing``. The rest came from the
global placer itself. In its timing-driven mode it runs a repair pass at
an overflow of 0.3 and another at 0.18, and by default it keeps what they
insert::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 412.760 um^2 (+3.32%)
    [INFO GPL-1013] Total timing-driven delta area: 419.48 (+3.37%)

Those passes buffer nets from the rough placement of their moment. 968 of
the kept cells hung on ``scan_en`` alone, as small buffers and inverters
one for every 15 scan flops, although mode func holds it constant and mode
shift gives it 5 ns. The repair after placement then worked on a netlist
that already held them.

Fix
===

The placement stage now calls ``global_placement`` with
``-keep_resize_below_overflow 0``, so that the placer weights nets by
timing but takes its repairs back, and the repair after placement inserts
what the placed netlist needs. Nothing else changed. The trial ran in a
separate build folder at 4 threads and again from synthesis at 8 threads,
and both gave the same placed components (the same checksum of the DEF's
COMPONENTS section).

=================================== ========== ==========
Figure                              795acc0    1f17ea9
=================================== ========== ==========
Placed cells after placement        87,085     84,332
Placed cells after finish           90,839     88,447
Utilization after placement         65.9%      65.7%
Flow: worst setup after finish      +2.5 ps    +6.5 ps
Flow: worst hold after finish       +10.8 ps   +10.5 ps
Router violations                   0          0
Sign-off: setup, func, SS           +5.2 ps    +13.3 ps
Sign-off: hold, func, FF            +7.8 ps    +8.9 ps
Sign-off: electrical                pass       pass
SLVT share of placed cells          20.0%      22.1%
=================================== ========== ==========

The flow figures are the worst paths of the finish stage's reports, and
the sign-off figures come from R09 for 795acc0 and from ``signoff run
signoff/csi_engine.toml --only slack,electrical,clocks`` on the trial
layout for 1f17ea9. The slew and capacitance buffers rose from 55 to
1,046, because ``repair_design`` after placement now builds the trees of
the wide nets that the placer's passes had built before: the scan enable
tree is 414 cells, fanout 66 at most.

Repair buffers by net class
===========================

The timing, slew and capacitance repair buffers of 1f17ea9 are listed by
the kind of signal that they carry and the unit that drives it, with the
largest classes first. The register outputs of a unit are its flops'
outputs, and its logic is its combinational cells.

===================== ================ ======= ========================================
Class                 Unit             Cells   Signal
===================== ================ ======= ========================================
register outputs      u_lane[*]        608     each lane's operand, row and phase registers
logic                 u_quant          575     multiplier and compare trees
logic                 top level        544     the registered core reset's inverters
register outputs      u_quant          539     operand, reference and threshold registers
scan enable           port             414     ``scan_en`` to every scan flop
logic                 u_lane[*]        355     adder trees of the accumulators
logic                 u_eig[*]         180     read data of the eigenvector banks
register outputs      u_core_sync      137     the registered core reset
other classes                          631
===================== ================ ======= ========================================

The broadcast of each covariance entry and its phase indices to the 16
lanes is not a large class: the broadcast tree's own registers
(``u_bcast``) carry only 10 repair buffers, and the lanes' own operand
and phase registers, where each entry lands, carry 349, because the tree already fans each entry out over its
registered levels. The registered core reset drives the synchronous reset
of most registers, and its tree of about 680 cells (its inverters and
buffers) is what a net of that fanout at 678 ps needs.

Hold buffers rose by 155 to 3,099. Of those of 795acc0, 583 stood on the
128 ``est_data`` inputs, about four for each bit, because the input's
minimum delay is 0 from the mean clock arrival and the stream's capture
registers sit on late branches of the tree at FF. No flow change was made
for them.

Not done
========

The placed count stays 8,400 cells over the synthesized 80,054. LANES
stays 16, because the latency bound of 3,000 cycles needs it. The whole
sign-off of the new layout is recorded with the release run, and the
classes above were not traced further than their driving unit.
