.. ===========================================================================
.. r24_port_correlation.rst
.. Port timing of the flow and the models against sign-off
.. ===========================================================================

=====================================================================
R24: port timing of the flow and the models against sign-off
=====================================================================

R21 found the flow's own port timing up to 68 ps more favourable than
sign-off's, and R22 found the Liberty models up to 21 ps more favourable at
the inputs. Neither cause was found. This record sets the flow's stage
session, the models and sign-off side by side on release 3.0's hand-off,
path by path and arc by arc, adds a check that holds the flow to sign-off
at the ports, and fixes the causes for release 4.0. The figures are from
the working copy on commits 24547b5 and f5b452c, which differ in no file
that a timing session reads, on the databases of
``build/flow/fast`` (recovered DEF checksum 61c49528, final DEF 281661be),
against the whole sign-off runs ``build/signoff/csi_engine_fast_recovered``
and ``build/signoff/csi_engine_fast`` of the same layouts.

1. Where R21's figures came from
================================

R21 set the flow's timing of the routed database beside sign-off's timing
of the recovered one. The leakage recovery between them used up most of
the port paths' slack, as the following table of worst slacks by group
shows (ps, setup at SS; flow figures from ``make fast-port-correlation``,
section 3, on each database).

============================ ============== ============== ============== ==============
Group                        Flow, closed   Sign-off,      Flow,          Sign-off,
                                            closed         recovered      recovered
============================ ============== ============== ============== ==============
AXI inputs                   +80.1          +79.8          +11.8          +11.8
West stream control          +54.8          +68.6          +7.6           +12.4
============================ ============== ============== ============== ==============

The routed and closed databases time alike (fill only). Compared path by
path, the closed database's worst AXI input path (``s_axi_araddr[7]`` to
``u_axi.s_axi_rdata[6]``) reads +80.08 ps in the flow and +79.76 ps at
sign-off. The flow's +85.2 ps on that database belongs to
``s_axi_araddr[10]``, a path that sign-off does not list there, and is no
figure to set beside sign-off's. The mix of databases explains R21's AXI
figures. It does not explain the west stream, where the flow reads 4.9 ps
less slack than sign-off on the same path, nor the outputs, as section 2
shows.

2. Stage session against sign-off, arc by arc
=============================================

The flow's session was loaded as ``flow/checks/timing_classes.tcl`` loads
it (both corners, the constraints read before any parasitics, then the
SPEF), on the recovered database. Sign-off's own reports give full paths
only for the five worst of each group, so sign-off's side was read from a
scratch OpenROAD session on sign-off's layout and parasitics under the
committed constraints, one corner a session. It gave sign-off's worst
slacks to the last digit (+9.366 ps at SS, +9.834 ps at FF) and the same
reference pins. Neither session is kept. The next table gives, for one
path of each group, the parts that differ. Port delay, driver and wire,
uncertainty and library setup or hold agree within 0.02 ps on all sixteen
paths. The layout tool puts the wire to the first pin on its own line,
while sign-off adds it to the port's line, and the sums agree.

==================== ====== ============== ================= ============= ======== ===============
Group                Check  Reference,     Capture clock or  Common-path   Data     Slack, flow /
                            flow / s-o     reference, f / s  credit, f / s f - s    s-o (f - s)
