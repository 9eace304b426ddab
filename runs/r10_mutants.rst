.. ===========================================================================
.. r10_mutants.rst
.. Better tests for the five surviving mutants of R09
.. ===========================================================================

==========================================
R10: the surviving mutants of R09
==========================================

R09 ended with five survivors of the mutants check (numbers 8, 16, 20, 106
and 108). Two runs were added to the top-level testbench, both starting
from the simulator's own seeded random initialization, and each survivor
was traced in the mutated netlist of R09's run
(build/signoff/full/mutants/mutated.v). Survivor 16 is now caught. The
other four change a register only in a state that is always overwritten
before any output depends on it, so by the reasoning and runs below no
test can show them. That was not proved formally.

New runs
========

The bench's run list in design.json gained two entries:

::

    +test=power_up +verilator+rand+reset+2 +verilator+seed+6
    +test=reset_sweep +verilator+rand+reset+2 +verilator+seed+15

``power_up`` checks the reset value of every register, sends two reports
back to back, and sends one more after a minimum core reset. ``reset_sweep``
begins the same way and then cuts 19 reports with a minimum core reset
whose first edge in the logic falls on each edge of two windows: 8 edges
around an update of the wideband power of layer 0, coefficient 2 (2,279 to
2,286 edges after START) and 11 edges over the quantizer's wideband
amplitude count (2,857 to 2,867). A whole report, checked against the
model, follows each cut. The windows are placed for 16 lanes.

When a ``+verilator+`` option is given twice, Verilator takes the last one
(checked on a two-register test). The mutants check puts
``+verilator+seed+1 +verilator+rand+reset+1`` in front of a run's own
options, so its mutant runs start from the random state of the run's own
seed, not from all ones. Gate-level simulation appends its own options
after them, so on the netlists the two runs start from that check's three
random states and all ones, like every other run.

Survivor 16
===========

Survivor 16 takes the core reset out of the collector's clock-gate enable,
the fault of review finding R5. From a zero start every register of the
collector already holds its reset value. From a random start the collector
keeps its power-up state when its gate stays closed through the reset, as
it does when ``gate_collect_en`` powers up at 0, and the first report is
built from that state. In both new runs the mutant fails the first
report. The mutants check's own run of it
(build/signoff/bench-mutants/mutants/runs/16.log) printed:

::

    ERROR at 2317.065 ns, core edge 3417: report word 0 is 0000001138b87471, expected 0000004038b87471
    ERROR at 2317.743 ns, core edge 3418: report word 1 is 787abdb37c973dba, expected 9c7b96f72609e097

The two seeds were chosen from 16 tried on a local build of the bench on
R09's mutated netlist, where the mutant failed 10 of them. A copy of the
RTL with the reset taken out of one gate enable at a time (build/tb/mutants)
gave the following results for the two runs. In 16 seeds of power_up,
the copy without the reset in the lanes' gate failed 6, the collector's 7,
the quantizer's 9 and each bank wrapper's none.

==================================== ========================= ========================
Gate without the reset               power_up, seed 6          reset_sweep, seed 15
==================================== ========================= ========================
lanes                                fails                     fails
collector                            fails                     fails
quantizer                            fails                     passes
each bank wrapper (three copies)     passes                    passes
==================================== ========================= ========================

No run shows a bank wrapper's reset, and from the wrapper's RTL none can.
The wrapper's request registers run on the ungated clock and are reset
there, and its gate clocks only the macro, so the reset in that enable adds
only macro edges with the chip enable low.

Survivors 8 and 106
===================

The check describes these two as the clearing of the wideband powers and
of the quantizer's amplitudes being removed, which the workload's second
report would show. The mutated netlist shows a smaller change. In the netlist that
the check mutates, the ``if`` and ``else if`` give each element a clear
enable and an update enable masked by the clear, and the mutant removes
that mask for one element only: ``u_collect.wideband[2]`` (layer 0,
coefficient 2) for survivor 8 and ``u_quant.amplitude[1][3]`` (layer 1,
coefficient 3) for survivor 106. The clear still acts, but an update at
the same edge now wins. The fault shows only where a clear and an update
of that element meet at one edge and no clear follows before the value is
read, and no reachable state gives that:

* ``power_first`` comes with the first coefficient of a report, and no
  earlier coefficient can be in the collector's pipeline, because the
  collector's clock stops one edge after ``quant_start``, once the pipeline
  has drained.
* ``quant_start`` finds the quantizer idle, because its clock stops only
  after ``quant_done``, long after the count.
* A core reset can meet an update at its first edge. The registered reset
  lasts at least two edges (a pin low for n cycles gives n + 1, and a
  shorter pulse gives two), and the reset in the gate enable gives the unit
  every one of them, so the second edge clears the element. Only in test
  mode, where the synchronizer is bypassed, can a reset last a single edge,
  and then the next report's own clear comes before any read.

