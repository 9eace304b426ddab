.. ===========================================================================
.. r19_fast_first_placement.rst
.. Release 2.0's netlist placed at the faster clocks
.. ===========================================================================

=====================================================================
R19: release 2.0's netlist placed at the 1.59744 GHz grade's clocks
=====================================================================

Release 3.0 runs release 2.0 at core_clk 626.001 ps and axi_clk
1,252.003 ps, 52.2 and 104.3 ps shorter. Before any change, the
synthesized netlist of release 2.0 (synthesized for 678.168 ps) was placed
and given its clock trees by release 2.0's flow under the grade's
constraints (``constraints/fast/func.sdc``) and routed globally, to find
which paths layout can close and which need RTL. ``make fast-first-record``
runs these stages in ``build/flow/fast_first`` and writes the paths by
class (``make timing-classes``, ``flow/checks/timing_classes.py``) from
the database after the clock trees with global-route parasitics. The
figures below are from that run with the scripts of commit 372edee, on
six threads.

The review of the plan had estimated, from sign-off's slack on release
2.0's hand-off, the AXI inputs at -75.7 ps and the west stream's control
inputs at -30.6 ps at the new periods (finding F1), and 30 to 42 ps short
on most internal classes. Those figures come from a layout repaired
against the old period. Repaired against the new one, the same netlist
comes much closer.

1. Stages
=========

The next table gives the flow's own setup slack at SS after each stage.
Placement and the clock-tree stage repair against the grade's period.

==================================== ========= ========= ==============
Stage                                WNS (ps)  TNS (ps)  Failing ends
==================================== ========= ========= ==============
Placement, placement parasitics      -11.7     -66.5     19
Clock trees, placement parasitics    -10.3     -51.5     n/a
Global route, before repair          -21.1     n/a       30
==================================== ========= ========= ==============

The clock-tree stage added 2,624 hold buffers. The banks lead the mean
register (278.1 ps at SS) by 42.0 to 51.6 ps, as the 50 ps aim of release
2.0 gives. The axi_clk registers sit at 293.0 ps, behind 11 delay
buffers.

2. Paths by class at global route
=================================

The worst setup path of each class at SS after global routing is given in
the following table. "Cells" counts the data path's cells, "data" is its
delay from the launching clock pin, and "skew" the capture clock's arrival
minus the launch clock's.

=========================== ======= ===== ===== ====== ====== ======================================================
Class                       Worst   Fail  Cells Data   Skew   Worst path
=========================== ======= ===== ===== ====== ====== ======================================================
coefficient store           -21.1   16    17    464.4  -1.4   ``u_collect.wideband[10][3]`` to ``u_quant.amplitude[1][2][2]``
lane term and accumulator   -16.0   11    12    508.0  +1.3   ``u_lane[11].operand_a[14]`` to ``partial_sum[22]``
selection                   -2.6    1     17    487.3  -0.3   ``u_select.metric[1]`` to ``decide_better``
quantizer                   -1.7    1     12    465.5  -2.9   ``u_quant.operand[3][5]`` to ``g_lane[3].x_sum[5]``
bank reads and broadcast    -1.0    1     6     431.1  -9.0   ``u_eig[1].rd_data[85]`` to ``u_bcast.read_second[21]``
packer                      +10.5   0     17    485.6  -1.7   ``u_pack.index_term[3][0]`` to ``beam_index[10]``
clock-gate enables          +12.8   0     3     176.5  n/a    ``u_ingest.eig_wr_en[0]`` to the control gate's ENA
broadcast into lanes        +20.5   0     8     429.5  +5.3   ``u_bcast.gen_branch[3].index2[0]`` to ``u_lane[13].phase[3]``
reset fan-out               +58.0   0     12    428.7  +8.7   ``u_core_sync.reset`` to ``u_quant.sub_field[20]``
=========================== ======= ===== ===== ====== ====== ======================================================

The port groups at the same stage, whatever their slack, are given in
the next table (setup at SS, hold at FF before the hold repair of the
route stage).

==================== ========= ======== ================================================
Group                Setup     Hold     Worst setup path
==================== ========= ======== ================================================
west stream control  +25.9     +6.8     ``est_valid`` to ``u_ingest.ready``
west stream data     +55.9     +4.6     ``est_carrier[1]`` to ``u_ingest.beat_matches``
est_ready            +79.6     +64.2    ``u_core_sync.reset_early`` to ``est_ready``
report stream        +87.6     +28.4    ``u_pack.rpt_valid`` to ``rpt_valid``
AXI inputs           +57.5     +9.8     ``s_axi_araddr[11]`` to ``u_axi.s_axi_rdata[8]``
AXI outputs and irq  +235.3    +51.1    ``u_axi_sync.reset_early`` to ``s_axi_wready``
scan_in              +715.1    +38.2    ``scan_in[7]`` to ``u_axi.s_axi_rdata[30]``
scan_out             +663.8    +108.8   ``u_axi.s_axi_rdata[28]`` to ``scan_out[7]``
==================== ========= ======== ================================================

The worst hold slack at FF before the route stage's repair was -8.1 ps,
on ``scan_in[1]`` into a scan input, which that repair handles as in
release 2.0.

3. Reading
==========

No class is deeper than layout and synthesis can mend. The two failing
classes, the coefficient store's path into the quantizer's amplitude and
the lanes' adders, are 16 to 21 ps short with 12 to 17 cells of data
path, of which about a third are LVT or RVT full adders and AO/OA cells.
The port groups that the plan's review found negative are positive once
placement repairs against the new period: the AXI read path by 57.5 ps
and the stream's ready by 25.9 ps. The clock trees spread by 30.9 ps at
SS, and no class loses more than 9 ps to skew.

The same netlist was then routed (``make fast-first-route``): repair on
the global routes took setup to -7.0 ps, and the detailed route ended
with 0 violations and 0.0 ps of setup in the flow's own timing on
OpenROAD's extraction (R20). A first route of it, before R20's change and
on the layout tool's extraction, had read -3.6 ps.

Release 2.0's synthesis aimed at 678.168 ps. Synthesis of the same RTL at
626.001 ps gave 76,497 cells against 74,709, with SLVT at 18.8% against
13.9% of the synthesized cells, and the flow then met timing at every
stage (R21). The RTL therefore stays that of release 2.0, and no fourth
patch was written. A change proposal for the port paths, written before
the placed run was known (flattened read and write decode, the valid
inputs meeting the logic last), was kept and not applied.

4. What was not checked
=======================

The record runs on the flow's timing alone, not on sign-off's. Hold at FF
is read before the route stage's repair. The paths by class list only
endpoints within 60 ps of slack, so a class absent from the tables had
more.
