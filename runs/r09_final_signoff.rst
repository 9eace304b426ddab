.. ===========================================================================
.. r09_final_signoff.rst
.. Whole sign-off of commit 795acc0 and the surviving mutants
.. ===========================================================================

==================================================
R09: whole sign-off of 795acc0, surviving mutants
==================================================

``make signoff BUILD=build/final`` rebuilt the layout of commit 795acc0
from its committed files (the synthesized netlist is byte for byte that of
0a86595, R08), ran the project's own checks (floorplan, Vt mix, scan shift,
equivalence, the four-state reset check and the six random-start seeds, all
passing) and the whole sign-off run, which ended:

::

    SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 0 failed

The figures equal those of R06 (setup +5.2 ps at SS, hold +7.8 ps at FF, IR
drop 1.39% on VDD and 1.95% on VSS), and the ``record`` check found all 16
main figures within 2% of runs/signoff.csv.

Surviving mutants
=================

The mutants check passed with 27 of 30 and 18 of 20 caught, above the bars,
but five survivors were printed:

::

    survivor 8 (all): rtl/coef_collect.sv:357: 'reset || power_first' stuck at 0 ... u_collect.wideband
    survivor 16 (all): rtl/csi_engine.sv:404: u_csr.core_reset stuck at 0 in 'gate_collect_en | core_reset'
    survivor 20 (all): rtl/beam_lane.sv:301: bit 0 of a constant inverted in 'if (reset) begin' ... first_4
    survivor 106 (control): rtl/coef_quantizer.sv:335: 'reset || quant_start' stuck at 0 ... u_quant.amplitude
    survivor 108 (control): rtl/coef_collect.sv:136: bit 0 of a constant inverted in 'if (reset) begin' ... coef_first

Survivors 16, 20 and 108 change only what a register does during reset.
The bench runs in Verilator from a zero start, where the clock gate's
enable and these flags already hold their reset values, so no run can show
them. Survivor 16 is the fault of review R5. The random-start script failed on
a copy of the top without the reset ORed into the gate enables, when that
script was written, but it is not one of the sign-off bench's runs.
Survivors 8 and 106 remove the clearing of the wideband powers and of the
quantizer's amplitudes at the start of a report. The workload run sends
eight different reports back to back, which should expose survivor 8, and
why it does not was not traced in this session. Both stay open as
weaknesses of the testbench, to be answered with better tests.
