.. ===========================================================================
.. r03_clock_tree.rst
.. Bank clock lead, axi_clk balance and the tree's cells
.. ===========================================================================

=============================================
R03: clock trees, bank lead and axi_clk delay
=============================================

The clock tree stage was built on the placement of R02's first row (RTL
83bec80 with the quantizer of the same hour, placed WNS -34.8 ps with ideal
clocks), with SS and FF loaded and repair after the tree. Each row of the
table below is one run of ``flow/cts.tcl`` in its own build folder.

The tree builder's own tree clocked the thirteen banks at the registers'
latency (about 250 ps at SS), because it balanced their clock pins through
the wrappers' gates like any sink. axi_clk got a tree of its own of 55 ps
against 240 ps for core_clk, and the START path from ``u_csr`` to
``u_bridge`` missed hold by 117 ps:

::

    Startpoint: u_csr.start_pulse$_DFF_P_ (axi_clk)
    Endpoint: u_bridge.start_seen$_DFF_P_ (core_clk)
      48.61   clock network delay (propagated)   launch
     249.42   clock network delay (propagated)   capture
    -116.56   slack (VIOLATED)

Three ways to clock the banks early were tried. Moving each bank's gate up
its branch of the register tree put the gates' long wires on the upper
nets and slowed the whole tree from a mean of 237 ps to 362 ps, leaving the
banks 150 ps early. Taking the gates off the tree before it is built and
feeding them from a branch of their own that leaves core_clk at the port
kept the register tree as it was, but the kit's ICGx1 that the RTL places
in each wrapper drove the macro clock pin with a slew of 428 ps, and the
banks came 100 ps late, which took 11,031 hold buffers. With the bank gates
sized to ICGx4 the branch gives a lead of 44 to 63 ps with no delay buffer,
and hold repair needed 1,277 buffers.

axi_clk is now delayed at its root by buffers of the tree's flavour until
its registers arrive at the mean of the core_clk registers that exchange
data with them (53 registers). Nine buffers leave it 0.4 ps from that mean.
The builder's own choice of buffers, of all three flavours, gave 231 to
244 ps of insertion at SS, LVT buffers alone 251 to 266 ps and SLVT
buffers alone 220 to 232 ps. The tree is built of SLVT buffers alone (about
600 cells), so that its branches also scale alike between corners.

The table gives the figures at SS with placement parasitics after repair.

=============================== ========= =========== ============ =============
Bank clocks                     WNS (ps)  TNS (ps)    Bank lead    Hold buffers
=============================== ========= =========== ============ =============
gates moved up the tree         -53.3     -10,876     150 ps       1,172
own branch, ICGx1 gates         -59.0     -22,835     -100 ps      11,031
own branch, ICGx4 gates         -53.1     -15,480     44 to 63 ps  1,277
=============================== ========= =========== ============ =============

The setup misses of these runs lie in the quantizer's comparator chain
(``u_collect.wideband`` to ``u_quant.pair_upper``), which R02's RTL changes
removed. The 5% derates on a 240 ps tree cost about 20 ps on paths whose
clocks part at the root, which is why the tree's insertion is kept short.
The clock-pin slew at TT on the final layout of R05 is 44 ps at most
(``u_cov[0]``), within the 60 ps that sign-off allows. Hold in shift mode
was not judged in these runs.
