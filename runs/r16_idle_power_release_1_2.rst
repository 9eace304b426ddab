.. ===========================================================================
.. r16_idle_power_release_1_2.rst
.. Idle, ingest and report power of release 1.2
.. ===========================================================================

=====================================================================
R16: idle power of release 1.2
=====================================================================

No run before this one measured the block between reports. Sign-off's
power figure comes from the workload run and adds the fixed bank budget,
so it tells nothing about idle. ``make idle-power`` simulates the routed
netlist of a database at zero delay, writes the activity of every net in
three windows, and prices each window at TT with the database's own
parasitics. This record gives its figures for the release 1.2 database of
the release run of R15 (commit 3820e04, ``metal/final.v`` and
``metal/final.spef``), measured with the script of the commit that adds
it, at 4 threads.

1. Conditions
=============

The workload is case ``random_l4_r2_8psk`` (four beams, rank two, 8PSK)
with 16 lanes. The bench of the script sends one covariance set and one
eigenvector set, configures the engine by AXI, writes START, waits for
the report, and then leaves both clocks running with no beat, no AXI
transfer and scan_en low. It checks every report word against the case,
the last word exactly 3,000 edges after START, and STATUS reading DONE with
irq high before the idle window. Each window is run again with its
activity written from its start, and the activity file is matched to the
netlist net by net and pin by pin before it is priced.

============ =========== ======= ============================================
Window       Edges       Cycles  Condition
============ =========== ======= ============================================
ingest       33-411      379     one set of each kind, no report running
report       414-3413    3,000   START write to the last report word
idle         3514-5513   2,000   from 100 cycles after the last word
============ =========== ======= ============================================

The ingest window comes before START, right after reset, because each run
of the simulator keeps one activity file and a window placed after idle
would carry the whole report and idle in every run.

2. Results
==========

The following table gives the power in each window.

============ ========= ========== ========== ============== ================
Window       Total mW  Dynamic mW Leakage mW Leakage share  Energy nJ
============ ========= ========== ========== ============== ================
ingest       22.070    20.217     1.854      8.4%           5.673
report       47.009    45.186     1.823      3.9%           95.640
idle         16.718    14.857     1.861      11.1%          22.676 (2,000 cycles)
============ ========= ========== ========== ============== ================

One report takes 95.64 nJ from the START write to the last word, of which
the banks take 7.46 nJ by their own Liberty models and leakage 3.71 nJ.
Sign-off adds a fixed 49 mW of bank budget to its workload power whatever
the banks do (95.86 mW in R15), which over 3,000 cycles would count 99.7 nJ
for the banks alone. That budget is in no figure of this record.

In idle, the free-running registers and the clock tree above them take
89% of the power. The idle power by group follows.

===================== ======= =========== ===========
Group                 Cells   Dynamic mW  Leakage mW
===================== ======= =========== ===========
clock tree and gates  439     4.871       0.021
flip-flops            14,987  9.986       0.022
other logic           73,986  0.000       0.143
banks                 13      0.000       1.676
===================== ======= =========== ===========

The idle power of each unit that draws more than leakage is given below.
Cells without a unit prefix (clock buffers, hold buffers, spares) stand
in the first row. The lanes, the collector and the quantizer, which are
gated in every release, draw leakage alone (0.052, 0.002 and 0.091 mW).

=============== ========= ============ =============
Unit            Total mW  Dynamic mW   Leakage mW
=============== ========= ============ =============
top/other       4.891     4.856        0.035
u_cov[0:7]      2.859     1.826        1.032
u_eig[0:3]      2.336     1.819        0.516
u_pack          2.033     2.033        0.001
u_select        1.157     1.156        0.001
u_ingest        1.110     1.109        0.001
u_coef          1.059     0.930        0.129
u_bcast         0.788     0.788        0.000
u_seq           0.221     0.221        0.000
u_axi           0.061     0.061        0.000
u_bridge        0.025     0.025        0.000
u_csr           0.021     0.021        0.000
=============== ========= ============ =============

A gated-off bank draws its leakage alone (128.9 uW each in its typical
Liberty model). The dynamic power of the wrapper rows is that of their
free-running request and read data registers. The two axi_clk units take
61 uW (u_axi) and 21 uW (u_csr) in idle, each under the 90 uW threshold
of section 8.6 of the specification, so both stay free-running in release
2.0.

3. Checks of the script
=======================

Every master of the netlist has a simulation model: the cells from the TT
Liberty of all three flavours, the clock gates on the zero-delay latch
model of the scan check, and the banks on their bench models. A master
without a model, an output that no model drives, a missing activity file,
a window whose length differs from the schedule and a report line that
cannot be parsed each fail the script, and each was seen to fail once.

``make idle-power-fault-activity`` runs the release 1.1 netlist and reads
its activity against release 1.2. The check refuses it (22 of 96,884 nets
missing, 67 pins toggling unlike their nets). The power tool's own
annotation would have accepted it, because every pin name of release 1.1
still exists in release 1.2.

``make idle-power-fault-gate`` ties the enable of the quantizer's gate high
in a copy of the netlist. The quantizer's idle dynamic power rises from
0.000 to 6.103 mW, and the idle total from 16.72 to 25.26 mW. The bench
still passes with the gate held open.

A run took 196 to 218 s and 6.9 GB. With activity written, the simulator
runs about 40 times slower and on one thread.

4. What failed or went unchecked
================================

The first window end ran three quarters of a period long, which the check
of the activity file's duration caught. The layout tool of the project
reads the escaped flat names of the netlist; the open timer's reader
matched 31,205 of 372,039 pins, which the annotation check refuses, so the
pricing runs in the project's layout tool alone.

The simulation has zero delay, so no glitch power is counted. The
simulator counts no toggle into or out of an unknown value, and nets stand
at an unknown value for 4.2% of the idle window's net time (18.1% in
ingest, 10.6% in report), all of them constant in idle. One RC corner, TT
at 0.7 V, and one workload case are measured. The banks' figures rest on
typical-only, data-independent Liberty models and are estimates. Clock
buffers below a unit's gate count in the first row, not in their unit.
