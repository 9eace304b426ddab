.. ===========================================================================
.. r27_compact_layout.rst
.. Release 4.0 layout, recovery, views and power
.. ===========================================================================

=====================================================================
R27: release 4.0, layout, recovery, hand-off and power
=====================================================================

This record takes the floorplan of R26 through clock trees, routing,
closure, leakage recovery and the hand-off views, and sets its timing,
models and power beside sign-off and beside release 3.0. The build is
``make compact-recover compact-gds compact-views`` in
``build/flow/compact`` on four threads, from the scripts of commit
acb4743, with the port budgets read as sign-off reads them (R24). The
sign-off runs are whole runs of ``csi_engine_compact_recovered`` and
``csi_engine_compact`` with ``--record``, which wrote their rows of
runs/signoff.csv. Release 3.0's figures are from R22 and R23.

1. Clock trees
==============

The tree stage added 3,407 hold buffers (release 3.0: 2,810). After global
routing the core_clk registers arrived at 268.7 ps on average at SS with a
spread of 49.6 ps, and the axi_clk registers at 277.1 ps behind ten delay
buffers. The hand-off's clock pins and bank lead are given in the
following table (``make compact-clock-slew compact-bank-lead`` on the
recovered database, one corner a session).

=================================== ====================== ======================
Figure                              Release 4.0            Release 3.0
=================================== ====================== ======================
Register clock-pin slew, SS         45.0 ps (limit 60)     45.6 ps
Register clock-pin slew, TT and FF  34.9 and 32.0 ps       36.8 ps at TT
Bank clock-pin slew, SS             64.9 ps (limit 227)    72.7 ps
Bank lead over launching registers  26.9 to 43.4 ps (SS),  38.5 to 54.6 ps (SS),
                                    15.4 to 31.0 ps (FF)   21.8 to 35.7 ps (FF)
=================================== ====================== ======================

Every bank leads every register that launches its inputs, at SS and at
FF. Against the mean register the banks lead by 27.2 to 42.8 ps at SS, 7
to 23 ps short of the tree stage's 50 ps aim, where release 3.0's led by
40.6 to 52.8 ps. The mean register arrives at 253.5 ps at SS on the
hand-off (release 3.0: 255.1 ps), so the banks arrive about 10 ps later
than in release 3.0. The tree stage sets the lead with delay buffers at
the branch's root, one buffer (about 22 ps) at a time, and keeps the last
one only if it brings the branch nearer its target. On the compact die
the one buffer left the branch 9.4 ps behind its target (release 3.0:
4.1 ps), and the repairs after the tree moved the lead further. The aim
was not set anew; the extra hold buffers at the macro inputs are part of
the 597 more than in release 3.0.

The scan chains are those of release 3.0, seven of 2,098 or 2,099 flops
on core_clk and one of 91 on axi_clk, and ``make compact-scan-check``
shifted a pattern through each of them on the routed netlist. The 936
spare cells of release 1.1 in 52 islands went in before the clock trees,
and every cell of the hand-off lies within 17.5 to 21.9 um of a spare of
each kind (``make compact-flow-check``, limit 25 um).

2. Closure by class
===================

The next table gives the flow's worst setup slack at SS by class after
the tree stage, with global-route parasitics (``make compact-classes
CLASS_DATABASE=cts``), and on the routed database with OpenROAD's
extraction (``make compact-classes``).

=========================== ================ ================ ======================================
Class                       Global route     Routed           Worst path at global route
=========================== ================ ================ ======================================
bank reads and broadcast    -27.9 ps (3)     +45.9 ps         ``u_cov[2].rd_data[0]`` to
                                                              ``u_bcast.read_first[0]``
lane term and accumulator   -9.6 ps (12)     +1.7 ps          ``u_lane[11].partial_sum[5]`` to
                                                              ``u_lane[11].term[22]``
coefficient store           +11.1 ps         +15.8 ps         ``u_collect.wideband[12][4]``
quantizer                   +13.1 ps         +11.8 ps         ``u_quant.amplitude[0][0][0]``
packer                      +18.8 ps         +26.0 ps         ``u_pack.index_term[3][0]``
selection                   +19.7 ps         +22.1 ps         ``u_select.input_power[1]``
=========================== ================ ================ ======================================

The route stage's repair took the design from -18.7 ps of setup at SS and
-1.9 ps of hold at FF on its global routes to no failing endpoint. The
bank read path fails at global route because ``u_bcast``'s root registers
sit in channel 0 while ``u_cov[2]`` faces channel 1 (R26). Detailed
routing ended with no violation, no open net and no antenna fault, and
global routing with two gcell edges one track over their adjusted
capacity.

3. Recovery
===========

``make compact-recover`` ran the leakage recovery of release 3.0. Its own
timer read the figures of the next table before and after its five
rounds, in which 28,377 swaps stood.

=================== ============ ============ ============ ============
Scene               Setup before Setup after  Hold before  Hold after
=================== ============ ============ ============ ============
func_ss             +1.67 ps     +2.03 ps     +18.05 ps    +18.05 ps
func_ff             +176.46 ps   +163.61 ps   +3.22 ps     +3.22 ps
=================== ============ ============ ============ ============

The closed layout has 32.6% SLVT and 47.0% RVT, and the hand-off 12.6%
SLVT and 62.4% RVT, within the limits of 32% and 35%. The requirements
set the mix on the recovered database, so ``make compact-vt-check`` judges
the hand-off alone and ``make compact-vt-closed`` reports the closed
layout, which is 0.6 points over the SLVT limit.

