.. ===========================================================================
.. r23_release_3_0.rst
.. Release run of releases 1.0 to 3.0
.. ===========================================================================

=====================================================================
R23: release 3.0, the release run of both speed grades
=====================================================================

Release 3.0 is commit e404f67. ``make signoff SIGNOFF_ARGS=--release``
ran from a clean clone of that commit placed beside the locked limits, so
that every configuration's lock check judged them, with an empty build
folder linked under ``/var/cache``, 14:10 to 17:32 (202 minutes).
Releases 1.0 to 2.0 were built in one lane on eight threads and release 3.0
in a second lane on six threads, with its own checks and idle power after
its build. The project's own checks of releases 1.0 to 2.0 and the eight
sign-off runs then followed one after another.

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
    signoff: 0 failed

2. Own checks
=============

Every own check passed: 68 of releases 1.0 to 2.0 and the idle power of
releases 1.2 and 2.0 with their faults, and in the release 3.0 lane its
bench identity, floorplan and spare reach, routed layout, Vt mix, scan
shift, equivalence, four-state reset, random start, bank lead with its
fault, clock-pin slew with its fault, idle power with its gate fault, and
idle target. The release 1.1 fingerprint matched all 455,759 cells, so
the earlier builds came out as before. The timeline was as follows.

========================================== ==============
Step                                       Ended
========================================== ==============
release 3.0 build, views and picture       14:21
release 3.0 own checks and idle power      14:33
builds of releases 1.0 to 2.0              14:37
own checks of releases 1.0 to 2.0, power   15:06
eight sign-off runs, about 18 min each     17:32
========================================== ==============

The figures of release 3.0 equal those of the working copy in R21 and
R22: its closed and recovered DEFs have the same checksums, setup +14.0
and +9.4 ps at SS, hold +10.0 and +9.8 ps at FF, workload power 95.19 and
94.47 mW, SLVT 12.7% and RVT 62.2% after recovery, idle 3.166 mW with
60.9% leakage, and 77.51 nJ a report. Release 2.0 gave its figures of R18
again (idle 3.206 mW, 58.3%, 77.01 nJ), and release 1.2 its 16.718 mW.

3. Rebuilt files
================

Every view that sign-off rebuilds equalled the committed one, in all five
releases. The committed LEF and Liberty files of releases 2.0 and 3.0 and
release 1.0's SS model are byte for byte those of the run. The four
README pictures drawn by the run have no pixel that differs from the
committed ones, and differ only in their PNG time stamps.

4. What failed or was not checked
=================================

Nothing failed. The hand-off timing in the open timer (R22, section 7)
was added after the release commit and is not part of the run. The items
open in the README stay as they are: the flow's favourable reading of
the port paths, the models' reading of the inputs, the bank clock pins'
slew at SS, and the estimates that rest on the banks' typical views.
