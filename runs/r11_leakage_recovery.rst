.. ===========================================================================
.. r11_leakage_recovery.rst
.. Leakage recovery ECO on the final database of R09
.. ===========================================================================

=================================================
R11: leakage recovery on the final database
=================================================

The final database of R09 (``build/final``, commit 795acc0) met the Vt mix
with 20.0% SLVT, 25.8% LVT and 54.2% RVT, but SLVT had risen from 9.2%
after synthesis through the repairs of the tree and routing stages, and
SLVT cells carried 86% of the standard cells' leakage at TT. The engine
idles between CSI occasions, so leakage is most of its energy, and the
recovery was run as far as slack allowed rather than to the limits.

The recovery is the ECO stage ``make recover`` (eco/recover.tcl). It reads
the final database and the flow's extracted parasitics, times both modes
(constraints/func.sdc and constraints/shift.sdc, scan_en and test_mode held
as the files say) at SS and FF with the constraints' OCV and uncertainties,
and swaps masters by odb ``swapMaster`` between flavours of one footprint
(``_SL`` to ``_L`` or ``_R``, ``_L`` to ``_R``). No cell moves and no wire
changes. Swaps are ranked by leakage saved at TT per ps of slack spent,
both from the Liberty (mean state leakage, and the middle entries of the
delay tables at SS), and taken in batches of 4,000. After each batch a
full timing update judges every swapped cell. A swap is taken back if a
path through the cell ends under the setup guard at either corner and mode,
if its hold slack drops under the hold guard and below its value before the
batch, or if a path through a driver of the cell does either (the swap
changes the driver's load). Rounds repeat until no swap stands or five
rounds have run, and the fifth kept 1 swap of 6. The stage
writes recovered.odb, .def, .v and a fresh extraction in recovered.spef.
``make recovered-gds`` streams recovered.gds as the flow streams final.gds.

1. Guard
========

The guard comes from a comparison of the stage's timing with sign-off's on
the unmodified database. ``signoff run signoff/csi_engine.toml -D
build=build/final --only slack --out build/signoff/eco-base-slack`` passed
in 291 s with setup +5.24 ps at SS and hold +7.84 ps at FF (func mode;
shift +3,503 ps and +7.84 ps). ``make eco-correlation`` compares the
endpoint slacks that the stage writes before any swap with sign-off's
tables, over the 2,000 endpoints nearest the limit in each check. The
differences below are the stage's slack minus sign-off's in ps, so a
positive one is where the stage is optimistic.

::

    check            ends    mean   least    most  stage worst sign-off worst  most optimistic endpoint
    func setup       2000   -6.47  -28.66   -0.95         0.84           5.24  u_quant.amplitude[0][4][1]$_DFFE_PP_/D
    func hold        2000    0.57  -16.25    4.05         3.48           7.84  u_cov[3].u_bank/wd_in[15]
    shift setup      2000   -5.69  -37.16   13.56      3493.13        3503.29  u_pack.field[7][12]$_DFFE_PP_/SI
    shift hold       2000    0.58   -2.97    4.05         8.22           7.84  u_cov[3].u_bank/wd_in[15]

The stage read every functional setup endpoint at least 0.95 ps more
pessimistic than sign-off. For hold it was up to 4.05 ps optimistic over
those endpoints, and up to 8.08 ps over all 22,113 functional endpoints
within 50 ps (scan inputs of the banks' read registers), so the hold guard
is 9 ps. A swap only slows a data cell, which adds hold slack, so the hold
guard binds only where a swap lowers a path that is already under it. The
shift setup gap of 13.6 ps is on paths with 3.5 ns of slack.

The first recovery used a setup guard of 2 ps, the stage's zero with room
for the gap to move by 3 ps. It swapped 20,736 cells (7.9% SLVT left, TT
leakage of the cells down 46.8%), but sign-off's slack check on it failed
(build/signoff/eco-check, since overwritten by the run of section 4):

::

    fail setup/func/SS: -0.003679 ns (at least 0), u_ingest.beat_matches$_DFF_P_/QN to
    u_ingest.cov_flags[1][1]$_DFFE_PP_/D; 2 of 30830 endpoints miss, by 0.00384 ns in all

The same comparison on that recovered database showed the stage up to
7.75 ps optimistic (u_cov[4].request_data[31]), with 19 endpoints over
2 ps. On the failing path sign-off's data path was 4.0 ps slower and its
launch clock 4.5 ps later, against 2.8 ps on the capture side. Sign-off
extracts its own parasitics, with its own via resistances, and the stage
uses the flow's extraction. That is the likely cause, but it was not traced
net by net. The recovery had moved many paths down to the guard, where such
a gap shows. The setup guard is
now 10 ps, above the 7.75 ps seen after the swaps.

2. Results
==========

``make recover recovery-report vt-check-recovered recovered-gds
BUILD=build/final THREADS=4 -o build/final/final.odb`` ran in 6 min 18 s.
The stage's log gives its rounds:

::

    40953 SLVT and LVT cells outside the clock trees, 631 in them
    round  1:  21983 ranked,  14820 swaps stand,    950 taken back, setup    1.00 ps, hold    6.91 ps
    round  2:  10661 ranked,   4848 swaps stand,   3292 taken back, setup    1.80 ps, hold    6.91 ps
    round  3:   7719 ranked,    881 swaps stand,   6445 taken back, setup    1.80 ps, hold    6.91 ps
    round  4:     84 ranked,     53 swaps stand,     31 taken back, setup    1.80 ps, hold    6.91 ps
    round  5:      6 ranked,      1 swaps stand,      5 taken back, setup    1.80 ps, hold    6.91 ps

The worst setup slack of the stage stays on paths that were under the
guard before the recovery and keep their cells. Of the 18,976 cells that
changed, the swaps by flavour were:

======== ========
Swap     Cells
======== ========
SL -> L  5,794
SL -> R  4,012
L -> R   9,170
======== ========

The leakage below is the timer's power report (eco/report.tcl, the same
libraries and netlists for both databases), in mW. The banks' 1.676 mW has
one typical view at every corner and is unchanged.

====== =============== =============== ======== =============== ===============
Corner Cells before    Cells after     Change   Total before    Total after
====== =============== =============== ======== =============== ===============
SS     1.1650          0.7452          -36.0%   2.8407          2.4209
TT     0.1718          0.1030          -40.1%   1.8475          1.7787
FF     0.1084          0.0647          -40.3%   1.7841          1.7404
====== =============== =============== ======== =============== ===============

The Vt mix by count is from flow/checks/vt_mix.tcl on each DEF. The
leakage shares are the flavours' parts of the cells' mean state leakage in
the Liberty of each corner.

======= =============== =============== ========= ========= ========= =========
Flavour Count before    Count after     SS before SS after  TT before TT after
======= =============== =============== ========= ========= ========= =========
SLVT    18,180 (20.0%)  8,374 (9.2%)    78.3%     67.5%     86.1%     78.3%
LVT     23,404 (25.8%)  20,028 (22.1%)  16.6%     23.0%     11.4%     16.8%
RVT     49,242 (54.2%)  62,424 (68.7%)  5.0%      9.5%      2.5%      4.9%
======= =============== =============== ========= ========= ========= =========

The worst slack in ps of each mode and corner, from the stage's timing
(eco/report.tcl):

========= ============ ============ ============ ============
Scene     Setup before Setup after  Hold before  Hold after
========= ============ ============ ============ ============
func SS   0.84         1.80         19.88        22.07
func TT   168.98       133.88       11.72        15.76
func FF   223.48       200.41       3.48         6.91
shift SS  3,493.13     3,399.81     22.16        22.07
shift TT  3,642.79     3,587.64     15.84        15.76
shift FF  3,721.89     3,688.01     8.22         8.22
========= ============ ============ ============ ============

Sign-off's slack check gave these figures in ps, before the recovery
(build/signoff/eco-base-slack) and after it (build/signoff/eco-check):

========= ============ ============ ============ ============
Scene     Setup before Setup after  Hold before  Hold after
========= ============ ============ ============ ============
func SS   5.24         2.75         20.49        20.40
func TT   177.82       149.41       14.89        14.82
func FF   230.24       215.86       7.84         7.84
shift SS  3,503.29     3,405.41     20.49        20.40
shift TT  3,649.51     3,591.49     14.89        14.82
shift FF  3,726.92     3,690.64     7.84         7.84
========= ============ ============ ============ ============

The worst paths after the recovery, from
build/final/reports/recovery_recovered_setup_paths.txt and
recovery_recovered_hold_paths.txt, are a lane adder at SS and a lane
register at FF, both with cells that the recovery left:

::

    setup, func_ss:  u_lane[2].partial_carry[0]$_DFF_P_ to u_lane[2].term[23]$_DFF_P_     1.8 ps
    hold, func_ff:   u_lane[13].partial_carry[1]$_DFF_P_ to u_lane[13].term[1]$_DFF_P_    6.9 ps

Sign-off's worst setup endpoint after the recovery is
u_ingest.slot_valid[0] (from u_ingest.beat_carrier[0], +2.75 ps), where the
stage read more than the 10 ps guard, so the stage is still optimistic by
over 7 ps on some ingest paths. Its worst hold endpoint is the scan input of
u_lane[15].chain_out_value[3] (+7.84 ps), as before the recovery.

3. Clock trees
==============

The trees are built of SLVT buffers, so that their branches scale alike
between corners. The stage swaps the 631 cells that drive clock nets (the
tree's buffers and the clock gates) to LVT and then RVT, measures, and
swaps them back before the recovery. The figures are core_clk's register
and bank insertion delay (rise, earliest to latest) and the worst slack,
in ps, from build/final/reports/recover_clock_trial.txt:

======= ================ ================ ============= ============= ========= =========
Tree    Insertion SS     Insertion FF     Latest SS/FF  Spread SS/FF  Setup SS  Hold FF
======= ================ ================ ============= ============= ========= =========
SLVT    156.3 to 246.4   94.5 to 155.5    1.58          90.1 / 61.0   0.84      3.48
LVT     183.5 to 291.9   103.3 to 170.5   1.71          108.4 / 67.1  -3.34     2.88
RVT     231.3 to 373.1   119.8 to 199.1   1.87          141.9 / 79.3  -18.32    1.12
======= ================ ================ ============= ============= ========= =========

With slower trees the insertion grows and the branches stretch unevenly
between SS and FF, and setup at SS fails by 3.3 ps with LVT and by 18.3 ps
with RVT (hold at SS then fails by 6.6 ps too). The trees stay SLVT. Their
cells are 0.7% of the standard cells.

4. Sign-off of the recovered database
=====================================

signoff/csi_engine_recovered.toml signs off recovered.def and
recovered.gds with the same limits and setup file, a ``[frozen]`` table
against build/final/final.def that keeps ports, pins, outline, placement,
logic and the wires and vias of M1 to M9, and a goal on leakage_power_mw.
``signoff validate`` accepted it.

``signoff run signoff/csi_engine_recovered.toml -D build=build/final
--only frozen,slack,electrical --out build/signoff/eco-check`` passed all
three checks on the 10 ps recovery:

::

    PASS  frozen       23 of 23 items passed, 207 s
    PASS  electrical   13 of 13 items passed, 330 s
    PASS  slack        39 of 39 items passed, 333 s
    figures: period_ns=0.67817 setup_slack_ns=0.002749 hold_slack_ns=0.007843

The frozen check counted 18,976 cells resized, as many as the stage
swapped, and no cell added, removed or moved and no net rerouted, so it
judged the pure swap correctly. On the 2 ps recovery the same run passed
frozen and electrical and failed slack, as quoted in section 1.

``signoff run signoff/csi_engine_recovered.toml -D build=build/final
--only power,goals --out build/signoff/eco-power`` ran the workload on the
recovered netlist. The power check passed, and the goals check passed the
leakage goal (then bounded at 1.81 mW, an estimate from the stage's
figures) and stopped with an error on the three locked goals whose figures
a power run does not measure (bench_report_cycles, die_area_um2,
die_aspect), as any run with --only does:

::

    PASS  power        4 of 4 items passed, 495 s
    ERROR goals        1 of 4 items passed, 0 s
    goals item leakage_power_mw in report.json: 1.7947 (at most 1.81)

The goal now bounds leakage_power_mw at 1.795 mW, the figure that the
recovery reached.

================== ================ ==================
Sign-off figure    Final (R09)      Recovered
================== ================ ==================
leakage_power_mw   1.8758           1.7947
power_mw           96.477           96.018
================== ================ ==================

Of the 81 uW saved at TT, the banks' 1.676 mW is unchanged, so the
standard cells' part fell from about 0.200 mW to 0.119 mW (-40%), as the
stage's own figures show (-40.1%).

The release run of record R13 signed off the recovery of the later
layout of section 5. It gave 95.84 mW of power on the workload and
1.791 mW of leakage at TT on the recovered database, against 96.45 mW and
1.886 mW on its closed layout (record R13, section 3).

5. Recovery of the layout of 1f17ea9
====================================

The placement change of R12 gave a new closed layout (build folder
``build/closed``, commit 1f17ea9), and the recovery ran on it with the same
guards. Its first run stopped on its own final check:

::

    round  5:      5 ranked,      3 swaps stand,      2 taken back, setup    2.96 ps, hold    5.75 ps
    FAIL func_ss setup 2.96 ps
    Error: recover.tcl, 315 recover: 1 scenes worse than before

The worst path (u_lane[15].partial_carry[0] to u_lane[15].term[23]) was at
3.42 ps before the recovery, under the guard, and none of its cells or
their drivers had been swapped. The timer passes the worst slew of a cell's
arcs on to its output, so a slower cell that drives only a side input of a
cell on the path slows the path too, which the take-back rules did not
cover. A mending step now follows the rounds (commit a535791): every path
that ends under the guard and lower than its scene began gives back the
swaps of its cells and of every cell that drives one of them, until none is
left. One pass gave back 12 swaps, and the worst setup came back to
3.60 ps.

``make recover recovery-report vt-check-recovered recovered-gds views
BUILD=build/closed`` then ran in 7 min 34 s. The figures below are the
stage's (build/closed/reports/recovery.txt) and sign-off's (``signoff run
signoff/csi_engine_recovered.toml -D build=build/closed --only
frozen,slack,electrical,power --out build/signoff/lead_closed_rec``, all
four checks passed).

=============================== ================== ==================
Figure                          Before             After
=============================== ================== ==================
SLVT, LVT, RVT by count         22.1/24.0/53.9%    9.1/22.0/68.9%
Swaps SL to L, SL to R, L to R                     6,816, 4,680, 8,551
Cell leakage, stage, SS         1.2172 mW          0.7242 mW (-40.5%)
Cell leakage, stage, TT         0.1808 mW          0.0993 mW (-45.1%)
Cell leakage, stage, FF         0.1142 mW          0.0623 mW (-45.5%)
SLVT share of cell leakage, TT  87.8%              78.6%
Stage setup, func SS            3.42 ps            3.60 ps
Stage hold, func FF             5.75 ps            5.75 ps
Sign-off setup, func SS         +13.3 ps (R12)     +2.1 ps
Sign-off hold, func FF          +8.9 ps (R12)      +8.9 ps
Sign-off setup, shift SS        +3,503.8 ps (R12)  +3,416.4 ps
Sign-off leakage_power_mw (TT)                     1.7913
Sign-off power_mw (workload)                       95.84
=============================== ================== ==================

The stage stops after five rounds. A trial copy of it with a limit of 20
rounds (not committed) ranked no swap in its sixth round and wrote the
same recovered.def, byte for byte, so on this layout the recovery ran until
no swap stood. The 12 swaps given back by the mending step were not tried
again.

The frozen check counted 20,047 cells resized, as many as the stage
swapped, and none added, removed or moved, and no net rerouted. The
leakage goal of the recovered configuration bounds leakage_power_mw at
1.792 mW, the figure reached. The clock-tree trial on this layout gave the
same decision, with core_clk's register insertion (rise, earliest to
latest) and the stage's worst slack in ps:

======= ================ ================ ============ ========= =========
Tree    Insertion SS     Insertion FF     Latest SS/FF Setup SS  Hold FF
======= ================ ================ ============ ========= =========
SLVT    150.6 to 238.3   93.5 to 150.9    1.58         3.42      5.75
LVT     174.9 to 276.7   101.4 to 160.8   1.72         -1.17     4.64
RVT     218.4 to 356.5   116.3 to 186.5   1.91         -15.74    2.37
======= ================ ================ ============ ========= =========

6. Not done or not checked
==========================

- The runs of sections 1 to 4 and 5 judged frozen, slack, electrical and
  power alone. The whole sign-off of the recovered database of the release
  layout is record R13.
- The TT leakage ranking and the Vt shares use the mean of the state
  leakages in the Liberty, which counts every state alike. The timer's own
  totals weight states by activity and read about 55% of that sum at each
  corner, so the shares are estimates.
- The slack spent by a swap is estimated from the middle of the delay
  tables, not the cell's own slew and load. Verification by full timing
  decides, and the estimate only orders the swaps.
- The final database's build sums predate a change to the tool settings
  file that does not touch the layout, so ``make recover`` was run with
  ``-o build/final/final.odb`` to keep the flow from rebuilding the closed
  database.
- Whether the stage repeats exactly on a rerun was not checked. After the
  runs above, a comment in eco/recover.tcl changed, so the next ``make
  recover`` reruns the stage.
- The stage's own final check (no scene worse than before or than the
  guard) was seen to fail once, on a trial before the driver rule, with
  ``FAIL func_ss setup 0.46 ps`` against 0.84 ps before, and the stage
  stopped without writing a database. eco/correlate.py and eco/recovery.py
  were seen to fail on a missing sign-off folder and a missing figures file.
- 8,374 SLVT cells remain, 631 of them in the clock trees. The 2 ps guard
  left 7,166, so the 10 ps guard costs about 7 points of the TT leakage
  saving. A stage extraction that matched sign-off's parasitics would let
  the guard shrink, and was not tried.