==================== ====== ============== ================= ============= ======== ===============
West stream control  setup  259.8 / 254.8  221.1 / 221.0     0 / 0         -0.0     7.6 / 12.4 (-4.9)
West stream control  hold   138.5 / 134.4  161.4 / 161.4     0 / 0         -0.4     29.1 / 25.3 (+3.7)
West stream data     setup  259.8 / 254.8  221.2 / 221.1     0 / 0         +0.0     66.6 / 71.5 (-4.9)
West stream data     hold   138.5 / 134.4  163.3 / 163.3     0 / 0         +0.0     21.9 / 17.7 (+4.2)
est_ready            setup  251.5 / 251.4  217.4 / 254.8     8.3 / 0       +0.1     42.1 / 71.6 (-29.4)
est_ready            hold   140.4 / 140.3  163.4 / 134.4     -4.1 / 0      +0.0     57.8 / 82.7 (-24.9)
Report stream        setup  153.2 / 153.1  217.4 / 254.8     8.3 / 0       -0.1     22.3 / 51.5 (-29.2)
Report stream        hold   87.3 / 87.3    163.4 / 134.4     -4.1 / 0      +0.0     21.5 / 46.4 (-24.9)
AXI inputs           setup  267.5 / 268.0  236.1 / 236.2     0 / 0         +0.1     12.1 / 11.8 (+0.4)
AXI inputs           hold   151.7 / 152.1  172.0 / 172.0     0 / 0         +0.0     10.4 / 10.8 (-0.4)
AXI outputs, irq     setup  267.5 / 267.5  236.0 / 268.0     27.6 / 0      +0.0     246.4 / 250.8 (-4.4)
AXI outputs, irq     hold   151.7 / 151.7  170.7 / 152.1     -18.8 / 0     +0.0     53.0 / 52.8 (+0.2)
scan_in              setup  259.8 / 254.8  212.2 / 212.2     0 / 0         -0.1     50.7 / 55.5 (-4.8)
scan_in              hold   138.5 / 134.4  149.2 / 149.2     0 / 0         -0.0     15.0 / 10.8 (+4.2)
scan_out             setup  122.0 / 122.0  217.4 / 254.8     8.3 / 0       -0.0     21.8 / 51.0 (-29.2)
scan_out             hold   39.3 / 39.3    163.4 / 134.4     -4.1 / 0      +0.0     56.4 / 81.4 (-25.0)
==================== ====== ============== ================= ============= ======== ===============

The reference column is the port delay's clock reference for an input, and
the launching register's clock for an output. The sessions part in three
places.

The reference pin. The constraints count each port budget from the
register nearest the mean clock arrival. The stages read them before any
parasitics, so the layout tool picks that register on unwired clock nets,
and with both corners loaded it picks one pin for both. The flow's
``u_quant.g_lane[1].major[13]`` arrives 5.1 ps later than sign-off's
reference at SS and 4.2 ps later at FF once the SPEF is read (section 3),
so every core_clk input reads 5 ps worse for setup and 4.2 ps better for
hold. The axi_clk registers lie within 1.8 ps of each other, and the
choice moves those ports by 0.4 ps.

The reference of an output. The layout tool times an output delay's
reference pin as a capturing clock: its early arrival for setup and its
late arrival for hold, with credit for the clock path that it shares with
the launching register. Sign-off takes the pin's late arrival for setup
and its early arrival for hold, as for an input, with no credit. On
core_clk that leaves the flow 29 ps pessimistic for setup and 25 ps for
hold. On axi_clk the ten delay buffers at the root are shared, and the
credit (27.6 and 18.8 ps) nearly cancels the difference.

Tied inputs. The layout tool times gate inputs that carry one signal as
switching together (tools/README.rst). Some AXI input paths pass gates
whose three inputs are tied (``_6993_``, an OA33x2 with A1 to A3 on one
net), and read up to 10.4 ps worse for setup and 9.2 ps worse for hold
than at sign-off. This is pessimistic and was left.

3. The check
============

``make port-correlation`` (``flow/checks/port_correlation.tcl`` and
``.py``, targets in ``flow/ports.mk``) loads a database as the stages load
it, reads its SPEF, and times every path from each input and to each
output, setup at SS and hold at FF. Sign-off lists one path for each
endpoint, from its worst startpoint, so each path that sign-off lists
from or to a port is judged on the same startpoint and endpoint. A port
that sign-off lists for none of its endpoints is named as not judged,
with the session's figure. The check fails where the session reads a
judged path more than 2 ps better than sign-off, and on a missing or
unparsed file, a table cut short, a path that the session lacks, or a
sign-off run of another layout (DEF checksum). It prints both sessions'
reference pins with their arrivals in the flow's session, a table by
group, and writes ``ports.tsv`` and ``endpoints.tsv``. ``make
fast-port-correlation`` runs it and its fault on release 3.0's hand-off.

