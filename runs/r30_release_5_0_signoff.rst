.. ===========================================================================
.. r30_release_5_0_signoff.rst
.. Whole sign-off of release 5.0, and its build from a clean clone
.. ===========================================================================

=================================================================
R30: release 5.0, whole sign-off and the build from a clean clone
=================================================================

R29 laid out release 5.0 and ran sign-off's checks on it in groups. This
record gives the whole sign-off runs of both its configurations with the
release bars, first in the working copy on the build of R29 and then on a
build made from a clean clone, and the cause of its higher IR drop. The
commit is 61bb1ab, which differs from the code of R29 (7b2257e) by
documents, run records and runs/signoff.csv only.

1. Whole runs in the working copy
=================================

``signoff run CONFIG -D build=build/flow --release`` ran on the build of
R29 in the working copy at commit 61bb1ab, with its checkout clean, one
configuration after the other, each with a folder of its own. The
configuration files name the locked limits by the same relative path as
the release run of R28, so the lock check judged them. The last lines of
the two runs are given below.

::

    SIGNOFF PASS csi_engine_mended_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_mended: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The recovered configuration ran from 17:00 to 17:26 (1,613 s, of which
the ``rtl`` check took the last 475 s) and the closed one from 17:26 to
17:50 (1,193 s). Their figures equal those of R29's groups:

=============================== ======================= ======================
Figure                          csi_engine_mended       csi_engine_mended_recovered
=============================== ======================= ======================
Setup slack at SS               +10.491 ps              +9.183 ps
Hold slack at FF                +7.871 ps               +7.867 ps
Workload power at TT            95.571 mW               94.837 mW
Leakage at TT                   1.980 mW                1.848 mW
Static IR drop, worst rail      2.033%                  2.033%
Mutants caught (all, control)   86.7%, 95%              86.7%, 95%
Synthesized cells               76,739                  76,739
Timed endpoints                 62,093                  62,093
=============================== ======================= ======================

The checks that R29 had not run passed on both: gatesim (24 items),
equiv, rtl, structure, crossings, macros, grid, drc (76 of the die's 378
windows), lvs, corners, parasitics, clocks, electrical, sdc and record,
with frozen and rebuilt on the recovered configuration. The rtl check
rests 424 of its 45,907 compare points, all in the lanes, on 20,000 random
cycles, as release 2.0's does (434 points there).

2. Build and checks from a clean clone
======================================

A clean clone of commit 61bb1ab, with an empty build folder linked under
``/var/cache``, made the shared inputs (``make shared-inputs``: release
1.0's synthesis and floorplan, the release 3.0 and 5.0 source copies, the
compact reference), then release 5.0's lane as ``make signoff`` runs it
(``make mended-gds mended-views`` and its picture, on four threads), its
17 own checks by ``make check-list``, and the picture check of release
5.0. The twelve-configuration release run was not made; section 4 gives
why.

========================================== ==============
Step                                       Ended
========================================== ==============
start                                      17:03
shared inputs, release 5.0 build, picture  17:22
own checks (17), picture check             17:50
sign-off of csi_engine_mended_recovered    18:12
sign-off of csi_engine_mended              18:36
========================================== ==============

The closed and recovered DEFs and the recovered netlist of the clean build
equal those of R29's build byte for byte, and so do the LEF and both
Liberty models against views/release_5_0/. The picture has no pixel that
differs from doc/layout_release_5_0.png. Every own check passed, with the
figures of R29 (section 4 there).

The sign-off runs started once those of section 1 had ended, with the
same command in the clone, one after the other (22 and 24 minutes). The
run ended with "release 5.0 run: 0 failed" after 5,619 s and left the
checkout clean. Its verdicts:

::

    SIGNOFF PASS csi_engine_mended_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_mended: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure that the two runs printed equals that of section 1, to the
last digit given: setup +9.183 and +10.491 ps, hold +7.867 and +7.871 ps,
94.837 and 95.571 mW, 76,739 synthesized cells and 62,093 timed
endpoints.

3. The IR drop of release 5.0
=============================

The worst rail of release 5.0 is VDD at 2.03%, against release 4.0's
worst, VSS at 1.60% (VDD 1.47%), on the same grid and feed points. ``make
ir-hotspot`` reads sign-off's node voltages and instance powers of a run
and gives each rail's worst node and the cells within 10 um of it. On the
recovered configurations of this record (section 1, and the same figures
on section 2's run) and of the release run of R28 it gave the following.

=================================== ================ ================
Figure                              Release 5.0      Release 4.0
=================================== ================ ================
Worst VDD node                      (4.94, 79.65) um (4.46, 79.65) um
Its drop from 0.7 V                 14.23 mV         10.29 mV
Cells within 10 um, their power     2,158, 0.181 mW  2,159, 0.149 mW
Clock tree buffers among them       18, 0.121 mW     12, 0.088 mW
Other cells                         0.060 mW         0.061 mW
Worst VSS node, its drop            (1.35, 79.92) um (1.35, 79.92) um
                                    11.78 mV         11.18 mV
=================================== ================ ================

Both worst nodes lie at the west end of the same rows, where the clock
tree builder groups buffers of core_clk at the core's edge in both
layouts. Release 5.0's tree of core_clk has 29 buffers above its leaf
buffers, on levels 2 to 6, against release 4.0's 17 on levels 1 to 5
(read from the recovered DEFs), and eleven of them lie within 10 um of
the node, against three. With five leaf buffers of core_clk and two of
the gated trees there (release 4.0: seven and two), they draw 0.033 mW
more; the other cells draw the same. The rise of the drop comes from the
tree, therefore, and not from the grid or the logic. It stays within the
2.5% limit, and the tree was not changed. Why the tree builder made a
larger upper tree for release 5.0 was not traced.

4. What failed or was not checked
=================================

Nothing failed. No release run of all twelve configurations was made at a
commit that holds release 5.0: on this machine it takes about five and a
half hours (R28 took 332 minutes for ten), longer than the session had left
once the working copy's runs had passed. Releases 1.0 to 4.0 were signed
off by the release run of R28 at commit 408b9c5. The later commits change
their build only in the hand-off timing check, which now also reports the
worst paths between the clocks and derives the skew window, in the argument
of release 4.0's feed-point check and in the Makefile's lists. CI ran the
feed-point check from a clean clone of commit 684c5b9 (runs/runs.rst), and
``make skew-windows`` ran the hand-off timing check on every release's
databases of R28; no sign-off run has judged releases 1.0 to 4.0 since. The
IR drop's cause was read at the worst node of each rail; the tree builder's
choice was not traced further.
