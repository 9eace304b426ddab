.. ===========================================================================
.. eco.rst
.. Release 1.1 engineering change
.. ===========================================================================

=============================================
Piestewa-CSI release 1.1 engineering change
=============================================

1. Change
=========

Release 1.1 adds a frame sequence number, SEQ, to bits 63:60 of word 0 of
the report frame, so that the uplink encoder can see a lost or repeated
report, and raises ID.VERSION from 0x01 to 0x02. The field is defined in
the Piestewa-CSI interface specification, section 5.1, and the release in
the Piestewa-CSI specification, section 11.

SEQ counts the frames whose last word has been sent since the last core
reset, modulo 16. Every frame counts, whether VALID is 1 or 0. A core
reset clears the count, so a frame that it cuts off is not counted, and an
AXI reset alone leaves it unchanged.

The change is made as an engineering change (ECO) on the routed database of
release 1.0, not by a new run of the flow. The RTL, testbench, constraints
and layout scripts of release 1.0 stay as they are, so that ``make
signoff`` still rebuilds release 1.0 and signs it off with its two
configurations. The same database also receives spare cells, since release
1.0 has none, so that a later fix can be made in metal only.

2. RTL and test patch
=====================

The change to the RTL, the reference model, the generated cases and the
testbench is one patch, ``eco/patch/release_1_1.patch``, for ``patch -p1``.
``make eco-source`` copies the design's sources into the build folder and
applies the patch to the copy. The patched RTL changes two units:

* ``u_pack`` (report_packer.sv) gains a 4-bit count of sent frames. It
  advances at the edge that loads word 15 and clears on the core domain's
  registered ``reset``. Word 0 takes the count in bits 63:60.
* ``u_csr`` (csr_bank.sv) returns VERSION 0x02.

The count uses the registered ``reset`` like every other register of
``u_pack``, so it is a synchronous reset and the new flops can be scan
flops without a reset pin.

3. Database steps
=================

The ECO starts from the recovered database of release 1.0 and runs as a
sequence of scripted stages, each of which saves its database.

1. Synthesis of the patched RTL with the synthesis script of release 1.0.
   The result is the reference netlist of the ECO's equivalence check.
2. Cone transfer. The registers of both netlists are matched by name.
   Each register input of the new netlist is compared with that of the
   database by simulation on 4,096 patterns of values on the register
   outputs, ports and macro outputs. Each word of 64 patterns of a bus is
   drawn with a chance of a one between 1/256 and 255/256, so that a
   decode of a whole bus, such as one register address, is also reached.
   A register whose input differs, and a register that only the new
   netlist has, is changed. The fan-in cone of each changed register is
   taken from the new netlist back to registers, ports and macro outputs,
   and wherever a net of the cone has the same simulated values as a net
   of the database, no deeper in logic than the new netlist's, the
   database's net is used and the cone stops there. Nets of the changed
   register's old cone are taken first, then the shallowest and nearest.
   A port is taken at the output of its input buffer. Cells of the old
   cone that drive nothing afterwards are removed. Every cell and net
   that the database already has keeps its name. New cells and nets are
   named with the prefix ``eco_``. The netlist after the transfer is
   proved against the synthesis of the patched RTL before placement.
3. Placement. Each new cell is placed at the mean position of the pins
   that it connects to, and legalized into free sites with every base cell
   locked. Filler cells are removed before and inserted again after.
4. Scan. The new registers become scan flip-flops of the kit's RVT flavour.
   ``u_pack`` has no clock gate in release 1.0: its registers are clocked
   by leaf nets of the core_clk tree. Each new flip-flop takes the clock
   leaf and scan enable of the nearest scan flip-flop of ``u_pack`` and
   joins that flip-flop's chain just ahead of it. The chain table of the
   ECO database gives the new lengths for the scan shift check.
5. Spare cells. Islands of spare cells are spread over the standard-cell
   rows, about 1% of the cells in all, so that every standard cell lies
   within about 25 um of an island. Each island holds scan flip-flops,
   inverters, buffers, two-input NAND and NOR gates, AOI and OAI gates,
   XOR gates and 2:1 multiplexers or their nearest equivalent in the kit,
   all RVT, with every input tied through a tie cell of the island and
   every output open. They are marked dont_touch and join no clock tree or
   scan chain.
6. Routing. Global routing runs incrementally, the wires of every net
   whose pins changed are removed, and detailed routing connects them.
   Fill, extraction and the netlist follow.
7. Closure. Setup and hold are timed at SS and FF in modes func and shift
   with the guards of the leakage recovery (10 ps of setup, 9 ps of hold).
   A path through a new cell must keep both guards. Any other path may
   not fall under the guard, or under its slack after the leakage
   recovery where that was lower already (func at SS: 3.60 ps of setup,
   func at FF: 5.75 ps of hold, in the recovery's own timing). Each new
   cell starts in RVT, and the cells of a path under its floor move one
   flavour faster in each round, new cells first, then one cell of the
   database a round. A swap that puts a hold path under its floor is
   taken back. No hold path needed mending.

4. Sign-off
===========

The ECO database has its own configuration, ``signoff/csi_engine_eco.toml``,
which includes the same locked limits. Its equivalence check compares the
database with the resynthesized patched RTL, and its rtl check with the
patched RTL. Its [frozen] table starts from the recovered database of
release 1.0 and keeps the ports, pin shapes and order, the outline, the
placement of every base cell, and the power grid on M8 and M9. The
placement item counts the cells of the start database that moved or are
gone, so the cells that the ECO adds, the cells of the new cones and the
spare islands, are no items of it: entries naming them matched nothing, and
sign-off fails an ``except`` entry that matches nothing. The ``except``
list therefore names only the 17 cells of the old cones that the ECO
removed, with that reason, and the added cells are bounded by the goals
below. Its own goals bound the cells added and resized, the nets rerouted
and the leakage at TT at the figures that the ECO reached.

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) of
release 1.1 are built from the ECO database. The committed LEF and Liberty
of release 1.1 are held by the ECO configuration, and those of release
1.0 by its own.

5. Tests and make targets
=========================

The patched sources are checked at every landing. ``make test`` runs
``make eco-units``, which applies the patch and runs the model tests and
the unit benches of the patched copy, and ``make eco-bench``, which runs
sign-off's lock, design and bench checks of the ECO configuration on the
patched RTL and testbench. The patched control and quantizer benches fail
on the RTL of release 1.0 (two failing runs each, seen when both units'
RTL of release 1.0 was put into a patched copy). The ECO stage needs the recovered database, which ``make
test`` does not build, so the stage and its checks run in ``make signoff``
alone. The targets are listed in the following table.

========================== ==================================================
Target                     Action
========================== ==================================================
eco-source                 copies the sources and applies the patch
eco-synth                  synthesizes the patched RTL
eco-cones                  finds the changed cones (eco/cones.py)
eco-insert                 inserts, places and stitches the new cells
eco-spares                 adds the spare islands
eco-route                  routes the changed nets, fills, extracts
eco-close                  closes setup and hold, writes the ECO database
eco-gds, eco-views         GDS and hand-off views of the ECO database
eco-views-commit           copies LEF and Liberty to views/release_1_1
eco-checks                 the own checks of the ECO database
eco-units                  model tests and unit benches of the patched copy
doc/eco_spares.png         the picture of the spare islands
========================== ==================================================

The own checks of the ECO database are the equivalence of the netlist
after the transfer and of the final netlist with the synthesis of the
patched RTL, and of that synthesis with the patched RTL, the floorplan
check with the spares, the Vt-mix check, the scan shift simulation
through the new chain lengths, and the four-state and random-start runs of
the patched bench.
