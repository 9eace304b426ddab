.. ===========================================================================
.. r22_fast_handoff.rst
.. Release 3.0 recovery, views, power and bank lead
.. ===========================================================================

=====================================================================
R22: release 3.0, recovery, hand-off views and power
=====================================================================

This record takes the closed layout of R21 through the leakage recovery
to the hand-off, sets its timing models beside sign-off's port timing and
measures its power. The figures are from the working copy at commit
564dca4 (the views of release 3.0 committed), with the whole sign-off run
of ``csi_engine_fast_recovered`` that wrote its rows of runs/signoff.csv
(``--record``), which ended ``SIGNOFF PASS`` (30 passed; not applicable:
antenna, levels, faults, record).

1. Recovery
===========

``make fast-recover`` ran the recovery of release 2.0 on four threads,
with the grade's extraction (R20). Its own timer read the figures of the
next table before and after its five rounds.

=================== ============ ============ ============ ============
Scene               Setup before Setup after  Hold before  Hold after
=================== ============ ============ ============ ============
func_ss             +3.57 ps     +3.60 ps     +11.36 ps    +11.38 ps
func_ff             +192.03 ps   +173.72 ps   -0.38 ps     -0.38 ps
shift_ss            +3,572.65 ps +3,504.39 ps +26.21 ps    +25.83 ps
shift_ff            +3,745.45 ps +3,723.55 ps +9.96 ps     +9.82 ps
=================== ============ ============ ============ ============

26,267 swaps stood, and the speed-up step had nothing to move. The hold
figure of func_ff is one quantizer endpoint that this timer reads 16.3 ps
worse than sign-off (R20, section 4). No swap was allowed to lower it. The
Vt mix went from 30.5% SLVT and 47.3% RVT on the closed layout to 12.7%
SLVT and 62.2% RVT, within the limits of 32% and 35%.

The sign-off figures of both databases are given in the following table,
with release 2.0's hand-off from the release run of R18.

============================== =============== =============== ===============
Figure                         3.0 closed      3.0 recovered   2.0 recovered
============================== =============== =============== ===============
Setup slack at SS              +14.0 ps        +9.4 ps         +9.7 ps
Hold slack at FF               +10.0 ps        +9.8 ps         +8.9 ps
Leakage at TT                  1.964 mW        1.839 mW        1.799 mW
Workload power at TT           95.19 mW        94.47 mW        86.54 mW
Static IR drop, worst rail     1.92%           1.89%           2.19%
============================== =============== =============== ===============

Leakage stays 0.040 mW above release 2.0's, because the faster grade keeps
more LVT and SLVT cells (12.7% SLVT against 9.9%) and 2,941 more placed
cells, most of them hold buffers and repair buffers.

2. Power against release 2.0 scaled
===================================

Release 2.0's 86.544 mW, with everything but leakage scaled by 13/12, is
93.61 mW. The next table sets release 3.0's workload power by sign-off's
groups beside release 2.0's scaled by 13/12 (each group holds its share of
leakage, 1.80 mW in all, which does not scale).

====================== ============ ============== ============ ============
Group                  2.0          2.0 x 13/12    3.0          Difference
====================== ============ ============== ============ ============
Banks (macros)         53.14 mW     57.56 mW       57.42 mW     -0.15 mW
Clock tree and gates   5.48 mW      5.93 mW        6.24 mW      +0.31 mW
Flip-flops             15.01 mW     16.26 mW       16.11 mW     -0.15 mW
Other logic            12.92 mW     14.00 mW       14.70 mW     +0.70 mW
All                    86.54 mW     93.61 mW (*)   94.47 mW     +0.86 mW
====================== ============ ============== ============ ============

(*) with leakage left unscaled; 93.76 mW with it scaled.

The RTL is unchanged, so no flip-flop was added. The difference lies in
the logic and the clock trees: synthesis at the grade's period gave 1,788
more cells with more SLVT, layout 2,941 more placed cells, and the tree
builder larger buffers at the same skew. The power goal of 103.85 mW
(finding F2) holds with 9.4 mW to spare.

3. Timing models against sign-off
=================================

The SS model gives core_clk a minimum period of 622.400 ps, 3.6 ps under
626.001 ps, and axi_clk 760.4 ps. ``make fast-views-ports`` timed each
model in a wrapper under the port budgets, beside the database under the
same constraints and beside the sign-off run above. Its summary is given
in the next table.

===================== ======== ========= ========= ========== ================== ==================
Ports                 Check    Listed    Model     Sign-off   Model - sign-off   Model - database
===================== ======== ========= ========= ========== ================== ==================
``est_data``          setup SS 128       92.3 ps   71.5 ps    +19.9 to +20.9 ps  +0.3 to +1.2 ps
``est_*`` control in  setup SS 6         33.5 ps   12.4 ps    -29.4 to +21.1 ps  +0.9 to +1.3 ps
``s_axi_*`` in        setup SS 6 of 65   27.1 ps   11.8 ps    -36.0 to +15.8 ps  -0.6 to +0.2 ps
``scan_in``           setup SS 8         72.3 ps   55.5 ps    +8.6 to +20.8 ps   -7.4 to +1.1 ps
``est_ready``         setup SS 1         75.7 ps   71.6 ps    +4.1 ps            +24.0 ps
``rpt_*``             setup SS 66        54.9 ps   51.5 ps    -2.7 to +3.4 ps    +17.0 to +23.0 ps
``s_axi_*`` out, irq  setup SS 40 of 42  257.4 ps  250.8 ps   +3.8 to +6.6 ps    +19.6 to +22.4 ps
``scan_out``          setup SS 8         56.3 ps   51.0 ps    +1.8 to +8.6 ps    +21.5 to +25.0 ps
``est_data``          hold FF  128       29.4 ps   17.7 ps    +11.2 to +12.4 ps  +0.1 to +1.3 ps
``est_*`` control in  hold FF  6         36.4 ps   25.3 ps    +9.1 to +11.6 ps   +0.2 to +0.4 ps
``s_axi_*`` in        hold FF  34 of 65  20.5 ps   10.8 ps    +7.7 to +9.8 ps    +0.0 to +0.2 ps
``scan_in``           hold FF  8         23.3 ps   10.8 ps    +11.3 to +17.0 ps  +0.1 to +5.8 ps
``est_ready``         hold FF  1         83.6 ps   82.7 ps    +0.9 ps            +12.0 ps
``rpt_*``             hold FF  66        45.5 ps   46.4 ps    -0.9 to +1.2 ps    +10.2 to +12.3 ps
``s_axi_*`` out, irq  hold FF  40 of 42  54.3 ps   52.8 ps    +1.5 to +2.2 ps    +11.1 to +11.8 ps
``scan_out``          hold FF  8         82.2 ps   81.4 ps    +0.8 to +4.1 ps    +12.0 to +14.0 ps
===================== ======== ========= ========= ========== ================== ==================

