.. ===========================================================================
.. r18_release_2_0_handoff.rst
.. Release 2.0 hand-off timing and its second release run
.. ===========================================================================

=====================================================================
R18: release 2.0, hand-off timing and the second release run
=====================================================================

The release run of R17 (commit ab55bc5) passed, but its hand-off did not
time clean outside sign-off. The recovered database of release 2.0, timed
by the layout tool with the parasitics that are handed off, read -3.64 ps
of setup at SS on ``u_lane[9].term[23]``, where sign-off, which extracts
its own parasitics, reads +20.1 ps on that endpoint and +9.7 ps at worst.
Before the recovery the same timer read four endpoints below zero:
``u_lane[9].term[23]`` (-3.65 ps), ``u_lane[4].term[23]`` (-2.34 ps),
``u_lane[4].term[15]`` (-2.27 ps) and ``u_lane[12].term[23]`` (-0.15 ps).
R17, section 5, wrongly placed all four in ``u_lane[9]``. The Liberty model at SS, written
from the same session, therefore gave core_clk a minimum period of
681.8 ps, 3.6 ps over the 678.168 ps period, which a chip's timing would
report as a violation at the block's clock pin. This record gives the
change to the leakage recovery that removes it, two reports that the
specification and the integration notes asked for and that were missing
(the bank lead per bank and the models against sign-off's port timing),
and the release run of commit 3fd6eea.

1. Speed-up step of the recovery
================================

The recovery now ends with a step that moves to SLVT the candidate cells
(SLVT and LVT cells outside the clock trees) of every path that its own
timer reads below zero at a setup scene. A move is taken back if a hold
path through the cell or its drivers ends under the 9 ps hold guard and
lower than before, and the stage fails if a setup scene stays below zero.
Release 1.0's recovery has no such path (its timer reads +3.60 ps at
func_ss after the rounds), and its recovered database and netlist came
out byte for byte those of R13 (``make recover`` rerun, checksums equal).

On release 2.0 one pass moved 17 cells from LVT to SLVT, 11 in
``u_lane[4]`` and 6 in ``u_lane[9]``, on the carry paths from
``partial_carry[0]`` to the ``term`` registers (full adders, majority and
XOR cells and the launching flop). ``u_lane[12].term[23]`` ended at
+0.003 ps with no move of its own cells; why it rose from -0.15 ps during
the rounds was not traced. The figures below are from the recovery's log
and from sign-off of the recovered database in the working copy
(``signoff run ... --record``).

=============================== ================ ================
Figure                          R17 (ab55bc5)    speed-up step
=============================== ================ ================
Recovery timer, func_ss setup   -3.64 ps         0.00 ps (+0.003)
Recovery timer, func_ff hold    +7.02 ps         +7.02 ps
Recovery timer, shift_ff hold   +9.54 ps         +9.15 ps
Sign-off setup at SS            +9.7 ps          +9.7 ps
Sign-off hold at FF             +9.1 ps          +8.9 ps
Sign-off leakage at TT          1.7990 mW        1.7992 mW
Sign-off workload power at TT   86.542 mW        86.544 mW
SS model, core_clk min period   681.8 ps         678.165 ps
=============================== ================ ================

Sign-off's worst hold path at FF is now the scan path from the moved
flop ``u_lane[9].partial_carry[0]`` to ``u_lane[9].term[2]/SI``
(+8.877 ps, before +9.063 ps on ``u_csr.flags[3]``). The worst setup
endpoint in the layout tool's timing is ``u_lane[12].term[23]`` at
+0.003 ps, which the recovery did not touch, so the model's minimum period
sits 0.003 ps under the period. Sign-off reads +9.7 ps there.

2. Bank lead per bank
=====================

``make gated-bank-lead`` times the recovered database at SS and at FF, one
corner a session, with its parasitics. For each bank it sets the clock
arrival at the macro beside the earliest arrival of the registers that
launch its inputs (74 for a covariance bank, 138 for an eigenvector bank,
264 for the coefficient store), and fails if a bank is clocked after any
of them. It failed, as it must, on a database in which the coefficient
store's gate was hung on a leaf of the register tree (``make
bank-lead-fault``: 58.2 ps of lag). The leads of release 2.0 are given in
the following table, in ps.

=============== ============== ============== ============== ==============
Bank            Lead at SS     Against mean   Lead at FF     Hold lead, FF
=============== ============== ============== ============== ==============
u_cov[0]        41.5           48.8           28.2           7.2
u_cov[1]        54.9           48.6           36.0           14.3
u_cov[2]        47.4           51.9           28.5           8.0
u_cov[3]        52.9           54.1           33.5           12.5
u_cov[4]        50.2           54.2           30.2           10.4
u_cov[5]        50.8           54.7           28.1           8.2
u_cov[6]        47.3           56.5           28.3           8.4
u_cov[7]        64.3           53.4           35.6           14.6
u_eig[0]        51.1           54.8           32.9           12.6
u_eig[1]        55.1           57.8           36.3           15.6
u_eig[2]        52.4           56.3           35.5           15.2
u_eig[3]        52.8           55.4           33.2           12.7
u_coef          51.6           56.3           32.6           11.5
=============== ============== ============== ============== ==============

