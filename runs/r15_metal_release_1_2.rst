.. ===========================================================================
.. r15_metal_release_1_2.rst
.. Release 1.2: NEXT_SEQ and VERSION 0x03 on the spare cells of release 1.1
.. ===========================================================================

=====================================================================
R15: release 1.2, NEXT_SEQ on the spare cells, whole sign-off
=====================================================================

Release 1.2 puts NEXT_SEQ into STATUS bits 7:4 and raises VERSION to 0x03
(Piestewa-CSI interface specification, sections 4.3 and 4.6) by rewiring
spare cells of the release 1.1 database, in metal alone. The stages and
their figures below come from the working copy at commit 3820e04 (build
folder ``build/flow``, 4 threads), unless another run is named. Section 9
gives the release run.

1. Patch
========

The patch is ``eco/patch/release_1_2.patch``, applied to the patched copy
of release 1.1. Lines added and removed by file:

================================ ========= ==============================================
File                             Lines     Change
================================ ========= ==============================================
rtl/report_packer.sv             +4 -2     frame count leaves the unit
rtl/clock_bridge.sv              +7 -3     count masked by the core reset, as the tables
rtl/csr_bank.sv                  +3 -2     NEXT_SEQ in STATUS[7:4], VERSION 0x03
rtl/csi_engine.sv                +8 -2     wiring
model/register_model.py          +13 -1    VERSION 0x03, field NEXT_SEQ, its model
tests/model/test_report.py       +20 -3    mask, wrap and ID values in the model tests
tb/csi_reference.sv              +12 -0    VERSION and NEXT_SEQ in the bench's reference
tb/csi_engine_tb.sv              +96 -11   NEXT_SEQ in every STATUS read, per-edge reads
tests/unit/control/control_tb.sv +121 -4   NEXT_SEQ through the wrap and core resets
tests/unit/quant/quant_tb.sv     +4 -1     the packer's new port connected and checked
================================ ========= ==============================================

The bench keeps the expected NEXT_SEQ for every core edge and checks bits
7:4 of every STATUS read against the entry of the edge that accepted the
read. The reset_core run reads NEXT_SEQ through a wrap from 15 to 0
(31 back-to-back reports), before and after an AXI reset alone, and at the
first edge of a core reset that falls while the count is 15. The
reset_sweep run reads STATUS at every second axi_clk edge from the fall of
core_rst_n, with the start moved by one axi_clk edge every other pair of
offsets, so that every edge is read in both phases. A copy of the RTL
without the mask fails the reset_core and reset_sweep runs and the control
unit bench, a copy with NEXT_SEQ stuck at 0 fails all twelve runs, and a
copy with VERSION 0x02 fails all twelve. These copies were run in the
simulator outside sign-off, during the change.

2. Logic on the spares
======================

The synthesis of the patched RTL differs from the release 1.1 database in
the next state of five registers, ``u_axi.s_axi_rdata[0]`` and ``[7:4]``.
The logic is given in ``eco/patch/release_1_2.map`` in the kinds that the
islands hold, on nets of the release 1.1 database, and ``eco/spare_map.py``
takes the nearest unused spare of each kind on the island that the map
names. Every new term enters the held side of the read data register's
input gate (the AO32 of bit 7, the B inputs of the OAI22 of bits 4 and 5,
the C input of the OA331 of bits 6 and 0), so the read-address paths into
the other inputs keep their length. The read term of bit 0 implies the
other input of its XOR2, which then acts as an AND with an inverted input.

======== =============== ==================================================
Gate     Spare           Function
======== =============== ==================================================
reset    i46 BUF         core reset, buffered off a loaded net
seq0..3  i47, i46 NOR2   frame count bit and not core reset
take     i45 NOR2        read of STATUS taken (bit 4)
take44   i44 NOR2        read of STATUS taken (bits 5 and 6)
hold7    i45 OAI21       held or read term of bit 7
held7    i45 NAND2       bit 7 held
read7    i46 NAND2       count bit 3 and read taken
held4    i45 AO22        bit 4 held
hold4    i45 AOI21       B input of bit 4
held5    i44 AO22        bit 5 held
hold5    i44 AOI21       B input of bit 5
hold6    i44 OAI21       C input of bit 6
held6    i44 INV         bit 6 held
either6  i44 NAND2       count bit 2 or held
unseq2   i44 INV         inverse of seq2
mapped   i45 BUF         mapped address, buffered off bit 1's path
word0    i45 NAND2       not (mapped and read taken)
read0    i45 NOR2        read of ID taken
hold0    i45 XOR2        C input of bit 0
======== =============== ==================================================