4. Sign-off
===========

Sign-off's figures of both databases are given in the next table.

============================== =============== =============== ===============
Figure                         4.0 closed      4.0 recovered   3.0 recovered
============================== =============== =============== ===============
Setup slack at SS              +12.1 ps        +8.3 ps         +9.4 ps
Hold slack at FF               +8.1 ps         +8.1 ps         +9.8 ps
Workload power at TT           95.62 mW        94.80 mW        94.47 mW
Leakage at TT                  1.984 mW        1.842 mW        1.839 mW
Static IR drop, worst rail     1.60%           1.60%           1.89%
Placed cells                   88,401          88,401          87,602
Utilization (project measure)  76.0%           76.0%           66.8%
Wire length                    545,831 um      545,831 um      501,833 um
============================== =============== =============== ===============

The recovered configuration ended ``SIGNOFF PASS
csi_engine_compact_recovered: 30 passed; not applicable: antenna, levels,
faults, record``, with its lock, frozen and rebuilt items passed, and the
closed one ``SIGNOFF PASS csi_engine_compact: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``, with its six planted faults
caught. Runs of both with ``--release`` on the same build then ended
``SIGNOFF PASS csi_engine_compact_recovered: 31 passed; not applicable:
antenna, levels, faults`` and ``SIGNOFF PASS csi_engine_compact: 30
passed; not applicable: frozen, antenna, rebuilt, levels``, their record
checks passing against the rows just written. The open
timer on the handed-off DEF and SPEF under the committed constraints
(``make compact-handoff-timing``) read +8.34 ps of setup at SS and +8.11 ps
of hold at FF in mode func, the same as sign-off.

The workload power rises 0.33 mW over release 3.0's. By sign-off's
groups, the banks take +0.03 mW, the clock trees and gates +0.00 mW, the
flip-flops +0.12 mW and the other logic +0.18 mW. The other logic holds
597 more hold buffers, and the wire is 8.8% longer although the die is
smaller, because the denser rows put cells further from their best
places.

5. Port timing and models against sign-off
==========================================

``make compact-port-correlation`` ran sign-off's slack checks on the hand-off
and judged the flow's stage session against them. It passed: 675 judged
paths, none read more than 2 ps better than sign-off, and its fault
(budgets loosened by 5 ps) failed on 576 of them. By group the session
read 0.1 to 4.5 ps less than sign-off, and up to 11.7 ps less on AXI
inputs whose gates take one signal on several pins. Ports that sign-off
does not list, and so were not judged, are the 58 AXI inputs for setup at
SS and 30 for hold at FF, ``est_carrier[0]`` and ``[2]`` for setup, and
the two response bits that are tied low.

The SS model gives core_clk a minimum period of 623.971 ps and axi_clk
one of 662.0 ps. ``make compact-port-models`` sets the models beside
sign-off (integration notes, section 13.3). Every group is within 1.1 ps
of sign-off or more pessimistic, except the hold at FF of 18 ``est_data``
pins (up to 3.7 ps better) and of ``scan_in[7]`` (3.2 ps better), whose
input buffers sit away from the pin, so that about 12 fF of wire is given
as pin capacitance.

6. Idle power and energy
========================

``make idle-power-release-4-0`` simulated the hand-off's netlist at the
grade's period and took the power of each window at TT with the grade's
bank figures. The results are given in the next table.

=============================== ================ ================
Figure                          Release 4.0      Release 3.0
=============================== ================ ================
Idle power                      3.190 mW         3.166 mW
Leakage in idle                 1.930 mW         1.928 mW
Leakage share in idle           60.5%            60.9%
Energy of one report            78.21 nJ         77.51 nJ
Ingest power                    11.256 mW        10.962 mW
=============================== ================ ================

``make idle-power-compact-fault`` held the broadcast gate open and saw its
unit's idle dynamic power rise from 0.0005 to 0.863 mW, and ``make
idle-target-compact`` passed.

7. Builds and own checks of the release run
===========================================

``make signoff SIGNOFF_CONFIGS=`` in the working copy at commit cc1db31
ran everything that the release run does before its sign-off runs: the
three build lanes, the own checks of releases 1.0 to 4.0, the idle power
and its faults, and the picture check with its fault. It ended
``signoff: 0 failed`` in 31 min 21 s. Every stage of releases 1.0 to 3.0
ran again, because the stages' shared script changed (R24), and came out
the same: the release 1.1 fingerprint matched all 455,759 cells, release
3.0's closed and recovered DEFs kept their checksums, and all five
pictures drawn into ``build/flow/pictures`` equal the committed ones
pixel for pixel. The checkout was left unchanged. The release run itself,
from a clean clone with the ten sign-off runs, was not made.

8. What failed or was not checked
=================================

The first build with a target density of 0.76 ended its tree repair 49 ps
short (R26). A trial of the designed floorplan before the port budgets
were read as sign-off reads them routed to +1.5 ps in the flow and signed
off at +14.1 ps (closed) with the feed points of an earlier pad
arrangement, and was replaced. The closed layout's SLVT share is over the
limit (section 3). The bank lead falls short of its aim. The models' hold
at 19 input pins is more favourable than sign-off's by up to 3.7 ps. The
banks' figures rest on their typical views, as in every release.