The lead is the earliest launching register's late arrival less the
macro's late arrival. The hold lead takes the registers' early arrivals,
with the 5% derates, against the macro's late one. The flow sets one lead
for the branch against the mean register (48.6 to 57.8 ps at SS against
the 50 ps target), so against each bank's own registers the lead spreads
from 41.5 ps (``u_cov[0]``) to 64.3 ps (``u_cov[7]``). At FF every bank
leads its registers by 28.1 ps or more, within the 24 to 29 ps that
section 8.4 of the specification needs for hold, and sign-off's hold at
the macro inputs passes. Release 1.0's recovered database, timed the same
way, gives 39.4 to 47.6 ps at SS and 22.8 to 32.1 ps at FF.

3. Models against sign-off
==========================

``make gated-views-ports`` times each Liberty model of release 2.0 in a
wrapper under the port budgets, as ``make views-ports`` does for release
1.0 (integration notes, section 8.2), and sets it beside sign-off's port
timing from the output folder of the recovered configuration. The summary
by group of ports is in the integration notes, section 11.3. The models
agree with sign-off at the outputs within 6.6 ps, and give up to 25.7 ps
more setup slack (``scan_in`` at SS) and up to 16.3 ps more hold slack at
the inputs, for the same reason as in release 1.0: sign-off counts an
input budget from a register's clock arrival with its derates, the model
from the clock pin. The database under the moved budgets agrees with the
models at the inputs within 6.1 ps.

4. Release run
==============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
3fd6eea placed beside the locked limits, with an empty build folder and 8
threads (4 for the recoveries, as pinned), from 06:37 to 08:55 (138
minutes). It rebuilt releases 1.0 to 1.2 and release 2.0, ran every own
check of the six databases, the bank lead check and its fault among them,
measured the idle power of releases 1.2 and 2.0 and ended as follows.

::

    SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_metal: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_gated: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_gated_recovered: 31 passed; not applicable: antenna, levels, faults
    signoff: 0 failed

Releases 1.0 to 1.2 gave the figures of R13 and R15 again, their views
equal the committed ones, and the fingerprint of release 1.1 matched, so
the speed-up step changed nothing there. The closed layout of release 2.0
equals that of R17 (setup +13.8 ps, hold +9.1 ps). The recovered layout
gave the figures of section 1 (setup +9.7 ps, hold +8.9 ps, 86.54 mW of
workload power, 1.799 mW of leakage, 2.19% of IR drop, 9.9% SLVT and
66.9% RVT of 84,661 cells), the record check matched the rows written in
the working copy, and the rebuilt views equal the committed ones. The
faults check of csi_engine_gated caught its seven planted faults, the
mutants check drew 27 of 30 caught over all modules and 18 of 20 in
control logic with the survivors of R17, and coverage was 100% of lines
and 99.8% of branches. The pictures drawn by the run equal the committed
ones pixel for pixel.

The idle power of release 2.0 is 3.206 mW at TT with 1.868 mW of leakage
(58.3%), against 16.718 mW and 11.1% for release 1.2 (``make
idle-target``). One report takes 77.007 nJ and the ingest condition
10.453 mW. With the 17 moved cells the idle figure moved from R17's
3.205 mW to 3.206 mW and the report from 77.00 nJ to 77.01 nJ. ``make gated-views-ports`` on this run's folder
gave the table of the integration notes, section 11.3, unchanged from the
working copy.

``make test`` from a clean clone of commit 22a333d, run as CI runs it
(``.ci/run`` with an empty HOME), passed the fourteen steps of releases
1.0 to 1.2 and the ten of release 2.0, the bank lead check among them, in
15 min 26 s.

5. What failed or went unchecked
================================

The first landing of release 2.0 (commit 73f7dd9) failed in CI after
64 s, and its output was not kept. When the next session began, the
machine's disk had 292 MB free, filled by the build folders of earlier
runs. They were removed (80 GB free), which is the likely cause; the CI
failure was not reproduced.

The speed-up step lifts the paths that its own timer reads below zero and
no further, so the SS model of release 2.0 keeps only 0.003 ps of margin
on core_clk's minimum period. The step moves every candidate of a failing
path at once and was not ranked by leakage; 17 cells cost 0.2 uW. The
parasitics handed off (``make views``) are the layout tool's extraction,
which reads up to 24 ps less setup slack than sign-off on lane paths.
