.. ===========================================================================
.. r26_compact_floorplan.rst
.. Floorplan of the compact outline and its review
.. ===========================================================================

=====================================================================
R26: floorplan of the compact outline and its review
=====================================================================

The first placement (R25) fits release 3.0's netlist on the compact die,
so the floorplan keeps release 3.0's stacks, channels and orientations,
and changes what the record showed to be wrong for a smaller die. The
floorplan is given in section 7.1 of the specification. Its scripts are
``flow/floorplan.tcl`` and ``flow/pdn.tcl``, which read the settings of
``flow/compact/settings.tcl`` and leave releases 1.0 to 3.0 as they were
(their floorplan and grid DEFs rebuilt byte-identical). The figures are
from ``make compact-cts compact-regions`` in ``build/flow/compact`` on
four threads, with the scripts of commit acb4743.

1. Changes against release 3.0's floorplan
==========================================

The next table gives each change with the figure of R25 that asked for
it.

=============================== ============================== ==================================
Change                          Reason (R25)                   Result
=============================== ============================== ==================================
Strips span their pins and      1,529 um2 of rows held at 2.8  strips of 226 and 162 um2, at 30%
8 um on either side; east strip and 16.3%, kept from other     and 17%; least feasible density
5 um wide                       cells                          0.735 to 0.659
Coefficient store against the   the strip east of it filled    6.5 um more width west of the
east keep-out                   2.8% of its rows               store
Pads of each rail centred       last fed VDD strap 46.68 um    21 VDD and 18 VSS pads; rows
(``bump_centred``)              from the east edge, 18 VDD     26.69 um from both edges; VDD fed
                                pads                           14.88 um and 14.28 um from the
                                                               short edges
Utilization floor 60% and       hand-off at about 76% of the   placed 73.9%, hand-off 76.0%, both
ceiling 80%                     fixed core                     inside the bounds
Target density 0.70 kept        the placer raised 0.70 to 0.74 0.70 stands as set
Pin table committed             reference remade from a build  pins fixed on their tracks
                                product (review finding H8)
=============================== ============================== ==================================

A first trial set the target density to 0.76 with the earlier 8 um east
strip. Its clock trees came out 20 ps later on average and the repair
after them ended 49 ps short, where a trial at 0.70 ended +10.6 ps met, so
0.70 was kept.

2. Row density by region
========================

The next table gives the free rows and the cell area of each region of
the designed placement beside the first record's.

==================== ========= ========= ======== ================
Region               Free      Cells     Density  First record
==================== ========= ========= ======== ================
West strip           226 um2   68 um2    29.9%    16.3%
East strip           162 um2   28 um2    17.0%    2.8%
Channel 0            1,165 um2 850 um2   72.9%    75.9%
Channel 1            1,110 um2 804 um2   72.4%    79.7%
Channel 2            742 um2   542 um2   73.0%    78.6%
Stack field, other   2,535 um2 1,716 um2 67.7%    76.5%
North band           1,097 um2 681 um2   62.0%    74.9%
Around the store     2,235 um2 1,430 um2 64.0%    76.9%
Lane array           7,729 um2 5,390 um2 69.7%    75.8%
Rest                 2,031 um2 1,376 um2 67.7%    76.2%
All rows             19,033    12,882    67.7%    67.9%
==================== ========= ========= ======== ================

The 1,011 um2 of rows given back by the strips spread the cells over the
rest of the core, and no region is above 73%. The units are placed by the
timing-driven placer. Their arrangement by region is given in section 7.1
of the specification: ``u_bcast`` has 42% of its cells in channel 0, the
128 read registers of ``u_eig[2]`` sit mostly in channel 0 although its
pins face channel 1, and ``u_pack`` lies west and north of the store.

3. Power grid
=============

The flow's static drop estimate at placement, with the banks at the
grade's figures, is given in the next table beside R25.

========== ====== ============= ============================== ============== ==============
Rail       Pads   Feed points   Fed M9 straps                  Worst drop     First record
========== ====== ============= ============================== ============== ==============
VDD        21     132           x = 14.88 to 252.48 um         8.9 mV, 1.27%  1.71%
VSS        18     108           x = 31.08 to 236.28 um         10.0 mV, 1.42% 1.61%
========== ====== ============= ============================== ============== ==============

``make compact-sources`` writes the feed points to
``signoff/csi_engine_compact.sources.toml``, and ``make
compact-sources-check`` finds them equal to the stage's report. Sign-off's
drop on the hand-off is given in R27.

4. Review
=========

The floorplan and section 7.1 were read against the requirements by a
reviewer with no part in them, after the two density trials and before the
placement of the release. The review worked the regions' cell area
against their rows, the channels' registers against their rows (1.73 to
1.77 scan flops a row needed, 2.68 to 3.36 held), the broadcast reach, the
pins of each edge (at most 10% of an edge used), the stacks against the
core height (130.0 um of 131.22 um) and the drop of the same pitches, and
found nine faults, H1 to H9. They are given in the design review, section
7, with their fixes. The reviewer also found the trial then on disk built
from an earlier pin reference, with six scan pins off the M5 tracks and
six router violations on them (H3). The build was rerun from the committed
table, and the route check reports no router violation.

5. What failed or was not checked
=================================

The units are not fenced (H1). The broadcast reach in the trial was
123.9 um, 24% of the period at SS, and the read registers of ``u_eig[2]``
lie 41 to 46 um from its pins. Both meet timing, and neither was
improved. The placer's override of a target density is not checked by the
flow (H5). Global routing of the designed floorplan left two gcell edges
over their adjusted capacity by one track each, with free tracks.
