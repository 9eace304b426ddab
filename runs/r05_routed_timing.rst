.. ===========================================================================
.. r05_routed_timing.rst
.. Routed timing and the equivalence proof on RTL 0a86595
.. ===========================================================================

==============================================
R05: routed timing and equivalence, RTL 0a86595
==============================================

RTL 0a86595, with the lane, collector, selector and quantizer changes of
R02, was taken through the whole flow (``make -f flow/Makefile finish gds
views``) in 2 min 40 s. Synthesis gave 80,054 cells, the die became
284.04 x 142.02 um and placement met timing with ideal clocks. The stages
gave the figures below at SS (setup) and FF (hold), with placement
estimates up to the tree, global routes for the two route rows and
extracted wires after detailed routing.

==================================== ========== ========== =========== ===========
Stage                                Setup WNS  Setup TNS  Hold WNS    Hold TNS
==================================== ========== ========== =========== ===========
placement, ideal clocks              0.0        0.0        not timed   not timed
clock tree, after repair             -7.9       -63.6      0.0         0.0
global routes                        -30.4      -677.0     -5.2        -230.9
global routes, after repair          -4.5       -13.5      0.0         0.0
detailed routes, extracted           0.0        0.0        0.0         0.0
final, filled and extracted          0.0        0.0        0.0         0.0
==================================== ========== ========== =========== ===========

Hold repair after the tree added 1,858 buffers. Global routing ended with 2
gcell edges 2 tracks over the reduced capacity that the layer adjustments
leave, with free tracks on both, and the detailed router ended with no
violation after 12.5 s. Utilization is 65.9% after placement and 66.9% on
the final layout (cells, taps and macros over the core). The Vt mix of the
final layout is 20.0% SLVT, 25.8% LVT and 54.2% RVT, within the
specification's limits.

The equivalence proof had two earlier attempts on the netlist of R04's
second run. Without the resets named, it ended after 14 min with no answer
and asked for them. With both resets named it used up its budget (exit 2)
with the note below.

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1286 s; no-proof no relation between the registers was found

On RTL 0a86595 the same job proved both the synthesized and the routed
netlist equal to the RTL in about two minutes each, and ``make equivalence``
did the same on the routed netlist of the run above:

::

    Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0, test_mode=0; the run starts from a reset ...

The proof holds scan off, lists both clocks with the rule on clock pulses
turned off, and lets an x of the reference take any value, because the
reference writer reports x values in the RTL ("x Const" and "x Index" in its
findings: case items without a default value and an index whose range is
not proved). Which index that is was not traced. The cause of the
earlier failures on the older RTL was not followed up, since that RTL is
gone. The scan shift simulation delivered its pattern through all eight
chains of the routed netlist (seven of 2,096 or 2,097 flops on core_clk,
one of 91 on axi_clk).