As in release 2.0, the models read the inputs more favourably than sign-off
by up to 21 ps of setup at SS and 17 ps of hold at FF, and the outputs
within 8.6 ps. The chip must keep those margins (integration notes,
section 12.3). Between the clocks the database session read +68.8 ps of
setup at SS (core_clk to axi_clk) and +14.6 ps of hold at FF.

4. Idle power and energy
========================

``make idle-power-release-3-0`` simulated the routed netlist at the
grade's period (the log prints ``core_clk period 626001 fs``) and took the
power of each window at TT with the grade's bank figures. The results are
given in the following table, beside release 2.0's (R18).

=============================== ================ ================
Figure                          Release 3.0      Release 2.0
=============================== ================ ================
Idle power                      3.166 mW         3.206 mW
Leakage in idle                 1.928 mW         1.868 mW
Leakage share in idle           60.9%            58.3%
Energy of one report            77.51 nJ         77.01 nJ
Report window                   1,878.0 ns       2,034.5 ns
Ingest power                    10.962 mW        10.453 mW
=============================== ================ ================

The idle dynamic power is 1.238 mW against release 2.0's 1.338 mW,
although the clocks run 13/12 faster. Most of it is the free-running clock
trees and the gates' clock pins (0.887 mW), and why they draw less than in
release 2.0 was not traced. The leakage share rises to 60.9%. The
banks' typical-only models give 1.676 mW of the leakage, so the share is
an estimate. ``make idle-power-fast-fault`` held the broadcast gate open
and saw its unit's idle dynamic power rise from 0.0005 to 0.856 mW, and
``make idle-target-fast`` passed.

5. Bank lead
============

``make fast-bank-lead`` measured each bank's clock against the registers
that launch its inputs on the recovered database. At SS every bank leads
by 38.5 (``u_cov[2]``) to 54.6 ps (``u_eig[1]``), and at FF by 21.8
(``u_eig[2]``) to 35.7 ps (``u_coef``). Its fault, the coefficient store's
gate hung below the register tree, failed the check with a lag of 57.4 ps.

6. Clock-pin slew
=================

``make fast-clock-slew`` times the hand-off at SS, TT and FF in modes
func and shift, one session each, and holds every register clock pin to
60 ps, the limit of sign-off's clock slew, which sign-off applies to
register pins (its figure, 36.8 ps at TT, equals the worst register pin
of this check). Bank clock pins are held to the banks' Liberty limit of
227 ps. The results are given in the following table, the same in both
modes.

====== ================= ==================
Corner Register pins     Bank pins
====== ================= ==================
SS     45.6 ps           72.7 ps
TT     36.8 ps           53.8 ps
FF     35.0 ps           44.1 ps
====== ================= ==================

The worst bank pin is ``u_eig[2]``'s, whose gate stands 26.3 um from it.
Release 2.0's recovered database reads 46.1 ps at its worst register pin
and 67.9 ps at its worst bank pin at SS. With a limit of 10 ps the check
fails, as its fault requires.

7. Hand-off timing in the open timer
====================================

The recovery's own timer read -0.38 ps of hold at FF, so the hand-off was
also timed by the open timer, which has no joint switching of inputs,
from its DEF and the SPEF that is handed off, under the committed
constraints (``make fast-handoff-timing``, added after the release commit
in d5eb5d4 and run on the working copy's hand-off database). The results
are given in the next table.

====== ====== ============ ============
Corner Mode   Setup        Hold
====== ====== ============ ============
SS     func   +9.37 ps     +25.88 ps
SS     shift  +3,504.75 ps +42.91 ps
FF     func   +174.94 ps   +9.83 ps
FF     shift  +3,730.17 ps +10.77 ps
====== ====== ============ ============

These are sign-off's own worst slacks (+9.4 ps and +9.8 ps). With
core_clk's period cut to 560 ps in a copy of the constraints, the check
failed on a negative setup slack, as it must.

8. What failed or was not checked
=================================

The bank clock pins are not held to 60 ps at SS, where they reach
72.7 ps, because sign-off judges clock slew at register pins alone. The
recovery's own timer reads one hold endpoint 16.3 ps worse than
sign-off, so its hold guard on that scene held at -0.38 ps instead of the
9 ps guard. Idle power is measured at zero delay for one workload case.
The models' favourable reading of the inputs was not traced further than
in R18. The flow's own port timing differs from sign-off's (R21,
section 5).
