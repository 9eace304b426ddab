.. ===========================================================================
.. r28_release_4_0.rst
.. Release run of releases 1.0 to 4.0
.. ===========================================================================

========================================================
R28: release 4.0, the release run of the compact outline
========================================================

Release 4.0 is commit 408b9c5. ``make signoff SIGNOFF_ARGS=--release`` ran
from a clean clone of that commit placed beside the locked limits, so that
every configuration's lock check judged them, with an empty build folder
linked under ``/var/cache``, from 10:33 to 16:05 (332 minutes). Releases
1.0 to 2.0 were built in one lane on eight threads, release 3.0 in a second
on six and release 4.0 in a third on four, each with its own checks and
idle power after its build. The project's own checks of releases 1.0 to 2.0
and the ten sign-off runs then followed one after another. The commit
differs from the code of R27 by the unread-input waiver of the setup file,
which now names ``s_axi_wdata[20]`` to ``[29]`` one by one, so that it no
longer covers ``s_axi_wdata[2]``, which CONFIG reads.

1. Verdicts
===========

The last lines of the run are given below.

::

    SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_metal: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_gated: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_gated_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_fast_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_compact_recovered: 31 passed; not applicable: antenna, levels, faults
    signoff: 0 failed

2. Own checks
=============

Every own check passed: the 44 of releases 1.0 to 2.0 with the idle power
of releases 1.2 and 2.0, the idle target and their faults, and the picture
check with its fault; in the release 3.0 lane its 13 checks (bench
identity, floorplan and spare reach, routed layout, Vt mix, scan shift,
equivalence, four-state reset, random start, bank lead and clock-pin slew
with their faults, idle power with its gate fault, idle target); and in
the release 4.0 lane its 16 (pin table and feed points with their faults,
floorplan and spare reach, routed layout, Vt mix, scan shift, equivalence,
bank lead and clock-pin slew with their faults, hand-off timing in the
open timer, port correlation with its fault, idle power with its gate
fault, idle target). The release 1.1 fingerprint matched all 455,759
cells. The timeline was as follows.

========================================== ==============
Step                                       Ended
========================================== ==============
release 3.0 build, views, picture, checks  11:01
builds of releases 1.0 to 2.0              11:08
release 4.0 build, views, picture, checks  11:13
own checks of releases 1.0 to 2.0, power   11:43
ten sign-off runs, 23 to 40 min each       16:05
========================================== ==============

The runs took longer than R23's 18 minutes each, because the machine also
ran the CI rehearsal of release 5.0 and its own checks and sign-off checks
beside them (R29). The figures of release 4.0 equal those of the working
copy in R27: setup +12.1 and +8.3 ps at SS on the closed and recovered
layouts, hold +8.1 ps at FF, workload power 95.62 and 94.80 mW, SLVT
12.6% and RVT 62.4% after recovery, idle 3.190 mW with 60.5% leakage,
78.21 nJ a report, 675 judged port paths within +0.1 ps of sign-off.
Release 3.0's closed and recovered DEFs kept their checksums (281661be
and 61c49528), release 2.0 gave 3.206 mW idle with 58.3% leakage and
release 1.2 16.718 mW, as in R23.

3. Rebuilt files
================

Every view that sign-off rebuilds equalled the committed one, in all six
releases. The five README pictures drawn by the run into
``build/flow/pictures`` have no pixel that differs from the committed
ones, and the checkout was left unchanged.

4. Skew windows
===============

The databases of the run were then timed in the open timer by ``make
skew-windows`` from the working copy (commit 7c7171b and later), which
gave the skew window of every release in the integration notes, sections
2.1 and 9.6 to 13.6. The windows are given in the following table.

======= ==================== ==================== ======================================
Release axi_clk late, up to  axi_clk early, up to Set by
======= ==================== ==================== ======================================
1.0     19.7 ps              39.9 ps              hold both ways
1.1     20.7 ps              39.6 ps              hold both ways
1.2     20.7 ps              39.6 ps              hold both ways
2.0     9.6 ps               41.4 ps              hold both ways
3.0     18.7 ps              43.1 ps              hold both ways
4.0     20.1 ps              18.2 ps              hold late, setup early
======= ==================== ==================== ======================================

5. What failed or was not checked
=================================

Nothing failed. The skew windows of section 4 were timed after the run
from the working copy, on its databases, and are not part of it. The
items open in the README stay as they are.
