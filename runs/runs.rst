.. ===========================================================================
.. runs.rst
.. Table of the layout runs of csi_engine
.. ===========================================================================

=====================
Runs of csi_engine
=====================

Each row is one run of the flow that decided something, in the order they
were made. Its record (the first column) gives the commands, the failing
paths or report lines, the diagnosis and the change that followed.

Setup WNS and TNS are at SS in ps, hold WNS at FF in ps, from the last
stage that the run reached: placement estimates before routing, extracted
wires after it, and sign-off's own figures in its rows. Overflow is that of
the last global route in tracks. DRC counts the detailed router's
violations, and sign-off's DRC where it ran. Area is the core utilization
by cells, taps and macros.

The table lists every run.

===== ================================ ============ ========= ========= ========= ======== ========= ======
Rec   Run                              Stage        Setup WNS Setup TNS Hold WNS  Overflow DRC       Area
===== ================================ ============ ========= ========= ========= ======== ========= ======
R01   first synthesis, 83bec80         synthesis    (-233)    n/a       n/a       n/a      n/a       n/a
R02   83bec80, quantizer of that hour  placement    -34.8     -9,100    n/a       n/a      n/a       66.9%
R02   quantizer b29e63d                placement    0.0       0.0       n/a       n/a      n/a       n/a
R02   0a86595                          placement    0.0       0.0       n/a       n/a      n/a       65.9%
R03   bank gates moved up the tree     clock tree   -53.3     -10,876   0.0       n/a      n/a       67.2%
R03   bank branch, ICGx1 gates         clock tree   -59.0     -22,835   0.0       n/a      n/a       67.2%
R03   bank branch, ICGx4 gates         clock tree   -53.1     -15,480   0.0       n/a      n/a       67.2%
R04   banks edge to edge               routing      -61.2     -15,983   0.0       0        38        67.2%
R04   1 um seam, M5/M6 inside core     final        -32.3     -1,740    0.0       0        0         67.2%
R05   0a86595                          final        0.0       0.0       0.0       0        0         66.9%
R06   0a86595, whole sign-off          sign-off     +5.2      0.0       -57.5     0        0         66.9%
R06   0a86595, shift resets held       sign-off     +5.2      0.0       +7.8      0        0         66.9%
R09   795acc0, make signoff            sign-off     +5.2      0.0       +7.8      0        0         66.9%
R11   795acc0, recovery, 2 ps guard    sign-off     -3.7      -3.8      n/a       0        0         66.9%
R11   795acc0, recovery, 10 ps guard   sign-off     +2.7      0.0       +7.8      0        0         66.9%
R12   1f17ea9, placer repairs back     sign-off     +13.3     0.0       +8.9      0        0         n/a
R11   1f17ea9, recovery with mending   sign-off     +2.1      0.0       +8.9      0        0         n/a
R13   9433ddd, release, closed         sign-off     +13.3     0.0       +8.9      0        0         66.7%
R13   9433ddd, release, recovered      sign-off     +2.1      0.0       +8.9      0        0         66.7%
R14   df2e047, ECO before closure      ECO route    -161.3    n/a       +5.75     n/a      0         67.1%
R14   df2e047, release, ECO database   sign-off     +2.0      0.0       +8.9      0        0         67.1%
R15   997565f, metal alone (scratch)   metal route  -4.48     n/a       +64.3     n/a      0         67.1%
R15   997565f, 9 spare swaps           sign-off     +2.0      0.0       +8.9      0        0         67.1%
R15   3820e04, trial routed            metal route  +23.5     n/a       +48.8     n/a      0         67.1%
R15   3820e04, release, metal only     sign-off     +2.0      0.0       +8.9      0        0         67.1%
R17   acb38a6, gated, global route     global route -7.7      -17.3     -2.4      1        n/a       64.7%
R17   acb38a6, gated, closed           sign-off     +13.8     0.0       +9.1      0        0         66.2%
R17   acb38a6, gated, recovered        sign-off     +9.7      0.0       +9.1      0        0         66.2%
R17   ab55bc5, release, 2.0 closed     sign-off     +13.8     0.0       +9.1      0        0         66.2%
R17   ab55bc5, release, 2.0 recovered  sign-off     +9.7      0.0       +9.1      0        0         66.2%
R18   a6a873a, recovery with speed-up  sign-off     +9.7      0.0       +8.9      0        0         66.2%
R18   3fd6eea, release, 2.0 closed     sign-off     +13.8     0.0       +9.1      0        0         66.2%
R18   3fd6eea, release, 2.0 recovered  sign-off     +9.7      0.0       +8.9      0        0         66.2%
R19   2.0 netlist at 626 ps, placed    placement    -11.7     -66.5     n/a       n/a      n/a       65.1%
R19   2.0 netlist at 626 ps, trees     global route -21.1     n/a       -8.1      0        n/a       n/a
R19   2.0 netlist at 626 ps, routed    routing      0.0       0.0       0.0       0        0         n/a
R21   372edee, 3.0 synthesized at 626  placement    -88.1     -364.0    n/a       n/a      n/a       65.1%
R21   372edee, 3.0                     routing      0.0       0.0       0.0       0        0         n/a
R21   372edee, 3.0 closed              sign-off     +14.0     0.0       +10.0     0        0         66.8%
R22   564dca4, 3.0 recovered           sign-off     +9.4      0.0       +9.8      0        0         66.8%
R23   e404f67, release, 3.0 closed     sign-off     +14.0     0.0       +10.0     0        0         66.8%
R23   e404f67, release, 3.0 recovered  sign-off     +9.4      0.0       +9.8      0        0         66.8%
R25   3.0 netlist on 266.76 um, trees  global route -5.5      n/a       -4.8      0        n/a       74.0%
R26   trial, target density 0.76       clock tree   -43.2     -14,145   0.0       n/a      n/a       74.0%
R26   trial, target density 0.70       global route -5.5      n/a       -0.2      0        n/a       74.0%
R26   designed floorplan, trees        global route -11.8     n/a       +1.7      0        n/a       73.9%
R26   designed floorplan               routing      +1.5      0.0       +2.3      0        0         n/a
R27   d192d85, 4.0, trees              global route -27.9     n/a       +1.9      0        n/a       73.9%
R27   d192d85, 4.0                     routing      +1.7      0.0       +3.2      0        0         n/a
R27   d192d85, 4.0 closed              sign-off     +12.1     0.0       +8.1      0        0         76.0%
R27   d192d85, 4.0 recovered           sign-off     +8.3      0.0       +8.1      0        0         76.0%
R28   408b9c5, release, 4.0 closed     sign-off     +12.1     0.0       +8.1      0        0         76.0%
R28   408b9c5, release, 4.0 recovered  sign-off     +8.3      0.0       +8.1      0        0         76.0%
R29   7b2257e, 5.0                     routing      0.0       0.0       0.0       0        0         n/a
R29   7b2257e, 5.0 closed              sign-off     +10.5     0.0       +7.9      0        0         76.2%
R29   7b2257e, 5.0 recovered           sign-off     +9.2      0.0       +7.9      0        0         76.2%
R30   61bb1ab, 5.0 closed              sign-off     +10.5     0.0       +7.9      0        0         76.2%
R30   61bb1ab, 5.0 recovered           sign-off     +9.2      0.0       +7.9      0        0         76.2%
R30   61bb1ab, clean clone, 5.0 closed sign-off     +10.5     0.0       +7.9      0        0         76.2%
R30   61bb1ab, clean clone, 5.0 rec.   sign-off     +9.2      0.0       +7.9      0        0         76.2%
===== ================================ ============ ========= ========= ========= ======== ========= ======

