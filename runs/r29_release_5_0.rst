.. ===========================================================================
.. r29_release_5_0.rst
.. Release 5.0, the mends, their tests and the new layout
.. ===========================================================================

======================================================================
R29: release 5.0, the buffer pointers and irq mended and laid out anew
======================================================================

Two defects were found at the ports of every release, on LANES = 16 and 8,
with legal input only. This record gives their cause, the mends, the tests
that show them, and the layout and sign-off of the mended RTL, release
5.0. The build is ``make mended-gds mended-views`` in ``build/flow/mended``
on four threads, from commit 7b2257e, and the own checks are those of
``MENDED_CHECKS`` and ``MENDED_POWER_CHECKS`` run by ``make check-list``
in the same working copy. Release 4.0's figures are from the release run
of R28.

1. Defects and mends
====================

The buffer table of ``stream_ingest`` cleared the chosen buffer's valid
flag at a set's first beat and left ``latest[c]`` (or ``newer``) where it
was. Under a lock the choice falls on the buffer that the pointer names,
so the pointer then named a buffer that was not complete. The next START
locked nothing (NO_COV, report invalid), and after a dropped set the next
set went to 1 - ``latest[c]``, the only complete buffer. At the ports
COV_BUFFERS read 0x00000002 and EIG_BUFFERS 0x00000012 in the failing
cases. The mend points the pointer at the other buffer or slot at the
first beat, which changes nothing where no lock is held.

``csr_bank`` registered ``irq`` from the registered flags and enables, so
``irq`` followed STATUS and IRQ_ENABLE one axi_clk edge later: after a
W1C of every flag taken at edge W, ``irq`` was still 1 in the cycle after
W while a read at W + 2 returned no flag. The mend forms ``irq`` from the
values that the flags and enables load at the same edge. The two mends
and the tests are eco/patch/release_5_0.patch, applied to a copy of the
release 3.0 and 4.0 sources.

2. Tests
========

The unit benches of ``tests/unit/control`` gained the tests of the next
table. Each was run on the mended and on the unmended RTL, in the
four-state simulator and in Verilator, with the same failing lines in
both.

=============================== ======================================= ============ ============
Test                            Cases                                   Unmended RTL Mended RTL
=============================== ======================================= ============ ============
``test_cov_pointer``            16: each carrier, both buffers locked,  fails        passes
                                the set resumed or dropped
``test_eig_pointer``            4: both slots locked, resumed, dropped  fails        passes
``test_start_meets_last_beat``  START at a set's last beat              not run      passes
``test_end_meets_first_beat``   report end at a set's first beat        not run      passes
``test_irq_timing``             each of six flags set and cleared,      fails        passes
                                enabling and disabling a set flag
irq against flags and enables   every axi_clk edge outside reset        fails        passes
=============================== ======================================= ============ ============

On the unmended RTL the ingest bench failed 78 checks (all 20 pointer
cases at "third set started") and the control bench 41 (30 edges with
``irq`` against the flags and enables, and every rise and fall of
``test_irq_timing``). The two meeting tests were added after that run and
describe behaviour that the mends do not change.

The ingest bench ends with 9,981 checks passed and the control bench with
1,374, and ``make mended-control-units`` passes 9 of 9 runs. The faults
``mended_units_pointer_left_on_rewritten_buffer`` and
``mended_units_irq_one_edge_late`` of csi_engine_mended undo one mend each
in the build's copy and were seen to fail the benches ("third set
started", "from the edge that sets it"). The locked top-level bench passes
on the mended RTL unchanged (``make mended-bench``, 16 of 16). It cannot
see the edge of ``irq``, because its register model waits for a flag or
enable change to settle before it compares.

The mends were read by a reviewer with directed and random benches of its
own (design review, section 8), which are not part of the project. The
two meeting cases that it found without a row in the interface
specification became the two ``test_*_meets_*`` tests.

3. Layout
=========

Synthesis, floorplan, grid, scan, placement, clock trees, routing and
recovery ran once, with release 4.0's stages, settings, die and pins. The
figures are given in the following table beside release 4.0's.

=================================== ====================== ======================
Figure                              Release 5.0            Release 4.0
=================================== ====================== ======================
Router violations                   0                      0
Hold buffers of the tree stage      3,104                  3,407
Placed cells, hand-off              89,245                 88,401
Utilization, project's measure      76.2% (placed 74.3%)   76.0%
Recovery's own timer, SS setup      -4.53 ps before,       +1.67 ps before,
                                    +0.42 ps after         +2.03 ps after