The map check simulated the rewired database against the synthesis of the
patched RTL on 4,096 patterns with the read address drawn from the
register addresses and their one-bit neighbours and the read handshake
registers biased to a taken read: 0 of 16,328 register, macro and port
targets differ, and the patterns hold 102 reads of STATUS and 112 of ID.
A first version of the check drew reads too rarely (5 STATUS reads) and
passed a map with count bit 2 in place of bit 3 in STATUS[7]; with the
bias it fails that map (``make metal-map-fault``). The simulation is a
screen: the routed netlist is proved equal to the synthesis of the
patched RTL (``make metal-equivalence`` and sign-off's equiv), and that
synthesis to the RTL.

No database cell lost its last load. Spares used: 22 of 832 logic spares,
on islands i44 (7), i45 (9), i46 (4) and i47 (2); no spare flip-flop or
tie cell is used.

3. Timing trial
===============

``make metal-trial`` times the mapping before the database changes, in
two steps. It first reads the routed release 1.1 database with its
extraction, then with placement estimates before and after the rewiring,
and projects each endpoint's slack as the extracted slack plus the
estimated change, for every register within six gates of a net that the
map joins or leaves (244 endpoints). It then routes and extracts the
mapping in metal alone on a scratch copy of the database and times it as
the metal stage does (section 5). The routed result decides: a flavour
swap in the map stands only where metal alone misses a guard, and the
trial fails a map that asks for a swap that is not needed, or that needs
one and has none. The guards are those of the recovery, setup 10 ps and
hold 9 ps, for every path through a used spare, and each scene may not
fall under its release 1.1 slack where that is under the guard.

Eleven maps were tried with the estimate alone. The first put an OR gate
between the read data cone and each register, on the nearest islands: the
projected setup slack of the five bits fell to -88 ps to -25 ps, because
the x1 spares 11 um to 42 um away drive the round trip slowly. Gates on
the held side, with the count masked next to the counter, lifted bits 4,
5 and 7 above the guard but left bit 6 and bit 0 short (-18.7 ps and
-134.7 ps), and later maps traded one bit against another across islands
i44 and i45. Taps on busy nets also cost other paths: four NOR2 inputs on
the core reset net moved ``u_ingest.slot_load[0]`` from +12.4 ps to
+2.1 ps, and a NAND2 input on ``eco_24_y`` moved ``s_axi_rdata[1]`` from
+41.5 ps to -11.6 ps, hence the two spare buffers of the final map.

The estimate kept STATUS[5], STATUS[6] and VERSION bit 0 under the guard
in metal alone, and a first release of the map (commit 997565f) moved the
nine spares on those paths to SLVT on that ground. The review of the
change (design review, finding N1) routed the same logic in metal alone
with word0 and read0 on island i45 and read7 on i46, and every path
through the spares then kept its guard; the estimate had been up to 57 ps
too pessimistic on the new core_clk to axi_clk paths (finding N4). The
trial now routes the map before it decides, and the final map needs no
swap. For the final map:

============================ ========== ============= ================
Endpoint (func, SS)          Release    Estimate,     Routed and
                             1.1        projected     extracted
============================ ========== ============= ================
u_axi.s_axi_rdata[0]         +71.6 ps   -7.1 ps       +57.9 ps (1)
u_axi.s_axi_rdata[5]         +62.9 ps   -25.6 ps      +33.9 ps (1)
u_axi.s_axi_rdata[6]         +76.5 ps   -12.0 ps      +23.5 ps (1)
============================ ========== ============= ================

(1) Worst path through the spares of that bit, from the stage's timing.

::

    estimate: 3 endpoints under their guard in metal alone, 3 with the swaps
    routed: keeps every guard
    trial: pass in metal alone, routed and extracted

4. Metal stage
==============

``eco/metal.tcl`` starts from the release 1.1 database after the
fingerprint check has matched it to ``eco/fingerprint/release_1_1.txt.gz``
(455,759 cells, fill included), applies the edits, destroys the wires of
the 44 touched nets (the new outputs, the tie nets whose pins leave them,
and the database nets that gain or lose a pin) and routes them
incrementally on M2 to M7. Fill is not removed.

::

    metal: 44 nets rewired
    metal: router violations 0, antenna violations before detailed routing 0
    metal: antenna violations after detailed routing 0
    metal: cells changed 0 of 455759, 0 spares swapped in flavour
    metal: unrouted nets 0

The new wiring is about 1,090 um long, by layer M2 66 um, M3 123 um, M4
303 um, M5 132 um, M6 434 um and M7 31 um. Sign-off counts 48 nets
rerouted, since the router also moved wires of four neighbouring nets.

5. Timing
=========

``eco/metal_timing.tcl`` times the extracted database. No scene moved by
more than 0.2 ps:

========== ============ ============ ============ ============
Scene      Setup 1.1    Setup 1.2    Hold 1.1     Hold 1.2
========== ============ ============ ============ ============
func_ss    +4.24 ps     +4.24 ps     +26.01 ps    +26.01 ps
func_ff    +208.47 ps   +208.47 ps   +5.75 ps     +5.75 ps
shift_ss   +3,401.54 ps +3,401.35 ps +26.01 ps    +26.01 ps
shift_ff   +3,683.52 ps +3,683.45 ps +9.35 ps     +9.35 ps
========== ============ ============ ============ ============

The worst path through a used spare has +23.54 ps of setup slack at SS
(through ``either6`` and ``hold6`` into s_axi_rdata[6]) and +48.76 ps of
hold slack at FF (through ``read0`` and ``hold0``). These figures are the
stage's own timer, which shares the recovery's session.

Sign-off of the working copy (``signoff run signoff/csi_engine_metal.toml
--record``, 31 passed) read the worst setup path to each changed read data
register at SS, func, as given in the following table beside release
1.1's sign-off (R14). Hold at FF to these registers stays between +23.4 ps
and +44.4 ps, as in release 1.1.

=================== ============ ============ ==========================
Register            Release 1.1  Release 1.2  Start of the worst path
=================== ============ ============ ==========================
s_axi_rdata[0]      +78.2 ps     +61.7 ps     s_axi_araddr[8]
s_axi_rdata[1]      +48.5 ps     +31.0 ps     s_axi_araddr[8]
s_axi_rdata[4]      +65.5 ps     +64.8 ps     s_axi_araddr[8]
s_axi_rdata[5]      +67.0 ps     +46.8 ps     s_axi_araddr[8]
s_axi_rdata[6]      +80.7 ps     +30.3 ps     s_axi_arvalid
s_axi_rdata[7]      +38.5 ps     +38.9 ps     s_axi_araddr[8]
=================== ============ ============ ==========================

Bit 1 is not changed but lost 17.5 ps to the load of the buffer
``mapped`` on ``eco_24_y``. The block's worst setup and hold slack stay
+2.0 ps and +8.9 ps, on paths that the change does not touch.

The rule holds paths through the used spares to the guards and each scene
to its floor, as the closure of release 1.1 did. It does not see paths
that the change slows without passing a spare: comparing the stage's
endpoint reports of both releases (3,228 func_ss endpoints listed in
both), 14 registers in u_quant and u_lane fell from between 10.0 ps and
11.2 ps to between 8.8 ps and 10.0 ps, and 15 that were already under the
guard lost up to 1.25 ps. The
review traced such a loss to coupling from the new wires on island i44
(finding N2). Every such endpoint keeps positive slack in sign-off, whose
worst path stays +2.0 ps. The comparison is not a check of the flow.

6. Spares left
==============

``make metal-spare-check`` finds 22 used and 810 unused spare logic cells,
every unused one dont_touch with all inputs on its island's tie net, and
all 104 tie nets dont_touch and driven by their tie cells. Two notes name
the AO22 spares used as AND2 gates with their B inputs kept on the tie
net. Left: 208 SDFH, 102 INV, 50 BUF, 100 NAND2, 97 NOR2, 50 AOI21, 50
OAI21, 103 XOR2 and 50 AO22. The reach of the unused spares of each kind
is given in the integration notes, section 10.4: SDFH 20.62 um, XOR2
21.31 um and INV 26.58 um, NAND2 32.89 um, and BUF, NOR2, AOI21, OAI21 and
AO22 41.2 um to 42.2 um, in 179 bins of 5.4 um near the AXI port, where
islands i44 and i45 are spent.

7. Review
=========

The change and the plan were read against the requirements by a reviewer
who had no part in them, with concrete cases worked through the RTL, the
map and the trial. The review began after the first map had already been
routed in the working copy, not before the netlist first changed as the
request asks, and ended before the release run; its findings changed the
map that the release carries. The ten findings, N1 to N10, stand in the design review
with their fixes. Findings N1 and N4 led to the final map and the routed
trial, and N2 to the comparison of section 5; the others are answered
there.

8. What failed on the way
=========================

* The first endpoint list of the trial held only the registers that the
  map drives, so the loads that the new taps put on other paths went
  unseen; the list now holds every register within six gates of a touched
  net.
* The estimate alone sent nine spares to SLVT in the first release of the
  map, a base-layer change that the routed metal-only map shows was not
  needed (section 3). That release was signed off in the working copy
  (31 passed) and its release run was stopped when the review came in.
* The metal stage first compared wires on M8 and M9 through an odb call
  that does not exist in the layout tool and stopped; sign-off's frozen
  check judges M8 and M9, and the stage no longer does.
* The first sign-off run failed goals (49 nets rerouted against a bound of
  44, which had counted only the stage's own nets), faults (the fault
  wrote its moved DEF where the command, run first without the fault,
  found no file) and record (no row in runs/signoff.csv). The bound, the
  fault and the rows were fixed, and the second run passed.

* A scan for repeated code over the changes since release 1.1's record
  found six pairs, all between the release 1.2 scripts and those of
  release 1.1 (the view rules of eco/release_1_2.mk and eco/release.mk,
  the net rerouting of eco/metal.tcl and eco/route.tcl, the readers of
  eco/spare_map.py and eco/cones.py, the guard floors of
  eco/metal_timing.tcl and eco/close.tcl, and the closing writes of three
  stages). They are left as written, since sharing them would change the
  scripts that rebuild release 1.1.

9. Release run
==============

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
3820e04 placed beside the locked limits (``/work/rel12``, build folder
``build/flow`` on an empty folder), so that the lock check of each
configuration judged them. It rebuilt release 1.0 from synthesis to its
recovered database, the release 1.1 ECO on it, and release 1.2 on that
(synthesis of the second patched copy, spare mapping, trial, fingerprint
check, metal stage), built the views of the three releases, ran the own
checks of the four databases, all of which passed, and the whole sign-off
of the four configurations, from 20:41 to 22:21 (100 minutes), beside a
CI rehearsal:

::

    SIGNOFF PASS csi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS csi_engine_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS csi_engine_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS csi_engine_metal: 32 passed; not applicable: antenna, levels
    signoff: 0 failed

The metal stage and its trial gave the figures of sections 3 to 5 again:

::

    estimate: 3 endpoints under their guard in metal alone, 3 with the swaps
    routed: keeps every guard
    trial: pass in metal alone, routed and extracted
    metal: cells changed 0 of 455759, 0 spares swapped in flavour
    fingerprint check: pass, 455759 cells match in master, place, orientation and status
    spare check: pass, 22 used and 810 unused spare logic cells, 104 tie nets in 52 islands, 2 notes, 88476 cells, reach 42.15 um (oai21)
    vt mix: 89412 cells, SLVT 9.0%, RVT 69.1%: pass
    scan: every chain delivered its pattern

Sign-off of release 1.2 in that run: frozen base_layers, M8 and M9 with 0
changes; cells added, removed, moved and resized 0, nets rerouted 48;
setup +2.0 ps at SS (func), hold +8.9 ps at FF, shift setup +3,412.5 ps;
leakage 1.792 mW and power 95.86 mW on the workload at TT; IR drop VDD
1.53% and VSS 2.15%; 89,412 placed cells at 67.1% utilization; coverage
100% of lines and 99.8% of branches; mutants 93% (28/30) and 90% (18/20),
with the same four survivors as before. The rebuilt views of the three
releases equal the committed ones, and the rebuilt pictures differ from the
committed ones in their date fields only (0 differing pixels).
