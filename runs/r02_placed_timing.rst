.. ===========================================================================
.. r02_placed_timing.rst
.. Placed timing at SS and the RTL fixes of the long paths
.. ===========================================================================

=======================================
R02: placed timing and RTL path fixes
=======================================

The first placement (``make -f flow/Makefile place``, scan flops swapped
in, clock gates in, SS, 5% derates, 10% on the SRAMs, ideal clocks,
placement parasitics) gave the figures in the first row below. Synthesis
had found core_clk out of reach by 233 ps and relaxed the whole netlist,
so placement repair had little to start from.

The worst paths were these:

* ``u_lane[13].u_beam.sine`` to ``product_sin``: the 12 x 16 twiddle
  product in one stage, 21 gates and 562 ps of logic, -34.8 ps;
* ``u_quant.g_lane[1].y_sum`` to ``y_magnitude``, -33.5 ps;
* ``u_collect.coef_value`` to ``square_cross``, -25.5 ps;
* ``u_select.slot_power`` to ``sum_strong``, -21.0 ps.

The fixes were made in the RTL. The lane now forms the product from
shifted copies of the entry, because the twiddle magnitudes 1024, 946, 724
and 392 are each a sum of at most five signed powers of two: stage 2 picks
the rows, stage 3 reduces eleven rows to a sum and a carry word, stage 4
adds them, and the accumulator still adds once a cycle. The collector's
square became a carry-save squarer with the final add in the next stage,
and the wideband add got a stage of its own (one cycle of the 216-cycle
allowance). The selector reduces the chosen powers to a carry-save pair
before the one 40-bit add of the metric. The quantizer registers the
strongest coefficient's power with its decision and its sector comparison
was simplified.

The table gives the three placements, each from ``make -f flow/Makefile
place`` with its own build folder.

============================================ ======== ========= ======= ============================
RTL                                          WNS (ps) TNS (ps)  Failing Synthesis estimate
============================================ ======== ========= ======= ============================
83bec80, quantizer of the same hour          -34.8    -9,100    837     out of reach by 233 ps
quantizer b29e63d, engine unchanged          0.0      0.0       0       out of reach by 29 ps (lane)
0a86595, quantizer and engine fixes          0.0      0.0       0       out of reach by 124 ps (u_quant)
============================================ ======== ========= ======= ============================

The quantizer's changes alone already brought the placement to zero, and
placement repair then leaves every unit at about +5 to +10 ps, which hides
the margin that the engine fixes gained. With the quantizer left out of synthesis at a 560 ps clock, the lane's worst
path went from -158 to -83 ps and the collector's square from -149 to
-57 ps, which shows the gain of the RTL changes apart from the quantizer.
The quantizer's paths now hold synthesis out of reach, and eight of the ten
worst placed endpoints (all met, 4.8 to 8.8 ps) are in ``u_quant``.

axi_clk was met in both runs. These are placement estimates before the
clock tree, and the quantizer's paths are the next to watch.