Cells moved to SLVT by the speed-up 13                     0
Vt mix, closed layout               SLVT 31.4%, RVT 46.9%  SLVT 32.6%
Vt mix, hand-off                    SLVT 13.6%, RVT 62.2%  SLVT 12.6%, RVT 62.4%
SS model, core_clk minimum period   625.583 ps             623.971 ps
SS model, axi_clk minimum period    685.4 ps               662.0 ps
Register clock-pin slew, SS         45.3 ps                45.0 ps
Bank clock-pin slew, SS             81.4 ps (limit 227)    64.9 ps
Bank lead over launching registers  39.9 to 65.2 ps (SS),  26.9 to 43.4 ps (SS),
                                    23.4 to 40.9 ps (FF)   15.4 to 31.0 ps (FF)
Spare reach                         17.9 to 19.6 um        17.5 to 21.9 um
=================================== ====================== ======================

The recovery's timer read the closed layout at -4.53 ps of SS setup, where
sign-off reads +10.5 ps, and its speed-up step moved 13 cells to SLVT to
bring its own figure to +0.42 ps. That margin is the one that the SS
model shows (625.583 ps against 626.001 ps), since the models come from
the same timer.

4. Own checks
=============

Every own check of release 5.0 passed in the working copy (17 of 17, 29
minutes): bench identity, unit benches, four-state reset check, random
start, feed points against the compact file (240 points), floorplan and
spare reach on the placed and recovered layouts, routed layout, Vt mix of
the hand-off, scan shift on the routed netlist, equivalence of the routed
netlist, bank lead with its fault, clock-pin slew with its fault, hand-off
timing in the open timer (+9.18 ps setup at SS, +7.87 ps hold at FF) with
the skew window and its fault, port correlation (682 judged paths, none
more than +0.3 ps favourable) with its fault, and idle power with its
gate fault and target (3.184 mW idle, 61.0% leakage, 78.19 nJ a report).
``make mended-function`` passed lock, design, bench, coverage (100% of
lines, 99.8% of branches) and mutants (86.7% of 30, 95% of 20 in control
logic). The five survivors are of the kinds that release 2.0's draw left
(design review, section 5): a bank request gate held open, two reset
clears of the collector and the quantizer, a reset constant of a lane, and
the reset of the coefficient store's read-data gate. None lies in the
mended statements.

The skew window of the hand-off (``make mended-handoff-timing``) is 21.6
ps with axi_clk late and 43.6 ps early (integration notes, section 14.5).

5. Sign-off
===========

Sign-off's checks were run in groups on the build of commit 7b2257e in
the working copy, each with ``--only`` and a folder of its own, while the
release run of R28 held the machine's whole sign-off runs. Every check that
ran passed, with the figures of the following table.

======================================== ====================== ======================
Checks run                               csi_engine_mended      csi_engine_mended_recovered
======================================== ====================== ======================
lock, design, bench, coverage, mutants   pass (100% lines,      not run
                                         99.8% branches, 86.7%
                                         and 95% of mutants)
faults                                   pass, 10 of 10         not applicable
size, placement, routing, slack, power,  pass: setup +10.5 ps,  pass: setup +9.2 ps,
constrained, exceptions (with            hold +7.9 ps, 95.57    hold +7.9 ps, 94.84
``--record``)                            mW                     mW, leakage 1.848 mW
ir                                       not run                pass, 2.03%
======================================== ====================== ======================

The runs with ``--record`` wrote both configurations' rows of
runs/signoff.csv (with ``die_aspect`` from a run of placement and goals).
No whole run of either configuration was made: the checks gatesim, equiv,
rtl, structure, crossings, frozen, macros, grid, drc, lvs, corners,
parasitics, clocks, electrical, sdc, rebuilt, levels and record have not
run on release 5.0 in this record. The whole runs followed in R30, which
signed release 5.0 off.

6. What failed or was not checked
=================================

Nothing failed. This record made no whole sign-off run (section 5; R30 made
them, on this build and on one from a clean clone); release 5.0's CI lane
ran from a clean clone of commit 684c5b9 (runs/runs.rst). The unit tests of
the mends ran at LANES = 16 only. The reviewer's random benches are not
kept in the project. The models read the hold at FF of 21 ``est_data`` pins
up to 4.4 ps more favourably than sign-off (``make mended-port-models``,
integration notes, section 14.3). The worst rail's IR drop, 2.03%, is 0.43
points above release 4.0's on the same grid, and R30, section 3, traces it
to the clock tree.
