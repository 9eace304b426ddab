.. ===========================================================================
.. r20_timer_correlation.rst
.. The flow's timing against sign-off's
.. ===========================================================================

=====================================================================
R20: the flow's timing set beside sign-off's
=====================================================================

The leakage recovery, the Liberty models and the handed-off SPEF all rest
on the layout tool's own extraction and timer, while sign-off extracts and
times the layout anew. R18 found the two up to 24 ps apart on lane paths.
Before the 1.59744 GHz grade was closed, both timers' slacks were set side
by side on one routed database, the cause was found, and the flow was
changed where it was wrong, for the grade alone.

``make timer-correlation`` (``flow/checks/timer_correlation.tcl`` and
``.py``) times a database with its SPEF in the layout tool, in one session
a corner as sign-off does, and compares each endpoint's slack with sign-off's
facts of a run on the same database. It takes sign-off's 1,000 worst
endpoints of mode func, setup at SS and hold at FF, and gives the session's
slack minus sign-off's: a negative difference means that the flow is more
pessimistic. The summary fails on a missing report, an unparsed line, a
table cut short or an empty comparison, and was seen to fail on a
truncated copy of sign-off's facts.

1. Release 2.0's hand-off
=========================

The first comparison is on the recovered database of release 2.0 with its
own SPEF, against the sign-off run of the release run of R18 (commit
3fd6eea). The results by class of endpoint are given in the following
table (ps).

==========  =====  ========  ========  ========
Class       Ends   Mean      Least     Most
==========  =====  ========  ========  ========
SS lane     349    -6.43     -20.44    -0.86
SS gate     6      -5.72     -7.86     -1.51
SS other    645    -5.17     -11.32    +4.20
FF lane     154    +0.99     -0.04     +3.94
FF bank     21     +1.51     +0.93     +2.46
FF port     36     +0.14     -0.08     +0.42
FF other    789    +0.54     -1.97     +2.41
==========  =====  ========  ========  ========

Worst setup slack was 0.00 ps in the session and +9.74 ps at sign-off, and
worst hold slack +7.02 ps against +8.88 ps.

2. Causes
=========

One factor was changed at a time on the same database. The effects are
given in the next table (mean and least difference at SS, mean at FF).

========================================================  ===========  ==========  =========
Session                                                   SS mean      SS least    FF mean
========================================================  ===========  ==========  =========
Flow's SPEF                                               -5.61        -20.44      +0.61
Flow's extraction with sign-off's cut resistances         -5.61        -20.44      +0.61
Flow's extraction with a context depth of 1               -1.75        -17.27      +0.36
Sign-off's SPEF                                           -0.52        -15.32      -0.00
Flow's SPEF, joint input switching off                    -5.15        -10.18      +0.61
Sign-off's SPEF, joint input switching off                -0.04        -0.26       +0.00
As above, with sign-off's copies of the SEQ libraries     -0.04        -0.26       +0.00
As above, SPEF read again after the constraints           -0.04        -0.26       +0.00
========================================================  ===========  ==========  =========

The first cause is the extraction. On the same wires the layout tool's
extractor gives 86.17 pF of net capacitance and OpenROAD's, which sign-off
runs, 78.19 pF. Coupling agrees (37.13 and 37.04 pF) and resistance
within 2%, so the excess is ground capacitance, 13% on the median net and
up to 19% on short ones. It accounts for 5.1 ps of the 5.6 ps mean at SS.
The cut resistances were not a cause, since the database already holds
them for V1 to V8. A context depth of 1 moved the mean but left single
endpoints 18.9 ps optimistic, and was rejected.

The second cause is the layout tool's timer, which times inputs of a gate
that carry one signal as switching together. On the full adders' carry
chain this adds about 7 ps to each carry arc (``u_lane[12]._2108_``:
21.30 ps from the table, 28.6 ps with it), which sign-off's timer does not
do. With sign-off's SPEF and this switched off the two timers agree within
0.27 ps at SS and 0.11 ps at FF, which bounds the derates, the clock
annotation, the libraries and the reading of the SPEF as well.

3. Fix
======

For the 1.59744 GHz grade, ``flow/fast/settings.tcl`` gives
``extraction_cuts``, and the route, finish and recovery stages then
extract by OpenROAD from the DEF that they have just written, with those
cut resistances set (``flow/extraction.tcl``). Without the grade's
settings the same two commands as before run, so earlier builds extract
as they did (the release run of R23 shows their views and the release 1.1
fingerprint unchanged). On release 2.0's DEF the grade's branch took 27 s
and wrote a SPEF equal to sign-off's apart from its date line.

The joint switching of inputs is a setting of the layout tool with no
OpenROAD command, and it was left on. It makes the flow pessimistic, never
optimistic, and the recovery's guards and the models' margins then lie on
the safe side.

4. The grade's closed layout
============================

The same comparison on the 1.59744 GHz grade's closed database (R21),
extracted by the grade's branch, against the whole sign-off run of
``csi_engine_fast`` on that database, is given in the next table (ps).

==========  =====  ========  ========  ========
Class       Ends   Mean      Least     Most
==========  =====  ========  ========  ========
SS lane     372    -1.98     -19.82    +0.13
SS other    628    -0.76     -8.94     +0.16
FF lane     79     +0.01     -0.04     +0.08
FF port     36     -0.04     -0.74     +0.02
FF other    885    -0.02     -16.34    +0.07
==========  =====  ========  ========  ========

Worst setup slack is +3.57 ps in the session and +14.00 ps at sign-off.
The session is never more than 0.16 ps optimistic. Worst hold slack is
-0.38 ps in the session and +9.97 ps at sign-off: one endpoint,
``u_quant.reference_square[0][1]``, reads 16.3 ps worse in the session
(-0.38 against +15.95 ps). Its one-cell path comes from the squaring
logic, whose gates take one signal on two inputs, so the joint switching
is the likely cause. That was not confirmed by switching it off on this
database.

5. What was not checked
=======================

Mode shift, the TT corner, setup at FF and hold at SS were not compared.
The ECO stages' own sessions load SS and FF together, while these sessions
load one corner each, as sign-off does.
