.. ===========================================================================
.. r07_own_checks.rst
.. The project's own layout checks on bad inputs
.. ===========================================================================

=======================================
R07: own checks seen to fail
=======================================

Each check that the flow adds was run once on an input made bad on purpose,
in build/backend/faults, and once on the layout of R05. The bad inputs and
the lines that the checks printed are listed below.

=================================== ========================================== =========================================
Check                               Bad input                                  Result
=================================== ========================================== =========================================
flow/checks/floorplan_check.tcl     placed DEF with the die turned to 1:2      FAIL outline 142.560 x 285.120 um is not
                                                                               2.0:1; west and east are not the short
                                                                               edges; pins not on their edges
flow/checks/vt_mix.tcl              final DEF of R04 (RTL 83bec80)             FAIL SLVT 34.9% over 32%
flow/checks/scan_shift_tb.sv        final netlist with one SI pin of chain 4   chain 4 delivers 1 where 0 is due from
                                    tied to 0                                  cycle 15 on; make scan-check exit 2
flow/checks/route_check.py          route reports with 3 router violations,    FAIL on each of the four, exit 1
                                    an unmatched constraint, an unconstrained
                                    output and -4.2 ps hold at FF
=================================== ========================================== =========================================

On R05's layout each of them passes: utilization 66.9% and every pin on its
edge and layer, 20.0% SLVT and 54.2% RVT, all eight chains flushed, and no
fault after routing. The Vt mix check fails where the mix is missed, so on
a layout that misses it the check stands in signoff/pending as
``vt-check`` with its figures until the mix is recovered. The equivalence
proof is the tool's own check and was seen to end without a proof on
R04's netlist (R05).