On the recovered database the check fails, as the following lines of its
output show: 145 of 670 judged paths read more than 2 ps better than
sign-off, all of them hold at FF on the west stream and ``scan_in``.

::

    west stream data     hold FF       21.9      17.7     +4.1     +4.5     131          0
    scan_in              hold FF       15.0      10.8     -0.3     +4.2       8          0
    FAIL port correlation: hold FF: est_carrier[0] -> u_ingest.beat_matches$_DFF_P_/D reads 31.3 ps in the session and 26.8 ps at sign-off (+4.5 ps)
    FAIL port correlation: 145 of 670 judged paths fail the 2 ps bound

The closed database against ``csi_engine_fast`` fails in the same way (145
of 681, largest +3.7 ps). At setup, sign-off lists 6 of the 65 AXI inputs
and at hold 34 (finding G4). Of the rest, 21 have no timed path at all:
``s_axi_wdata[3]``, ``[6]``, ``[7]``, ``[14]``, ``[15]``, ``[17]`` to
``[31]`` and ``s_axi_wstrb[3]``, as do the outputs ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``. The others are named with the session's figure, the
closest being ``s_axi_araddr[3]`` at +11.8 ps of setup.

``make port-correlation-fault`` loosens every port budget by 5 ps (late
budgets down, early budgets up) in a copy of the constraints, and must
fail with each judged path moved by that much. On the recovered database
it failed on 319 paths, moved all 670 by +5.0 ps, and 174 paths that pass
on the true budgets failed on the loosened ones.

4. Fix for release 4.0
======================

A settings file that sets ``port_timing`` to ``signoff`` changes the
stages' sessions once the tree is built (``flow/common.tcl``). Without the
setting no new line runs. With it the constraints are read after the
parasitics, the database's own SPEF where it has one and placement
estimates otherwise, and two more steps follow.

Reading after the parasitics is not enough on its own. Sign-off takes the
register nearest the mean arrival at one corner, and registers at the mean
differ in their early and late arrivals. A first build through the stages
(described below) took one reference for both sides, nearest the mean at
both corners on the SPEF. It passed the check with 0.04 ps to spare
(+1.96 ps on ``scan_in[5]`` at SS), because sign-off's register arrived
1.8 ps later than the flow's, and on its final database the 192 registers
whose SS arrival lay within 0.05 ps of the mean spanned 253.2 to 257.0 ps
of late arrival. Each budget therefore counts from the register within
0.25 ps of the mean that reads it worst: the latest at SS for input setup,
the earliest at FF for input hold, the earliest at SS for output setup and
the latest at FF for output hold. Each output budget is then moved by its
reference's late less early arrival, less the credit on its worst path,
setup at SS and hold at FF, so that the layout tool reads outputs as
sign-off does.

``make fast-port-correlation``, given a settings file that sources the
grade's and sets ``port_timing`` to ``signoff`` (``FAST_SETTINGS``) and an
output folder of its own (``PORT_OUT``), on the same recovered database,
gave the following table, and the check passed (670 judged paths). Its
fault failed on 640 paths, all moved by +5.0 ps.

==================== ======== ========= ========= ======== ========
Ports                Check    Session   Sign-off  Least    Largest
==================== ======== ========= ========= ======== ========
west stream control  setup SS 10.1      12.4      -2.4     -2.3
west stream data     setup SS 69.1      71.5      -2.4     -2.4
est_ready            setup SS 69.2      71.6      -2.4     -2.4
report stream        setup SS 49.3      51.5      -2.2     -2.1
AXI inputs           setup SS 11.1      11.8      -11.1    -0.3
AXI outputs, irq     setup SS 250.5     250.8     -0.3     -0.2
scan_in              setup SS 53.2      55.5      -2.5     -0.2
scan_out             setup SS 48.8      51.0      -2.2     -0.2
west stream control  hold FF  23.8      25.3      -1.6     -1.1
west stream data     hold FF  16.6      17.7      -1.1     -0.8
est_ready            hold FF  81.7      82.7      -1.0     -1.0
report stream        hold FF  45.4      46.4      -1.0     -1.0
AXI inputs           hold FF  10.6      10.8      -9.0     -0.2
AXI outputs, irq     hold FF  52.6      52.8      -0.2     -0.2
scan_in              hold FF  9.7       10.8      -1.1     -0.1
scan_out             hold FF  80.3      81.4      -1.1     -0.2
==================== ======== ========= ========= ======== ========