The synthesis row gives the estimate by which synthesis found core_clk out
of reach. R06's first row has its hold figure from the removal check of
mode shift, and its second row is the signed-off one. The rows of R11 and
R12 come from sign-off runs of some checks alone (slack, electrical,
frozen, power), and R13 gives the whole runs of the release. R10 changed
the testbench alone and has no row. R14's first row gives the ECO stage's
own timing of the routed ECO database before its closure (hold at FF in
that timing, which reads the recovered database's +8.9 ps of sign-off as
+5.75 ps), and its second the sign-off of release 1.1; its release run also
gave the rows of R13 again, with the same figures. R15's first row is the
metal stage's own timing of the first map routed without its flavour swaps,
with setup and hold as the worst paths through a used spare (VERSION bit 0
for setup); its second row is the sign-off of that first map, with the
swaps, in the working copy. The third row is the routed step of the trial
of the final map, in the same terms, and the fourth the sign-off of release
1.2 in the release run. R16 measured the idle power of the release 1.2
database and has no row. R17's first row is the global route estimate of
release 2.0 before its repair, its second the sign-off of the closed layout
(slack, electrical and clocks alone) and its third the whole sign-off of
the recovered layout in the working copy; the last two are the sign-off of
both release 2.0 layouts in the release run, which also gave the rows of
R13 and R15 again with the same figures. R18's first row is the whole
sign-off of the recovered layout with the recovery's speed-up step in the
working copy, and the other two the sign-off of both release 2.0 layouts in
the second release run. R19's rows are release 2.0's netlist under the
1.59744 GHz grade's constraints, in the flow's own timing: its placement,
its clock trees routed globally (hold before the route stage's repair) and
its detailed route. R21's rows are release 3.0, synthesized at the grade's
period, in the flow's timing and in sign-off's on its closed layout, and
R22's row the sign-off of its recovered layout in the working copy. R20
compared timers on existing databases and has no row. R23's rows are the
sign-off of both release 3.0 layouts in its release run, in which the six
earlier configurations passed their record check against runs/signoff.csv.
R24 set timers beside sign-off on release 3.0's databases and has no row.
R25's row is release 3.0's netlist on the compact outline with release
3.0's floorplan, routed globally after its trees. R26's first two rows are
trials of the target density on an earlier compact floorplan, the first
after the tree stage's repair, and its last two the designed floorplan
before the port budgets were read as sign-off reads them. R27's rows are
release 4.0 in the flow's timing and in sign-off's, in the working copy.
R28's rows are the sign-off of both release 4.0 layouts in its release run,
in which the eight earlier configurations passed their record check against
runs/signoff.csv. R29's rows are release 5.0 in the flow's timing and in
sign-off's slack check run alone on both layouts in the working copy. R30's
rows are the whole sign-off of both release 5.0 layouts, first on R29's
build in the working copy and then on a build from a clean clone. Where
global routing left gcell edges over their adjusted capacity with free
tracks, the overflow is given as 0.

``make test`` from a clean clone of commit dc074d2, run as CI runs it
(``.ci/run`` with an empty HOME), passed the same five lanes and steps in
32 min 31 s on the same threads, with nothing else running.

``make test`` from a clean clone of commit 684c5b9, run as CI runs it
(``.ci/run`` with an empty HOME), passed all five lanes, the fourteen
steps of releases 1.0 to 1.2, the ten of release 2.0, the six of release
3.0, the ten of release 4.0 and the nine of release 5.0 (bench identity,
unit benches with the tests of the mends, lock, design and bench, feed
points, routing, the placed floorplan check, routed layout check, proof
and early sign-off), side by side in 46 min 2 s on 8, 8, 6, 4 and 4
threads, beside the sign-off runs of the release run of R28.

``make test`` from a clean clone of commit 6e46855, run as CI runs it
(``.ci/run`` with an empty HOME), passed all four lanes, the fourteen
steps of releases 1.0 to 1.2, the ten of release 2.0, the six of release
3.0 and the ten of release 4.0 (lock, design and bench, the pin table and
feed-point checks with their faults, routing, the floorplan check of the
placed DEF, routed layout check, proof and early sign-off), side by side
in 18 min 1 s on 8, 8, 6 and 4 threads.

``make test`` from a clean clone of commit 5858fd6, run as CI runs it
(``.ci/run`` with an empty HOME), passed all three lanes, the fourteen
steps of releases 1.0 to 1.2, the ten of release 2.0 and the six of
release 3.0 (bench identity, lock, design and bench, routing, routed
layout check, proof and early sign-off), side by side in 22 min 17 s on
8, 8 and 6 threads, its last two minutes beside the start of the release
run of R23.

``make test`` from a clean clone of commit 22a333d, run as CI runs it
(``.ci/run`` with an empty HOME), passed both lanes, the fourteen steps of
releases 1.0 to 1.2 and the ten of release 2.0 (the bank lead check
added), side by side in 15 min 26 s on 8 threads each, after the release
run of R18.

``make test`` from a clean clone of commit acb38a6, run as CI runs it
(``.ci/run`` with an empty HOME), passed both lanes, the fourteen steps of
releases 1.0 to 1.2 and the nine of release 2.0, side by side in
22 min 38 s on 8 threads each.

``make test`` from a clean clone of commit 95ede4d, run as CI runs it
(``.ci/run`` with an empty HOME), passed all fourteen steps, with the
model tests, unit benches and bench checks of release 1.2 added, in
16 min 48 s on 8 threads, beside the release run of R15. A rehearsal on
commit 997565f, with the first map, passed the same steps in 13 min 41 s.

``make test`` from a clean clone of commit a1eab2f, run as CI runs it
(``.ci/run`` with an empty HOME), passed all twelve steps, from the model
tests through routing, the routed layout check, the scan shift check, the
equivalence proof, the early sign-off run, and the patched sources' model
tests, unit benches and bench checks of release 1.1, in 14 min 16 s on 8
threads. An earlier rehearsal on a clean clone of df2e047, without the
step ``eco-units``, passed its eleven steps in 9 min 9 s on 7 threads,
beside the release run of R14.