``reset_sweep`` reaches the meeting. A probe bound into a local build (not
committed) printed the clear meeting the update of ``wideband[2]`` 2,283
edges after START, and meeting the count at each of steps 5 to 11. In the
mutated netlist with mutant 8, ``wideband[2]`` held 5,536,300 for one edge
after the first reset edge and was cleared at the second. With mutant 106,
``amplitude[1][3]`` counted up at the first reset edge and was cleared at
the second. Every report of both runs matched the model. No case in
tests/cases could show these mutants, so none was added.

Survivors 20 and 108
====================

These two give lane 0's ``first_4`` and the collector's ``coef_first`` a
reset value of 1. ``first_4`` makes lane 0's accumulator start from zero,
and ``coef_first`` clears the wideband powers three stages later. The flag
that the reset sets is held while the unit's gate is closed and acts at
the first edges after the gate opens for the next report, before the first
entry or coefficient of that report arrives with its own flag, which
starts the accumulator or clears the powers again. A probe in
``power_up`` on the mutated netlist, with each mutant on, showed
``first_4`` at 1 from edge 3 until edge 440, when the lanes' gate opened,
with the report's first entry at edge 446, and ``coef_first`` at 1 until
edge 2,654, 20 edges ahead of the first coefficient. Neither mutant changed
an output in the runs, and by the reasoning above neither can from a
reachable state. No formal proof was made. The check's own proof did not
finish in its time, and none was written here.

Results
=======

``signoff run signoff/csi_engine.toml -D build=build/final --only
lock,design,bench,coverage,mutants --out build/signoff/bench-mutants``
passed:

::

    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 246 s
            note: survivor 8 (all): rtl/coef_collect.sv:357: 'reset || power_first' stuck at 0 ...
            note: survivor 20 (all): rtl/beam_lane.sv:301: bit 0 of a constant inverted in 'if (reset) begin' ...
            note: survivor 106 (control): rtl/coef_quantizer.sv:335: 'reset || quant_start' stuck at 0 ...
            note: survivor 108 (control): rtl/coef_collect.sv:136: bit 0 of a constant inverted in 'if (reset) begin' ...

The survivors before and after the new runs are listed in the following
table.

========= ============================================== ============ ===========================================
Mutant    Change in the mutated netlist                  R09          R10
========= ============================================== ============ ===========================================
8         update of wideband[2] wins over the clear      survived     survived, no output can show it
16        no reset in the collector's gate enable        survived     caught by power_up, seed 6
20        lane 0 first_4 reset to 1                      survived     survived, no output can show it
106       count of amplitude[1][3] wins over the clear   survived     survived, no output can show it
108       coef_first reset to 1                          survived     survived, no output can show it
========= ============================================== ============ ===========================================

The figures of the two runs are given in the following table.

=============================== ===================== =====================
Figure                          R09 (build/signoff/   R10 (build/signoff/
                                full)                 bench-mutants)
=============================== ===================== =====================
Mutants caught, all             27 of 30 (90%)        28 of 30 (93.3%)
Mutants caught, control         18 of 20 (90%)        18 of 20 (90%)
Lines, branches                 100%, 99.8%           100%, 99.8%
Bench runs, RTL time            10, 4.5 s             12, 6.2 s
Report latency                  3,000 cycles          3,000 cycles
=============================== ===================== =====================

The draw is the same as R09's, with the same 50 mutants and the same
changes, compared by number, draw and change. The run that catches a
mutant first depends on the order in which the check tries the runs, and
26 mutants that start_rules or workload caught in R09 were caught first by
power_up.
The same command run once before the last edit of a testbench comment
gave the same verdicts for all 50 mutants.

``signoff run signoff/csi_engine.toml -D build=build/final --only gatesim
--out build/signoff/bench-mutants-gatesim`` passed all 24 items in 237 s,
so each of the 12 runs passed on the synthesized and the final netlist
from three random states and from all ones. ``make xcheck`` and ``make
random_start`` passed (six of six seeds). Both new runs also passed in the
simulator of ``make random_start``, from its random states of the design
with seeds 1 to 3.

Not run or not checked
======================

The whole sign-off was not run. The sweep windows hold the meetings only
at 16 lanes, and at 8 lanes the runs still check the reports but miss
them. The probes, the bench builds on the mutated netlist and the RTL
copies without a gate's reset were local Verilator builds with the
sign-off bench's options under build/tb/mutants, and none of them is
committed.

Survivors 8, 20, 106 and 108 stand as mutants that no test can catch, on
the reasoning and runs above, without a formal proof. The bank wrappers'
ORed reset is shown by no run.
