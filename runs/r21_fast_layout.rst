.. ===========================================================================
.. r21_fast_layout.rst
.. Release 3.0 from synthesis to sign-off
.. ===========================================================================

=====================================================================
R21: release 3.0, the 1.59744 GHz grade from synthesis to sign-off
=====================================================================

R19 showed that every path class of release 2.0's netlist comes within
21 ps of the grade's clocks once placement repairs against them, so release
3.0 keeps the RTL of release 2.0 and is synthesized and laid out anew at
the grade's periods. ``make fast-gds fast-views`` builds it in
``build/flow/fast`` on six threads: the release 2.0 sources with the
grade's design file (core_clk 0.626001 ns, axi_clk 1.252003 ns), the
grade's constraints (``constraints/fast/func.sdc``) and settings
(``flow/fast/settings.tcl``: bank power scaled by 13/12 and OpenROAD's
extraction, R20), and the floorplan, pins, stack plan, power grid and spare
islands of release 2.0. The figures are from the build of commit 372edee
and the whole sign-off run of ``csi_engine_fast`` on its closed layout.

1. RTL change
=============

None. The fourth patch that the plan allowed for was not written, because
no class failed once synthesis and placement aimed at the new periods. The
port groups that the plan's review found negative (finding F1) close with
margin at sign-off, as section 4 shows. The benches, the model and
ID.VERSION are those of release 2.0, and ``make fast-bench-identity``
shows the bench files equal to release 1.2's.

2. Synthesis
============

Synthesis of the release 2.0 RTL against the grade's constraints gave the
figures of the next table.

================== ============== ==============
Figure             Release 2.0    Release 3.0
================== ============== ==============
Synthesized cells  74,709         76,497
SLVT               10,414 (13.9%) 14,401 (18.8%)
LVT                18,961 (25.4%) 19,439 (25.4%)
RVT                45,334 (60.7%) 42,657 (55.8%)
================== ============== ==============

3. Placement, clock trees and routing
=====================================

The next table gives the flow's own worst setup slack at SS after each
stage, and its hold at FF.

=============================== ============ ============ ==========================
Stage                           Setup (ps)   Hold (ps)    Note
=============================== ============ ============ ==========================
Placement                       -88.1        n/a          13 failing ends
Clock trees                     0.0          0.0          2,810 hold buffers
Global route                    0.0          0.0          no overflow
Global route, repaired          0.0          0.0
Detailed route, extracted       0.0          0.0          0 violations, 0 opens
=============================== ============ ============ ==========================

The one deep miss at placement was ``u_ingest.head_select[5]`` at
-88.1 ps, whose net ran 145.9 um for a 44.7 um distance (a detour of 3.3
times). The next endpoint was at -3.9 ps. The clock-tree stage's repair
closed both, and no stage after it read a failing endpoint, so there was
no violation left to burn down by class. The placed utilization is 65.1%,
and the spare islands (936 cells in 52 islands) reach every cell within
22.8 um.

The register tree's mean arrival at SS is 270.9 ps, and the banks lead it
by 37.7 to 54.4 ps, against the 50 ps aim. The axi_clk registers sit at
270.7 ps behind 10 delay buffers.

4. Sign-off of the closed layout
================================

``signoff run signoff/csi_engine_fast.toml`` passed every check but
``record``, which had no row yet (29 passed; not applicable: frozen,
antenna, rebuilt, levels). Its main figures, beside those of release
2.0's closed layout in the release run of R18, are given in the next
table.

================================ ================ ================
Figure                           Release 2.0      Release 3.0
================================ ================ ================
core_clk period                  678.168 ps       626.001 ps
Setup slack at SS                +13.8 ps         +14.0 ps
Hold slack at FF                 +9.1 ps          +10.0 ps
Workload power at TT             87.08 mW         95.19 mW
Leakage at TT                    1.886 mW         1.964 mW
Static IR drop                   2.20%            1.92%
Placed cells                     84,661           87,602
Mutants, all and control         27/30, 18/20     27/30, 18/20
Lines and branches covered       100%, 99.8%      100%, 99.8%
================================ ================ ================

The port groups that finding F1 was about are positive at sign-off. On
the recovered database (R22) sign-off's worst setup at SS is +11.8 ps on
the AXI inputs (``s_axi_araddr[10]`` to ``u_axi.s_axi_rdata[6]``) and
+12.4 ps on the west stream's control (``est_valid`` to
``u_ingest.slot_load[0]``), against +28.6 and +21.6 ps for release 2.0 at
its slower clocks. Their hold at FF is +10.8 and +25.3 ps. The classes
closest to the period in the flow's own timing of the routed database
(``make fast-classes``) were the lanes' term adders (+3.6 ps) and the
quantizer's sums (+13.7 ps).

5. What failed or was not checked
=================================

The flow's own timing reads the port paths more favourably than sign-off
does: ``make fast-classes`` gives the AXI inputs +80.1 ps and the
stream's control +54.8 ps on the routed database, where sign-off reads
+11.8 and +12.4 ps, and the models' database session reads 27.1 and
32.2 ps (R22, section 3). The cause was not found. Reading the parasitics
before the constraints in that session moved its port figures by under
1 ps. The flow's repair of port
paths therefore works against budgets that are looser than sign-off's, and
only sign-off's figures are given for the ports.

The first build of the grade extracted with the layout tool's extractor.
After R20 the grade's scripts changed, and the build ran again from the
floorplan. Placement and routing came out the same (the routed DEF's
checksum is unchanged), and only the extraction and what follows it
changed. The sign-off run above is on that closed layout, whose final DEF
did not change either (checksums equal).
