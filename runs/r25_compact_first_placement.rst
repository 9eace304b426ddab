.. ===========================================================================
.. r25_compact_first_placement.rst
.. Release 3.0's netlist placed on the compact outline
.. ===========================================================================

=====================================================================
R25: release 3.0's netlist placed on the compact outline
=====================================================================

Release 4.0 puts release 3.0 on an outline of 266.76 x 133.38 um. Before
the floorplan was designed, release 3.0's synthesized netlist was placed on
the compact die with release 3.0's floorplan as its scripts give it (the
stacks, channels, strips, coefficient store and power grid at their
pitches), with the port budgets read as sign-off reads them (R24), given
its clock trees and routed globally at the grade's clocks. ``make
compact-first-record compact-first-regions`` runs these stages in
``build/flow/compact_first`` on four threads, with the settings
``flow/compact/first.tcl``, the pins of the committed table
``flow/compact/pins.tsv`` and the scripts of commit acb4743. The figures
below are from that run.

1. Placement and routing
========================

The placer found a least feasible density of 0.735 and raised its target
from 0.70 to 0.74. The project's measure of utilization (cells, taps and
banks over the core) was 74.0% after placement, against 61.4% on the
larger outline. The clock-tree stage added 2,460 hold buffers. Global
routing left three gcell edges over their adjusted capacity by one track
each, all with free tracks, at x = 22.8 um and y = 115 um, where the
``est_data`` nets cross the first stack into channel 0.

2. Row density by region
========================

The next table gives the free rows and the cell area of each region of
the placement (``flow/checks/region_density.tcl``), beside release 3.0's
placement on the larger outline.

==================== ========= ========= ======== ================
Region               Free      Cells     Density  Release 3.0
==================== ========= ========= ======== ================
West strip           567 um2   93 um2    16.3%    13.6%
East strip           1,752 um2 49 um2    2.8%     2.8%
Channel 0            1,165 um2 884 um2   75.9%    53.9%
Channel 1            1,110 um2 885 um2   79.7%    65.9%
Channel 2            742 um2   583 um2   78.6%    69.4%
Stack field, other   2,195 um2 1,680 um2 76.5%    59.5%
North band           1,007 um2 755 um2   74.9%    38.6%
Around the store     2,226 um2 1,711 um2 76.9%    66.0%
Lane array           6,210 um2 4,710 um2 75.8%    59.8%
Rest                 2,049 um2 1,561 um2 76.2%    61.9%
All rows             19,022    12,910    67.9%    54.1%
==================== ========= ========= ======== ================

Outside the strips every region sits at 75 to 80%. The two strips hold
1,529 um2 of rows at 2.8 and 16.3%, because the placer keeps other cells
out of them.

3. Paths by class at global route
=================================

The flow's worst slack after global routing was -5.5 ps of setup at SS
and -4.8 ps of hold at FF. The worst setup path of each failing or
nearest class is given in the next table.

============================== ======= ===== ====================================================
Class                          Worst   Fail  Worst path
============================== ======= ===== ====================================================
lane term and accumulator      -5.5    7     ``u_lane[15].partial_sum`` to ``u_lane[15].term``
quantizer                      +1.3    0     ``u_quant.upper_winner`` to ``u_quant`` amplitude
coefficient store              +2.6    0     ``u_collect.wideband`` to ``u_quant.amplitude``
sequencer and ingest           +8.5    0     ``u_ingest.set_kind``
bank reads and broadcast       +8.6    0     ``u_cov[2].rd_data`` to ``u_bcast.read_first``
west stream inputs             +9.2    0     ``est_valid`` to ``u_ingest.slot_load[0]``
============================== ======= ===== ====================================================

The port groups were positive for setup at SS (west stream control
+9.2 ps, AXI inputs +41.9 ps, report stream +99.9 ps) and for hold at FF
(west stream data +1.6 ps, AXI inputs +9.5 ps). Hold failed at FF on one
lane endpoint (-4.8 ps) and one ``scan_in`` path (-0.3 ps), both left to
the routing stage's repair. The core_clk registers arrived at 268.8 ps on
average at SS with a spread of 38.9 ps, and the banks led them by 46.1 to
57.6 ps. The axi_clk registers arrived at 273.9 ps behind ten delay
buffers.

4. Power grid
=============

The pads of release 3.0's rule fit only where they lie inside the die, so
on the compact die the VDD column at x = 260 um drops out (finding G1).
The flow's static drop estimate at placement, with the banks at the
grade's figures, is given in the next table.

========== ====== ============= ============================== ==========
Rail       Pads   Feed points   Fed M9 straps                  Worst drop
========== ====== ============= ============================== ==========
VDD        18     108           x = 14.88 to 220.08 um         12.0 mV, 1.71%
VSS        18     108           x = 41.88 to 247.08 um         11.3 mV, 1.61%
========== ====== ============= ============================== ==========

The last fed VDD strap lies 46.68 um from the east edge, and the VDD pad
rows end 33.38 um from the north edge. The drop stays under the 2.5%
limit, but each rail is fed near one short edge only.

5. What the record decided
==========================

The netlist fits and nearly closes at global route on the compact die
with release 3.0's scripts, so the floorplan keeps the stack plan, the
channels and the coefficient store's orientation. The record decided four
changes, made in R26: the strips shrink to their pins' span, the
coefficient store moves against the east keep-out, the pads of each rail
are centred on the die, and the utilization bounds of a fixed die replace
those of a die sized from its netlist.

6. What failed or was not checked
=================================

An earlier run of this record, before the port budgets were read as
sign-off reads them and with six scan pins off the M5 tracks in an
earlier pin reference, read -12.4 ps of setup at global route on the bank
reads and -7.2 ps on the west stream's control. Its figures were
replaced by those above. Sign-off's IR check was not run on this
placement, so the drop is the flow's estimate with the timer's default
activity.
