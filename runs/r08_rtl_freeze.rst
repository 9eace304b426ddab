.. ===========================================================================
.. r08_rtl_freeze.rst
.. RTL freeze: cell count, areas, stack plan and outline
.. ===========================================================================

=====================
R08: RTL freeze
=====================

The RTL is frozen at commit 0a86595. The whole sign-off run of R06 passed
on it, the top-level testbench passes all ten runs with 100% of lines and
99.8% of branches covered, and no report, review finding or failing test
asks for a further RTL change. From here an RTL change needs a reason from
a report, a review or a failing test, and CI measures coverage on every
landing.

The frozen figures come from the synthesis and floorplan stages of
``make signoff BUILD=build/backend`` on that commit, and from the sign-off
run's placement figures.

=============================================== =====================
Item                                            Value
=============================================== =====================
Synthesized cells (whole netlist)               80,054
Synthesized cells without buffers and ties      79,978
Registers                                       14,775
Standard-cell area after synthesis              11,420.7 um2
Macro area (13 banks)                           12,791.9 um2
Utilization at the floorplan (cells, macros)    61.4%
Stack plan                                      six stacks
Die (width x height)                            284.04 x 142.02 um
Core (width x height)                           281.88 x 139.86 um
Placed standard cells (sign-off, no fill/taps)  90,826, 13,410.2 um2
Final utilization (cells, taps, macros)         66.9%
=============================================== =====================

The floorplan stage sizes the core from the synthesized area at 62%
starting utilization and a 2:1 outline, and snaps it to the row and site
grid, which gives the 61.4% above. A core 139.86 um tall takes the 126 um
stacks of an eigenvector bank over a covariance bank (review R7 asks for a
core of at least 130 um), so the stack plan is the six-stack one: four
stacks of an eigenvector bank over a covariance bank and two of two
covariance banks, in three face-to-face pairs.

The outline above is the one that joins the sign-off limits at RTL freeze.
It is not in the locked limits file yet, because that file is kept outside
the project.

One RTL change followed the freeze, with a failing test as its reason.
The random-start script failed four of six seeds on RTL assertions that
judged the random power-up state at the first two core edges, before the
registered reset reaches the logic (every report of every seed matched the
model). Commit 795acc0 gives ``reset_sync`` a third output, its
asynchronously asserted reset, which only the assertions read. All six
seeds then passed, and the synthesized netlist was byte for byte the same
as at 0a86595 (same SHA-256 of build/.../synth/synth.v).

The leakage recovery by Vt swaps was not run, because the routed mix
(20.0% SLVT, 54.2% RVT) already meets the specification's limits.
