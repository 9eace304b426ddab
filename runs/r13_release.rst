.. ===========================================================================
.. r13_release.rst
.. Release 1.0: make signoff with the release bars from a clean checkout
.. ===========================================================================

==================================================
R13: release 1.0, whole sign-off of both layouts
==================================================

The release runs were made from a clean clone of the repository with an
empty build folder (``/var/cache/piestewa/rel``), by ``make signoff
SIGNOFF_ARGS=--release``. The make target rebuilds the layout from
synthesis to GDS, runs the leakage recovery on the routed database (R11),
builds the hand-off views, runs the project's own checks on both layouts
and then the whole sign-off of the closed layout (signoff/csi_engine.toml)
and of the recovered layout (signoff/csi_engine_recovered.toml).

The layout and the recovery repeat exactly: the clone's final.def and
recovered.def were byte for byte those of the build folder ``build/closed``
of R11 and R12. The recovery stage runs at 4 threads, and make passes that
count on to the flow stages that it rebuilds, so ``make signoff`` lays the
block out at 4 threads where ``make gds`` uses 8. Both counts gave the same
final.def (R12).

1. Runs
=======

Three runs were needed, each a whole ``make signoff`` in the same clone.

* Commit c720fc9 with ``SIGNOFF_ARGS="--release --record"``. Sign-off
  refused both configurations, because a release compares the figures
  with the record and cannot write it::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The record was then written by runs with ``--record`` and the checks
  that give the recorded figures (lock, design, bench, size, placement,
  routing, slack, power, constrained, exceptions), for each configuration
  in the same clone (commit c4a6624).

* Commit c4a6624 with ``--release``. Every own check passed, and 30 checks
  of the recovered configuration passed with the record failing on one
  figure:

  ::

      FAIL  record       15 of 16 items passed, 0 s
              fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
      ERROR drc          0 of 1 items passed, 180 s
              error run: files.gds: there is no file build/flow/final.gds

  The formula of the outline goal, die_aspect, is a figure of the goals
  check, which the record runs had left out. The DRC and LVS of the closed
  layout had no GDS, because ``make signoff`` built only the recovered
  layout's GDS through the views. The record was written again with the
  goals check (lock, design, bench, placement, power, goals), and ``make
  signoff`` now builds the closed GDS as well (commit 9433ddd).

* Commit 9433ddd with ``--release``, the release run, in 40 min 39 s.
  Every own check passed, and both configurations passed with the
  release bars:

  ::

      SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      SIGNOFF PASS csi_engine_recovered: 31 passed; not applicable: antenna, levels, faults
      signoff: 0 failed

  Its figures equal those of the run of c4a6624, where both ran, apart from
  the simulator's run time.

2. Own checks
=============

The project's own checks of the release run printed the following lines.

::

    floorplan check: pass (utilization 65.7%, outline 284.04 x 142.02 um, 13 macros, 8 chains)
    route check: pass
    vt mix: 88434 cells, SLVT 22.1%, RVT 53.9%: pass          (closed layout)
    vt mix: 88434 cells, SLVT 9.1%, RVT 68.9%: pass           (recovered layout)
    scan: every chain delivered its pattern                   (recovered netlist)
    equivalence: proved, exit 0                               (recovered netlist)
    PASS xcheck
    PASS seed 1 ... PASS seed 6                               (random start)

3. Sign-off figures
===================

The main figures of both configurations are given in the following table,
from the release run. Timing is at SS for setup and FF for hold, with
extracted parasitics and 5% OCV. Power is on the workload at TT.

============================ ====================== ==========================
Figure                       Closed layout          Recovered layout
============================ ====================== ==========================
Setup slack, func, SS        +13.3 ps               +2.1 ps
Hold slack, func, FF         +8.9 ps                +8.9 ps
Setup slack, shift, SS       +3,503.8 ps            +3,416.4 ps
Placed standard cells        88,434                 88,434
SLVT, LVT, RVT by count      22.1/24.0/53.9%        9.1/22.0/68.9%
Leakage (TT)                 1.886 mW               1.791 mW
Power on the workload (TT)   96.45 mW               95.84 mW
Banks, clock trees           53.13, 7.86 mW         53.13, 7.86 mW
IR drop VDD, VSS             1.54%, 2.17%           1.53%, 2.15%
Clock-pin slew at TT         34.9 ps                34.8 ps
Utilization (cells, macros)  66.7%                  66.7%
DRC beyond stock markers     0 on 87 of 435 windows 0 on 87 of 435 windows
LVS                          pass                   pass
Mutants caught, all, control 28/30, 18/20           28/30, 18/20
Lines, branches covered      100%, 99.8%            100%, 99.8%
Faults caught                6 of 6                 none listed
Frozen (cells resized)       none listed            20,047, nothing else
Rebuilt views                none listed            LEF and both Liberty equal
============================ ====================== ==========================

Of the leakage at TT, the banks take 1.676 mW in both layouts, so the
standard cells' part fell from 0.210 mW to 0.115 mW (-45%). DRC ran the
kit's deck on 87 of the die's 435 windows, which is what the deck does at
this size, and found 0 markers beyond the 62,569 in the 16 rules that stock
blocks break too. The banks have typical timing and power views only, so
paths through them, their power and the IR drop are estimates, and ASAP7
has no LVS deck: sign-off traced the GDS's metal and vias to the cells'
pins and extracted no device.

4. Not run or not checked
=========================

* No capture mode is timed, and no test patterns exist.
* Two mutants of all modules (8 and 20) and two of control logic (106 and
  108) survive, with the reasons of R10. No formal proof was made.
* The faults check has no entry for the recovered configuration. Its own
  checks are the same scripts, whose faults the closed configuration
  judges.