The setting as described was then taken through the stages. Release 3.0's
placed database went through the clock-tree, routing and finish stages with it,
on four threads, in a scratch build folder (2,835 hold buffers against
2,810, no negative slack in the flow's timing). ``signoff run
signoff/csi_engine_fast.toml`` with that folder as ``build`` and ``--only
slack`` (output ``build/signoff/port_correlation_aligned``) read +12.9 ps
of setup at SS and +9.7 ps of hold at FF. ``make port-correlation
port-correlation-fault`` on that folder's final database passed with 678
judged paths, the session reading each from 12.6 ps worse (an AXI input,
tied inputs) to 0.2 ps worse than sign-off, and the fault failed on 571
paths, all moved by +5.0 ps.

With ``flow/common.tcl`` and ``flow/views.tcl`` as changed, the finish
stage of release 3.0, rerun without the setting from its routed database
into a scratch folder, wrote the same database, DEF, netlist and reports
byte for byte, and the SPEF differed only in its date line. The committed
abstracts and models of releases 1.0 to 3.0 came out byte for byte the
same from their databases.

5. Timing models against sign-off
=================================

``make views-ports`` moves each port delay from its reference pin to the
clock port by sign-off's mean clock arrival, times the database and the
model in a wrapper under the moved delays, and leaves the derates out of
the model's session. Two of these are wrong.

The mean arrival. Sign-off counts an input and an output budget from its
reference pin's late arrival for setup and its early arrival for hold
(section 2). The mean lies 19.6 ps before the late arrival at SS and 11.2
ps after the early arrival at FF on core_clk (15.8 and 9.6 ps on
axi_clk), so the comparison itself read the inputs that much better and
the outputs that much worse than sign-off. The database under the moved
delays differed from sign-off by these amounts and in no other arc.

The derates. The layout tool writes a model's setup and hold checks with
the derates of the session, but its clock-to-output arcs and clock tree
arcs without them, for the chip's derates to apply. A model written with
derates of 10% in a scratch session changed 374 check groups and none of
its 230 clock-to-output groups. Timed without derates, the model read the
outputs 17 to 25 ps better at SS and 10 to 14 ps better at FF than the
database. This and the mean arrival cancelled at the outputs, which is why
R22 found them within 8.6 ps of sign-off.

Two other suspects were ruled out. The models are written from
constraints without the driving cells, and a model written with them came
out byte for byte the same at SS, so the clock port's driver delay (20 ps)
does not enter the arcs. Each model is written and timed in a session of
one corner.

``VIEW_REFERENCE=signoff`` (``flow/views.tcl``) has the comparison read
sign-off's reference pins from its facts at each corner, measure their
late and early arrival in the database session, move the budgets by them,
and keep the derates in the model's session. Sign-off's figure of a port
is taken on the port's worst path in the database, where sign-off lists
that path. ``make fast-port-models`` runs it on release 3.0's models,
which it does not change. The following table sets the models less
sign-off by group before (``make fast-views-ports``, R22) and after.

===================== ======== ==================== ==================== ==================
Ports                 Check    Before               After                After, database
                                                                         less sign-off
===================== ======== ==================== ==================== ==================
``est_data``          setup SS +19.9 to +20.9 ps    -1.1 to +0.3 ps      +0.1 to +0.2 ps
``est_*`` control in  setup SS -29.4 to +21.1 ps    +0.0 to +0.2 ps      +0.1 to +0.2 ps
``s_axi_*`` in        setup SS -36.0 to +15.8 ps    -10.8 to -0.2 ps     -10.8 to -0.1 ps
``scan_in``           setup SS +8.6 to +20.8 ps     -8.4 to +0.2 ps      -0.1 to +0.2 ps
``est_ready``         setup SS +4.1 ps              -1.1 ps              -0.3 ps
``rpt_*``             setup SS -2.7 to +3.4 ps      -1.2 to -0.9 ps      -0.2 to -0.1 ps
``s_axi_*`` out, irq  setup SS +3.8 to +6.6 ps      -0.6 to -0.3 ps      -0.1 to +0.0 ps
``scan_out``          setup SS +1.8 to +8.6 ps      -1.2 to -0.4 ps      -0.2 to +0.1 ps
``est_data``          hold FF  +11.2 to +12.4 ps    -0.5 to +0.5 ps      -0.1 to +0.1 ps
``est_*`` control in  hold FF  +9.1 to +11.6 ps     -0.7 to -0.2 ps      -0.4 to +0.0 ps
``s_axi_*`` in        hold FF  +7.7 to +9.8 ps      -7.2 to +0.1 ps      -7.2 to +0.1 ps
``scan_in``           hold FF  +11.3 to +17.0 ps    -0.4 to +4.8 ps      +0.0 to +0.1 ps
``est_ready``         hold FF  +0.9 ps              +0.2 ps              +0.0 ps
``rpt_*``             hold FF  -0.9 to +1.2 ps      +0.1 to +0.3 ps      -0.1 to +0.1 ps
``s_axi_*`` out, irq  hold FF  +1.5 to +2.2 ps      -0.2 to +0.0 ps      +0.0 ps
``scan_out``          hold FF  +0.8 to +4.1 ps      +0.0 to +0.4 ps      -0.1 to +0.1 ps
===================== ======== ==================== ==================== ==================

Before, sign-off's figure of a port was its worst listed endpoint, which
need not be the path that the model's arc stands for. The AXI inputs'
-10.8 and -7.2 ps are the tied inputs of section 2, which the models
carry. Four ``scan_in`` models read hold more than 2 ps better than
sign-off: ``scan_in[3]`` by 4.8 ps, ``[7]`` by 4.4 ps, ``[4]`` by 3.5 ps
and ``[6]`` by 2.6 ps. These ports have no buffer at the pin, and each
drives 12.7 to 16.1 fF of net inside the block. The model gives that as
the pin's capacitance, so a driver outside sees it whole, where in the
database the wire's resistance shields part of it: the wrapper's driver
takes 11.4 ps on ``scan_in[3]`` at FF, the database's driver 6.6 ps. The
same effect makes their setup up to 8.4 ps pessimistic.

6. What failed or was not checked
=================================

Release 3.0's hand-off fails the new check on 145 hold paths at FF (up to
+4.5 ps), because its stages chose the reference pin before the
parasitics. Its sign-off is unaffected, and release 3.0 is not rebuilt.
The models of release 3.0 are unchanged. Their ``scan_in`` hold at FF
stays an open item of up to 4.8 ps, which the chip must keep as margin. A
buffer at each ``scan_in`` pin should remove it, which was not tried.

The setting of section 4 was run on release 3.0's databases, not through a
build of release 4.0. The budgets are set once a session, for setup at SS
and hold at FF. At the other corners they read, on release 3.0's
recovered database (a scratch run of the check with the corners
swapped), up to 15.3 ps better than sign-off for output setup at FF and
4.4 ps better for input setup at FF, where sign-off has over 170 ps, and
worse than sign-off for hold at SS. Where a stage has no SPEF, as the
routing stage, which loads the clock-tree database, the reference comes
from placement estimates. Such a pin, picked nearest the mean on
estimates, read 2.7 ps late at SS and 0.9 ps early at FF once the SPEF of
release 3.0's recovered database was read, so the routing stage's own
port timing is that much less certain. The recovery and the ECO stages
load their own sessions (``eco/session.tcl``), which read the SPEF before
the constraints but still time outputs as a capturing clock, up to 29 ps
pessimistic. The tied inputs of section 2 leave AXI inputs up to 12.6 ps
pessimistic in every session of the layout tool.
