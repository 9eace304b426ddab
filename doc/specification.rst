.. ===========================================================================
.. specification.rst
.. Piestewa-CSI design specification
.. ===========================================================================

==============================
Piestewa-CSI specification
==============================

1. Design
=========

Piestewa-CSI computes a Rel-15 Type II CSI report (TS 38.214, clause
5.2.2.2.3) for one downlink carrier of a handset modem. The antenna
configuration is fixed at 32 CSI-RS ports, N1 = N2 = 4 with two
polarizations, O1 = O2 = 4, up to L = 4 beams, rank 1 or 2 and 19 subbands.
The block is one flat ASAP7 level named ``csi_engine``, clocked at
1.47456 GHz, with thirteen SRAM macros. At 16 lanes it synthesizes to
80,041 standard cells and places 88,434, against the planned 80,000
(run records R08 and R12). Release 1.1 adds 42 cells net by its
engineering change and 936 spare cells, and places 89,412 (run record
R14). Release 3.0 is a faster speed grade of release 2.0 on the same
outline, with core_clk at 1.59744 GHz (section 2.1). Release 4.0 is release
3.0 on a compact outline (section 7.1), and release 5.0 is a new layout of
release 4.0 with two RTL fixes (section 11).

Channel estimation sends covariance and eigenvector sets on the west
stream, and the block stores them in SRAM. On a START command a beam search
runs over the 256 oversampled DFT beams in 16 orthogonal groups, and the
group whose L strongest beams carry the most power wins. The same lanes then
project the eigenvectors of the 19 subbands onto the chosen beams. A
quantizer turns the stored coefficients into wideband amplitudes, subband
amplitudes and phases, and a packer sends a 16-word report on the east
stream at a fixed cycle. Control and status use AXI4-Lite on the north
edge. The ports, the register map and the report frame are given in the
interface specification (doc/interface.rst).

The units and their instance names are listed in the following table.

========================= ==================================================== =========
Instance                  Function                                             Clock
========================= ==================================================== =========
u_axi                     AXI4-Lite slave adapter                              axi_clk
u_csr                     registers, shadow configuration, status, interrupt   axi_clk
u_bridge                  START and event transfer between the clocks          both
u_ingest                  west stream receiver, buffer table, bank writes      core_clk
u_cov[0:7]                covariance bank wrappers, one per carrier            core_clk
u_eig[0:3]                eigenvector bank wrappers                            core_clk
u_seq                     report sequencer and fixed-latency counter           core_clk
u_bcast                   bank read multiplexer and broadcast registers        core_clk
u_lane[0:LANES-1]         rotate-and-accumulate lanes                          core_clk
u_select                  top-L selection and group decision                   core_clk
u_collect                 coefficient rounding, store writes, wideband power   core_clk
u_coef                    coefficient store wrapper                            core_clk
u_quant                   strongest coefficient, amplitude and phase           core_clk
u_pack                    report frame assembly and east stream                core_clk
========================= ==================================================== =========

SRAM macros, clock gates and reset synchronizers are instantiated only
inside the wrappers ``sram_256x64``, ``sram_256x128``, ``sram_64x256``,
``clock_gate`` and ``reset_sync``.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks come from the chip's clock controller and share one source.
Their rising edges are aligned at every second core_clk edge.

=========== ============ ================== ================= ================
Clock       Period       Frequency          Setup uncertainty Hold uncertainty
=========== ============ ================== ================= ================
core_clk    678.168 ps   1474.56 MHz        20 ps             8 ps
axi_clk     1356.336 ps  737.28 MHz         40 ps             8 ps
=========== ============ ================== ================= ================

Release 3.0 is the same block at a faster speed grade, 13 and 6.5 times
the 122.88 MHz sample rate, with the clocks of the next table. The
uncertainties, the port budgets, the corners, the outline and every cycle
of the ports and registers are those of release 2.0, so one report of
3,000 cycles takes 1.878 us instead of 2.035 us. Releases 4.0 and 5.0 run
at the same grade.

=========== ============ ================== ================= ================
Clock       Period       Frequency          Setup uncertainty Hold uncertainty
=========== ============ ================== ================= ================
core_clk    626.001 ps   1597.44 MHz        20 ps             8 ps
axi_clk     1252.003 ps  798.72 MHz         40 ps             8 ps
=========== ============ ================== ================= ================

Paths between the clocks are timed as synchronous paths of one core_clk
period in both directions, and no synchronizer sits on them. START crosses
as a pulse one axi_clk cycle long. The core samples it at two consecutive
core_clk edges and acts on the first edge at which it is high, so a START is
taken exactly once. A toggle is not used, because a reset of one domain
alone would leave the two copies unequal and start a report that nobody
asked for. An event from the core (done, a missing buffer, a stream error)
is held for two core_clk cycles, so that exactly one axi_clk edge samples
it.

2.2 Resets
----------

Each clock has its own active-low reset pin, ``core_rst_n`` and
``axi_rst_n``. Each pin enters a ``reset_sync`` wrapper, which contains two
flip-flops of the kit's asynchronous-reset type (DFFASRHQNx1). Their output
asserts as soon as the pin falls and releases after two clock edges once the
pin has risen. Two plain flip-flops on the same clock follow it:

* ``reset_early`` is the synchronizer output delayed by one edge. It forces
  the domain's ready outputs low (``est_ready`` in the core domain,
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` in the AXI
  domain). The ready registers are cleared by ``reset`` and load 1 one edge
  after it falls, so the readies are also low in the first cycle after the
  logic leaves reset.
* ``reset`` is ``reset_early`` delayed by one more edge. It is the only
  reset seen by the domain's logic, by the ORed clock-gate enables, and by
  the other domain (STATUS.CORE_RESET).

``reset`` therefore rises at the second edge after the pin falls, and the
logic clears at the third, in step with the domain's clock. No flop outside
the synchronizer is ever reset asynchronously. Because the readies fall one
edge before the logic enters reset, every transfer that a port accepts is
taken by logic that is not in reset at that edge. ASAP7 scan flip-flops
have no reset pin, so every reset outside ``reset_sync`` is synchronous.

Each clock-gate enable is ORed with its domain's ``reset``, so registers
behind a gate see clock edges throughout the reset.

The effects of one reset alone are as follows.

* ``core_rst_n`` stops a running report, drops ``rpt_valid`` without
  ``rpt_last``, clears every buffer valid flag and lock, and holds
  ``est_ready`` low. STATUS.CORE_RESET reads 1 while the core logic is in
  reset. If a START was pending (accepted but not finished), the AXI domain
  sets ABORTED and clears PENDING at the first axi_clk edge that sees
  CORE_RESET. A START written while CORE_RESET reads 1 is ignored and sets
  START_IGNORED.
* ``axi_rst_n`` returns every register to its reset value and holds ``irq``
  and the AXI ready outputs low. ``irq`` falls at the edge at which
  ``reset`` rises, one edge after the readies. A running report completes
  on the east stream. Its done event is dropped if it arrives while the AXI
  domain is in reset. BUSY is a live view of the core, so software can see
  the running report after the reset ends, and a START is ignored until
  BUSY falls.

2.3 Minimum reset length
------------------------

The minimum low time of each reset pin is four cycles of its own clock:
2.713 ns for ``core_rst_n`` and 5.425 ns for ``axi_rst_n`` (2.504 ns and
5.008 ns at the 1.59744 GHz grade). The derivation is below. A pin held low for n cycles keeps ``reset`` high for at least
n + 1 cycles.

* The clock gates need ``reset`` high for two cycles: one for the gate's
  latch to open on the ORed enable and one gated edge for the registers.
* The AXI domain must see CORE_RESET at one axi_clk edge at least, which
  needs two core_clk cycles of ``reset``.
* The core pipeline, the lanes and the bank wrappers clear at one edge of
  ``reset``, and a bank wrapper's input register drops the access at the
  same edge.
* The START pulse is one axi_clk cycle (two core_clk cycles) long. A
  ``core_rst_n`` of four core cycles covers the whole pulse, so a START in
  flight is either taken before the reset or dropped with ABORTED set.
* An ``axi_rst_n`` of four axi_clk cycles keeps the AXI logic in reset for
  five, longer than any AXI response (one cycle) and the START pulse.

Four cycles leave one cycle of margin above the three that these items
need, and the testbench applies each reset at exactly four cycles, alone
and together.

2.4 Modes
---------

================ ============= ========= =====================================
Mode             test_mode     scan_en   Clocks
================ ============= ========= =====================================
func             0             0         core_clk 678.168 ps, axi_clk 1356.336 ps
                                         (626.001 ps and 1252.003 ps in releases 3.0 to 5.0)
shift            1             1         both 5.0 ns (200 MHz) from the tester
================ ============= ========= =====================================

In test mode each ``reset_sync`` passes its pin straight through, so that
the tester controls the reset. All flip-flops but the eight in the reset
synchronizers are scan flip-flops in eight chains, and no chain mixes
core_clk and axi_clk. The clock gates take ``scan_en`` on their test enable.
Bank chip enables are held low while ``scan_en`` is 1.

3. Data flow
============

Covariance and eigenvector sets arrive on the west stream (formats in the
interface specification). ``u_ingest`` writes each set into the buffer that
the buffer table assigns (section 6). On START, ``u_seq`` commits the
configuration, has ``u_ingest`` lock the covariance buffer and eigenvector
slot of CONFIG.CARRIER, and runs a fixed schedule (section 5).

During beam search ``u_seq`` reads the locked covariance buffer one word
every second cycle. ``u_bcast`` selects the bank, splits the word into its
two entries and broadcasts one entry a cycle, with its element indices and
flags, through a register tree to every lane. Each lane computes the beam
power of one beam. At the end of each pass the lane results move into a
shift chain of hold registers and leave one a cycle towards ``u_select``,
while the next pass runs.

``u_select`` keeps the L strongest beams of each group, sums them, and
keeps the best group. After the last group it sorts the chosen beams by
ascending index and gives them to the lanes. During projection ``u_seq``
reads the two layer banks of the locked eigenvector slot one word every
fourth cycle, and ``u_bcast`` broadcasts one port a cycle. Each lane
computes the real or imaginary part of one coefficient. ``u_collect`` rounds
each result to 16 bits, assembles one store word for each subband and layer
in ``u_coef``, and sums the wideband power of each coefficient.

``u_quant`` then finds the strongest coefficient of each layer, quantizes
the wideband amplitudes, reads the store back and quantizes the subband
amplitudes and phases. ``u_pack`` assembles the 16-word frame and sends it at
fixed cycles.

4. Arithmetic
=============

Every number in this section is exact. The reference model in model/
implements the same rules, and the report must match it bit for bit.

4.1 Number formats
------------------

=============================== ========================================
Quantity                        Format
=============================== ========================================
Covariance, eigenvector entry   16-bit two's complement real and imaginary
Twiddle C_k, S_k                12-bit two's complement
Lane accumulator                40-bit two's complement
Stored coefficient              16-bit two's complement real and imaginary
Wideband power                  37-bit unsigned
=============================== ========================================

4.2 Twiddles
------------

The twiddle w_k = exp(j 2 pi k / 16) is stored as C_k = round(1024 cos(2 pi
k / 16)) and S_k = round(1024 sin(2 pi k / 16)). The table gives k = 0 to 7.
For k = 8 to 15, C_k = -C_(k-8) and S_k = -S_(k-8).

=== ====== ======
k   C_k    S_k
=== ====== ======
0   1024   0
1   946    392
2   724    724
3   392    946
4   0      1024
5   -392   946
6   -724   724
7   -946   392
=== ====== ======

4.3 Beams and elements
----------------------

Element e (0 to 15) of one polarization has e = 4 n1 + n2 with n1, n2 in
0 to 3. Port p (0 to 31) is element p mod 16 of polarization p div 16.

Beam (m1, m2), m1 and m2 in 0 to 15, has the phase index phi_e = (m1 n1 +
m2 n2) mod 16 at element e, so its steering vector is b_e = w_(phi_e).
Group g (0 to 15) has q1 = g div 4 and q2 = g mod 4. Beam u (0 to 15)
inside the group has u1 = u mod 4 and u2 = u div 4, and ::

    m1 = 4 u1 + q1,   m2 = 4 u2 + q2.

The beam index u = 4 u2 + u1 equals the index n = N1 n2 + n1 of the Type II
codebook, so ascending u is the codebook's order of beams.

4.4 Beam power
--------------

Covariance entry R(e, f) is given for e <= f. Entry t (0 to 135) of a set is
R(e, f) in row-major order of the upper triangle: t = 0 is R(0, 0), t = 15 is
R(0, 15), t = 16 is R(1, 1), and t = 135 is R(15, 15). For each entry the
lane of beam (m1, m2) uses ::

    k = (phi_f - phi_e) mod 16 = (m1 (n1_f - n1_e) + m2 (n2_f - n2_e)) mod 16

and weight a = 1 when e = f, a = 2 when e < f, and adds ::

    acc = acc + a (C_k x_re - S_k x_im)

where x is R(e, f). The first entry of a pass starts from zero. After 136
entries the accumulator holds 1024 times b^H R b, the beam power. Its
magnitude is below 2^34 for any input, so 40 bits never overflow. Beam
powers are signed and are compared as signed values.

4.5 Group decision
------------------

For each group g, the L beams of largest power are chosen. A tie between
beams goes to the lower u. The group metric is the sum of the chosen powers
(below 2^36 in magnitude, held in 40 bits). The group of largest metric
wins, and a tie goes to the lower g. The report gives the winner as
i1,1 = (q1, q2).

The chosen beams are sorted by ascending u into n_0 < n_1 < ... < n_(L-1).
Beam index b (0 to L-1) of a coefficient refers to n_b. The combinatorial
index is ::

    i1,2 = sum over b = 0 .. L-1 of C(15 - n_b, L - b)

where C(x, y) is the binomial coefficient, and 0 when x < y.

4.6 Projection
--------------

For layer r (0, 1), beam b, polarization pol (0, 1) and subband s (0 to 18),
with v the eigenvector entry of port 16 pol + e, the lane of the real part
uses k = (-phi_e) mod 16 and the lane of the imaginary part uses
k = (-phi_e - 4) mod 16, both with weight 1::

    acc_re = sum over e of (C_k v_re - S_k v_im),   k = (-phi_e) mod 16
    acc_im = sum over e of (C_k v_re - S_k v_im),   k = (-phi_e - 4) mod 16

This is 1024 times the projection b^H v of the polarization's 16 entries.
Each sum is rounded to 16 bits by ::

    y = (acc + 8192) >> 14     (arithmetic shift, so floor)
    stored = 32767 if y > 32767, -32768 if y < -32768, else y

which is round to nearest with ties towards plus infinity, followed by
saturation. The stored coefficient of layer r, subband s and index
i = b + L pol (0 to 2L - 1) is c(r, s, i) = (stored_re, stored_im).

4.7 Wideband power and strongest coefficient
--------------------------------------------

The wideband power of coefficient i of layer r is ::

    P(r, i) = sum over s of (c_re^2 + c_im^2)

over the stored values, below 2^37. The strongest coefficient i*(r) of layer
r is the index i in 0 to 2L - 1 of largest P(r, i), and a tie goes to the
lower i. The report gives it as i1,3 of the layer.

4.8 Wideband amplitude
----------------------

With P* = P(r, i*), the wideband amplitude index k1 (0 to 7) of coefficient
i is the number of n in 0 to 6 for which ::

    32768 * 2^n * P(r, i) >= 23170 * P*

holds. The constant 23170 is round(32768 / sqrt(2)), so each decision lies
at the geometric mean of two neighbouring power levels 2^-(7 - k1). The
strongest coefficient always has k1 = 7. When every P(r, i) is zero, every
coefficient has k1 = 7.

4.9 Priority order
------------------

The coefficients of a layer are ranked once per report. The strongest has
position 0. The others, i in 0 to 2L - 1 without i*, take positions 1 to
2L - 1 in order of decreasing k1, and of increasing i where k1 is equal. The
subband fields of the report are listed in this order (interface
specification, section 5), and K2 = 4 for L = 2 or 3 and K2 = 6 for L = 4.

When subband amplitude is on, a coefficient with k1 > 0 and a position of 1
to K2 - 1 gets a subband amplitude and a phase of the configured alphabet
(8PSK or QPSK). Any other coefficient with k1 > 0 gets a QPSK phase and no
subband amplitude. When subband amplitude is off, every coefficient with
k1 > 0 gets a phase of the configured alphabet and no subband amplitude.
The strongest coefficient and every coefficient with k1 = 0 report nothing.

4.10 Subband amplitude
----------------------

For subband s, with c = c(r, s, i) and c* = c(r, s, i*), the subband
amplitude index k2 is 1 (amplitude 1) when ::

    32768 * |c|^2 * 2^(7 - k1) >= 23170 * |c*|^2

and 0 (amplitude sqrt(0.5)) otherwise, with ``|c|^2 = c_re^2 + c_im^2``.

4.11 Phase
----------

The phase is taken relative to the strongest coefficient of the same layer
and subband::

    x = c_re c*_re + c_im c*_im,   y = c_im c*_re - c_re c*_im

both 33-bit signed, with ``ax = |x|`` and ``ay = |y|``. For 8PSK (c in 0 to 7):

* if 32768 ay <= 13573 ax, then c = 0 when x >= 0, else c = 4;
* else if 32768 ax <= 13573 ay, then c = 2 when y > 0, else c = 6;
* else c = 1, 3, 5 or 7 for (x > 0, y > 0), (x < 0, y > 0), (x < 0, y < 0)
  and (x > 0, y < 0).

The constant 13573 is round(32768 tan(22.5 degrees)). For QPSK (c in 0 to
3), c = 0 when ay <= ax and x >= 0, c = 2 when ay <= ax and x < 0, c = 1 when
ay > ax and y > 0, and c = 3 otherwise.

4.12 Rank and invalid reports
-----------------------------

At rank 1 every field of layer 1 is zero. When the covariance buffer or the
eigenvector slot is missing at START, the lanes receive zero entries in
place of the missing data and the schedule is unchanged, but the report is
marked invalid, and every field other than the header's flags, carrier and
configuration is zero.

5. Schedule and latency
=======================

5.1 Lane work
-------------

Every lane works on one beam or projection job each cycle. LANES is 8 or
16; these are the only values in the accepted range of 8 to 24 that divide
both the 256 beams and the 16 projection jobs. At 12 lanes the schedule
would take 4,208 cycles against the 3,928 allowed, at 24 lanes 2,104
against 2,072, and 44,544/20 is not a whole number, so elaboration stops on
any other value.

Beam search takes 256/LANES passes of 136 cycles. At LANES = 16, pass p is
group g = p and lane j has beam u = j. At LANES = 8, pass p is group
g = p div 2 and lane j has beam u = 8 (p mod 2) + j. The lane results leave
in ascending u.

Projection takes 38 x 16/LANES passes of 16 cycles, one cycle an element
e. The passes run in the order subband s (0 to 18), polarization pol (0, 1),
then half h (0 at 16 lanes, 0 and 1 at 8 lanes). Job j (0 to 15) is layer
r = j div 8, beam b = (j mod 8) div 2, real part for even j and imaginary
part for odd j. Lane l takes job j = l at 16 lanes, and j = 8 h + l at 8
lanes. Jobs with b >= L compute values that nothing uses. ::

    lane cycles = 136 x 256/LANES + 16 x 38 x 16/LANES = 44,544/LANES

which is 2,784 cycles at 16 lanes and 5,568 at 8.

5.2 Fixed latency
-----------------

The report's last word is sampled by the receiver at the core_clk edge
44,544/LANES + 216 edges after the edge that accepts the START write (the
later of the AW and W handshakes of the CTRL write), whatever the data. That
is 3,000 cycles at 16 lanes and 5,784 at 8. The frame occupies the sixteen
cycles that end there, with ``rpt_valid`` high in each and ``rpt_last`` in
the last. The 216-cycle allowance was budgeted as follows at LANES = 16.

================================================================ =======
Step                                                             Cycles
================================================================ =======
START taken, commit, read pipeline, broadcast tree, lane stages  12
Last group drained, top-L selection, group decision, lane set-up 40
Last subband drained into the coefficient store                  30
Strongest coefficients and wideband amplitudes                   10
Subband quantization, 38 words at two cycles a word              86
Emission of the 16-word frame                                    16
Margin                                                           22
================================================================ =======

``u_seq`` counts the fixed latency from the START and triggers the frame at
its fixed cycle. The quantizer must have finished every field of a word by
that word's cycle. An assertion in ``u_pack`` checks that no word is sent
before its fields are final. BUSY falls with the last word, and the next
START is taken from the following cycle.

6. Memories
===========

6.1 Banks
---------

Every memory is a kit macro behind a wrapper. All are single-port, so a
bank can read or write in one cycle, not both.

============ ================= ==================================================
Instance     Macro             Content
============ ================= ==================================================
u_cov[c]     fakeram_256x64    carrier c, buffer b at words 128 b to 128 b + 67
u_eig[2o+r]  fakeram_256x128   slot o, layer r, word 8 s + p div 4
u_coef       fakeram7_64x256   word 2 s + r: eight coefficients, i at bits 32 i
============ ================= ==================================================

A covariance word holds entries 2w and 2w + 1 of a buffer at bits [31:0] and
[63:32]. An eigenvector word holds ports 4 (p div 4) to 4 (p div 4) + 3 of
one subband and layer, port p at bits [32 (p mod 4) + 31 : 32 (p mod 4)]. In
every entry the real part is in the low 16 bits. A coefficient store word
holds coefficient i at bits [32 i + 31 : 32 i], real part low, and slots
2L to 7 are zero.

A wrapper registers every request, drives the macro from those registers,
and registers the read data. A read requested before edge E is available in
``rd_data`` from edge E + 2, and ``rd_data`` holds until the next read
completes, so ``rd_out`` is never used after a cycle with ``ce_in`` low.
Each wrapper gates its bank's clock with an ICG enabled by the registered
access, ORed with ``reset``, because the macro's Liberty charges 1.345 pJ on
every clock edge, accessed or not. The gate's test enable is ``scan_en``,
and the chip enable is forced low while ``scan_en`` is 1.

All three macros get simulation models of the project's own
(tb/models/). The kit's models of the 256x64 and 256x128 banks OR a write
into the old word, and the 64x256 has only an empty stub. In the project's
models a write replaces the whole word, and ``rd_out`` is unknown after a
clock edge with ``ce_in`` low.

6.2 Buffer table
----------------

``u_ingest`` keeps, for each carrier c, a valid flag for buffers 0 and 1
and the index of the latest complete buffer, ``latest[c]``. For each
eigenvector slot o it keeps a valid flag and a 3-bit carrier tag, and it
keeps the index of the newer complete slot, ``newer``. All are zero after
reset.

At START, taken at one core_clk edge, ``u_ingest`` locks:

* the covariance buffer ``latest[c]`` of c = CONFIG.CARRIER, when it is
  valid;
* the eigenvector slot whose tag equals c and that is valid, the newer one
  if both match.

A lock holds until the report's last word, or until a core reset.

The first beat of a set chooses its buffer:

* covariance set of carrier c: buffer 1 - b if buffer b of carrier c is
  locked, else buffer 1 - ``latest[c]``;
* eigenvector set: slot 1 - o if slot o is locked, else slot 1 - ``newer``.

At the first beat the chosen buffer's valid flag clears, an eigenvector slot
takes the set's carrier tag, and ``latest[c]`` or ``newer`` is pointed at
the other buffer or slot. That moves the pointer only under a lock, when
the choice falls on the buffer that it names, and the pointer then names
the locked buffer, which is complete. At the last beat of a good set the
flag sets and the pointer moves to the set's buffer. A dropped set leaves
its buffer invalid and the pointer on the other buffer. Whenever a carrier
has a complete covariance buffer, ``latest[c]`` (COV_BUFFERS.LATEST)
therefore names the latest one, and whenever a slot is complete, ``newer``
(EIG_BUFFERS.NEWER) names the newer complete slot. A new set never
overwrites the only complete buffer of its carrier or the only complete
slot.

In releases 1.0 to 4.0 the pointer does not move at the first beat. Under a
lock ``latest[c]`` or ``newer`` can then name a buffer that is not
complete, a START for that carrier finds no covariance buffer, and the next
set can overwrite the only complete one.

When START is taken at the same edge as the first beat of a set, START acts
first: the lock is made from the state before the beat, and the beat then
chooses its buffer with that lock in force. Both choices are made in
``u_ingest`` from the same cycle's state, so a set can never be written into
the buffer that a report has just locked.

6.3 Reads, writes and missing buffers
-------------------------------------

Beam search reads the locked covariance buffer one word every second cycle.
A write to the same bank takes the other cycles. A covariance beat is two
bank words, so the west stream is throttled to one covariance beat in four
cycles for the carrier being read, and one in two for the others.
Eigenvector beats are one bank word each and are taken every cycle. New
eigenvector sets go to the other slot while one is locked, so eigenvector
reads and writes never meet on one bank.

If no covariance buffer is valid for the carrier, or no eigenvector slot
matches, the report still runs its fixed schedule. Nothing is locked for the
missing kind, no bank of that kind is read, and the lanes receive zero
entries in its place. The report is marked invalid, NO_COVARIANCE or
NO_EIGENVECTORS is set, and an arriving set is written as if no report were
running.

7. Floorplan
============

The outline is a 2:1 rectangle with west and east on the short edges. It is
sized at RTL freeze for 62% starting utilization, counting standard cells,
taps and macros over the core area. The estimate before synthesis is below.

============================== =========
Item                           Area
============================== =========
8 banks of 16.72 x 42.0 um     5,618 um2
4 banks of 16.72 x 84.0 um     5,618 um2
1 bank of 33.25 x 46.8 um      1,556 um2
80,000 cells at 0.12 um2       9,600 um2
Core at 62%                    36,100 um2
============================== =========

This gives a core of about 269 x 134 um. The core height is
sqrt((12,792 + 0.12 N) / 1.24) um for N cells, so the 126 um stacks of an
eigenvector bank over a covariance bank fit only above about 68,000 cells.
The stack plan is therefore chosen from the frozen cell count: six stacks
(four of an eigenvector bank over a covariance bank, two of two covariance
banks) at that size and above, and stacks of at most 84 um below it.

The frozen RTL at 16 lanes gives 80,054 cells (80,041 standard cells and
the 13 macros) with 11,420.7 um2 of standard cells, and the floorplan stage sizes the core from that area at 62%, which
gives a die of 284.04 x 142.02 um and a core of 281.88 x 139.86 um (61.4%
after snapping to the rows and sites), with the six-stack plan. The layout
adds 8,393 cells in timing, slew and hold repair, clock trees, port
buffers and ties, and places 88,434 standard cells (run record R12).

Data flows from west to east, and the regions follow it. The ``est_*`` input
registers sit in a strip along the west edge. The twelve input banks fill
the western half in face-to-face pairs of stacks, one in orientation MY with
its pins facing east and one in R0 with its pins facing west. Each pair's
channel holds the wrappers' registers and the first level of the read
multiplexer. The broadcast root sits at mid-height east of the banks, and
the lanes form an array east of it, with the result chain running through
them to ``u_select`` and ``u_collect``. The coefficient store is placed east
of the lanes with its pins facing them, beside ``u_quant`` and ``u_pack``,
and the ``rpt_*`` registers sit along the east edge. The register bank sits under
the north edge. Macros keep orientations R0 or MY, because their pins lie on
M4 along one vertical edge. Only the macros and the port registers' strips
are placed by the floorplan. The units are placed by the timing-driven
placer and follow this order only roughly: some lanes fill the rows over
and under the short stacks, and part of the broadcast root lies in the
first channel (section 7.1 gives the measured arrangement of release 4.0).

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
rails, M5 and M6 straps over the core and across the banks' M4 supply pins,
M7 straps and an M8 and M9 mesh, fed at modelled bump pads.

7.1 Compact outline
-------------------

Release 4.0 is release 3.0 on a smaller outline, for chips that need the
area, and release 5.0 is laid out anew on the same outline. The die is
266.76 x 133.38 um (35,580 um2, 11.8% less), which the floorplan's sizing
rule gives at 70% starting utilization for release 3.0's synthesized
netlist (11,152.4 um2 of standard cells and 12,791.9 um2
of banks, with the taps). The rule gives this die only for 11,136.7 to
11,334.2 um2 of cells, so the die and the pins are fixed once: the die in
the compact build's settings and the pins in a committed table, from
which the build writes its reference floorplan. No later netlist resizes
or reorders them. At 71% the rule would give a core 130.14 um high, and
at 72% one under the 130 um that the tall stacks need. The next table sets
the two outlines side by side.

=============================== ======================= =======================
Item                            Release 3.0             Release 4.0
=============================== ======================= =======================
Die                             284.04 x 142.02 um      266.76 x 133.38 um
Core                            281.88 x 139.86 um      264.60 x 131.22 um
Core area                       39,423 um2              34,721 um2
Stack plan                      six stacks              six stacks
Channels between paired stacks  12.22, 11.79, 11.79 um  12.22, 11.79, 11.79 um
West strip                      6 um, core height       6 um, y = 80.0 to 132.3
East strip                      14 um, core height      5 um, y = 100.0 to 132.3
Coefficient store               R0, 14 um from the east R0, at the east keep-out
Placer's target density         0.70                    0.70
Placed utilization              at most 75%             60% to 80%
Pads, VDD and VSS               21 and 18               21 and 18, centred
Feed points, VDD and VSS        132 and 108             132 and 108
=============================== ======================= =======================

The core height of 131.22 um takes the four stacks of an eigenvector bank
over a covariance bank (84 + 1 + 42 = 127 um) with a keep-out of 1.5 um
above and below, 1.22 um under the height. The stacks stand as on the
larger outline and end at x = 149.34 um, so the region east of them loses
17.28 um of width and 8.64 um of height while the cell area stays. The
channel widths come from the banks' placement grid of 0.432 um.

The placer keeps other cells out of the port strips, so on the compact
outline each strip spans only its pins and 8 um on either side. The full
height strips of the larger outline would have reserved 1,529 um2 of the
compact core's rows for 139 um2 of cells. Below the east strip the
coefficient store stands against the east keep-out, facing west, and gives
the width that it leaves to the quantizer west of it.

The units are placed by the timing-driven placer inside the stacks,
channels and strips, and are not fenced. Data still flows from west to
east. The measured arrangement of release 4.0's placement is given in the
next table (share of each unit's cell area by region, ``make
compact-regions``, run record R26).

================ ========= ===================================================
Unit             Area      Where its cells lie
================ ========= ===================================================
``u_ingest``     269 um2   channel 0 55%, west strip 19%, stack field 15%
``u_cov``        496 um2   channels 0, 1 and 2 (35%, 20%, 27%), stack field 18%
``u_eig``        468 um2   channel 0 62%, stack field 21%, channel 1 17%
``u_bcast``      287 um2   channel 0 42%, east of the stacks 25%, stack field
                           17%, channel 1 13%
``u_lane``       4,178 um2 east of the stacks 50%, over and under the short
                           stacks 31%, channels 1 and 2 18%
``u_select``     402 um2   east of the stacks 100%
``u_collect``    805 um2   east of the stacks 44%, around the store 49%
``u_quant``      4,340 um2 east of the stacks 46%, around the store 48%
``u_pack``       530 um2   east of the stacks 60%, north band 36%
``u_axi``,       54 um2    under the north edge, over the stacks and east of
``u_csr``                  them
================ ========= ===================================================

Each pin keeps its edge and its order along the edge. West, east and south
pins scale with their edge, y by 133.38/142.02 and x by 266.76/284.04. On
the north edge the clocks and resets keep their distance from the middle,
and the AXI pins and ``irq`` scale into the window from 8 um east of the
middle to 2 um short of the corner, as on the larger outline. Every place
is snapped to the pin layer's tracks (0.012 um plus a multiple of
0.048 um), at least 0.096 um from its neighbour and 2 um from the corners.

====== ====== ====== ===================== ======================================
Edge   Pins   Layer  Span                  Pins
====== ====== ====== ===================== ======================================
West   135    M4     y = 88.57 to 131.34   ``est_*``
East   66     M4     y = 108.40 to 126.92  ``rpt_*``
North  111    M5     x = 127.40 to 264.73  clocks and resets 0.9 to 6.0 um west
                                           of the middle, then ``irq`` and
                                           ``s_axi_*`` from x = 141.42 um
South  18     M5     x = 2.03 to 264.73    ``scan_*`` and ``test_mode``
====== ====== ====== ===================== ======================================

The power grid keeps its layers, widths and pitches. The pads of each rail
are centred on the die on the 40 um pitch: VDD columns from x = 13.38 um,
VSS columns half a pitch east of them, and the rows of both rails from
y = 26.69 to 106.69 um, 26.69 um from the south and north edges. VDD is fed
on M9 straps from x = 14.88 to 252.48 um and VSS from 31.08 to 236.28 um.
Sign-off reads the feed points from a file of the compact outline that the
compact power-grid stage writes.

The placer's target density stays at 0.70, which the designed floorplan's
free rows make feasible (the least feasible density is 0.659). The die is
fixed, so the placed utilization has a floor of its own (60%, where an
8-lane netlist places about 68%) and a ceiling of 80%, 4 points above the
hand-off's 76%.

8. Clock structure
==================

In releases 1.0 to 1.2, core_clk drives one balanced register tree. The
bank gates (the ICG in each wrapper, which the layout sizes up) take their
clock from a branch of their own that leaves core_clk at the port, and the
branch is delayed so that the banks are clocked about 50 ps before the mean
register. Every macro input needs 50 ps of hold at every corner, and a
wrapper flop's clock-to-output at FF is about that much. The read side
gains the same 50 ps. axi_clk's tree is delayed at its root until its
registers arrive with the core_clk registers that exchange data with them.

In these releases clock gates stand in each bank wrapper and in front of
the lanes, the collector and the quantizer, which are gated off between
reports. Every other register outside the reset synchronizers is clocked
on every edge of its clock, 5,773 of the 14,775 flip-flops in the routed
netlist of release 1.0, and 5,777 in release 1.2 with the frame count that
release 1.1 adds.

Release 2.0 keeps the function of release 1.2 cycle for cycle and gates
the registers that release 1.2 clocks on every edge. Its register tree,
bank branch and axi_clk balance are built as in release 1.2, and sections
8.1 to 8.6 give the gates that it adds.

8.1 Gating in release 2.0
-------------------------

A register group may be gated off in any cycle in which each of its
registers would load the value that it already holds, or a value that
nothing reads before the register is loaded again. Each enable is therefore the OR of
every condition in which a register of its group loads a new value,
including the edges that follow the triggering event, such as the edges
after a bank request or the edge at which a valid flag falls. An enable may
be high in more cycles than these, never in fewer.

Every gate of release 2.0 keeps to the following rules.

* It is a ``clock_gate`` wrapper. Its enable is ORed with the domain's
  registered ``reset`` at the gate, and its test enable is ``scan_en``.
* Each enable term is a register or a short cone of registers, and it is
  timed by the clock-gating check at its gate. No term comes from a port.
  Where a port would give the term, the port's register gives it instead
  (``beat_valid`` in place of ``est_valid``).
* Where a gate's enable is a register's load condition, the register loads
  on every edge of its gated clock and has no hold multiplexer of its own,
  so that a gate held open changes data. A register whose load condition is
  narrower than its gate's enable keeps that condition.
* A gate whose enable lies within the enable of another gate of its unit
  may take its clock from that gate, so that it draws no clock in idle,
  where that keeps two levels at most. No bank gate hangs below another
  gate (section 8.4).
* The new gates are instantiated inside their units. Each such unit takes
  ``scan_en``, and ``u_bcast``, ``u_select`` and ``u_pack`` also take
  ``core_busy``. The gates of the lanes, the collector and the quantizer
  stay at the top level as in release 1.x.

No cycle of the report schedule moves. The latency stays 3,000 cycles at
16 lanes, and every port and every register read is cycle for cycle that of
release 1.2. ID.VERSION stays 0x03, and the register map is that of release
1.2.

The idle state is the state after a report has finished with DONE set,
with no stream beat, no AXI transfer and the covariance write queue empty.
Every enable term of section 8.3 is low in it, so every gate is off, and
only the free-running registers, the register trees above the gates and the
gates' own clock pins see clock edges.

Release 2.0 has 92 clock gates, the 16 of release 1.x (13 bank gates and
the gates of the lanes, the collector and the quantizer) and 76 new ones.
Of these, 25 hang on the core_clk register tree, 13 on the bank branch, and
54 below another gate. Besides the eight flip-flops of the reset
synchronizers, 235 flip-flops stay free-running, 144 on core_clk and 91 on
axi_clk, against 5,777 in release 1.2.

8.2 Free-running and gated registers
------------------------------------

Every register group of both domains is listed in the following table with
the gate that clocks it and that gate's enable terms, or with the reason
for a free-running clock. Flop counts are those of 16 lanes after synthesis
(the routed netlist of release 1.0 and the four flops of the frame count
that release 1.1 adds). Every enable is also ORed with the domain's reset.
The 14 registers of ``u_bridge`` are all clocked by core_clk.

=========== ====================================== ======= =========================== ================================================
Unit        Registers                              Flops   Clock or gate               Enable terms, or reason for a free-running clock
=========== ====================================== ======= =========================== ================================================
u_core_sync u_first, u_second, reset_early, reset  4       core_clk                    reset synchronizer, whose output opens
                                                                                       every gate
u_bridge    start_seen, start_take                 2       core_clk                    START detector, which must sample both
                                                                                       core edges of the pulse
u_bridge    start_config, events_delayed           12      u_bridge.u_gate             start_pulse, events, events_delayed
u_ingest    ready, beat_valid, beat_carrier,       138     core_clk                    stream handshake, because each loads from
            beat_kind, beat_last, beat_data,                                           est_* at an edge that est_valid decides,
            beat_matches, slot_load                                                    and est_ready is high in idle
u_ingest    set tracking, buffer table, locks,     77      u_ingest.u_control_gate     beat_valid, head_valid,
            eig_wr_en, queue control                                                   event_stream_error, eig_wr_en,
                                                                                       start_take, report_end
u_ingest    eig_wr_addr, eig_wr_data               136     u_ingest.u_eig_write_gate   beat_valid and beat_kind
u_ingest    queue_bank, queue_base, queue_data     2 x 138 u_ingest.gen_slot[i].u_gate slot_load[i]
            of slot i (0, 1)
u_cov[c]    request, request_write, read_done,     8 x 75  u_cov[c].u_request_gate     rd_en, wr_en, request, read_done
            request_addr, request_data
u_cov[c]    rd_data                                8 x 64  u_cov[c].u_read_gate        read_done
u_eig[k]    request group as in u_cov              4 x 139 u_eig[k].u_request_gate     rd_en, wr_en, request, read_done
u_eig[k]    rd_data                                4 x 128 u_eig[k].u_read_gate        read_done
u_coef      request group as in u_cov              265     u_coef.u_request_gate       rd_en, wr_en, request, read_done
u_coef      rd_data                                256     u_coef.u_read_gate          read_done
banks       13 macro clock pins                            u_gate of each wrapper      request (release 1.x)
u_seq       core_busy, gate_lanes_en,              4       core_clk                    the enables themselves, so that no gate's
            gate_collect_en, gate_quant_en                                             enable waits for another gate to open
u_seq       cycle, cfg_*, lock results, search     119     u_seq.u_gate                core_busy, start_take
            and projection counters, entry_*,
            bank read ports, quant_start,
            frame_start, report_end, event_no_*
u_bcast     every register                         442     u_bcast.u_gate              core_busy
u_lane[l]   every register                         4,272   u_lanes_gate                gate_lanes_en (release 1.x)
u_select    every register                         646     u_select.u_gate             core_busy
u_collect   every register                         1,406   u_collect_gate              gate_collect_en (release 1.x)
u_quant     every register                         3,316   u_quant_gate                gate_quant_en (release 1.x)
u_pack      index_term, beam_index                 55      u_pack.u_index_gate         core_busy
u_pack      strongest, amplitude                   54      u_pack.u_wide_gate          wide_valid
u_pack      field_valid, field_high, field_low,    38      u_pack.u_field_input_gate   sub_valid, field_valid
            field_data
u_pack      field[f], f = 0 to 37                  38 x 24 u_pack.gen_field[f].u_gate  field_valid, field_high[f / 8], field_low[f % 8]
u_pack      word_pending, rpt_valid, rpt_last,     86      u_pack.u_stream_gate        frame_start, rpt_valid
            rpt_data, frame_count
u_pack      quant_finished                         0       core_clk                    state of an assertion, removed by
                                                                                       synthesis
u_axi_sync  u_first, u_second, reset_early, reset  4       axi_clk                     reset synchronizer
u_axi       address_ready, data_ready, read_ready, 68      axi_clk                     AXI handshake (section 8.6). The RTL has
            address_held, data_held, held_addr,                                        89, and synthesis drops 21 unused bits
            held_data, held_strb, s_axi_bvalid,                                        of write data and strobe.
            write_failed, s_axi_rvalid,
            s_axi_rdata, read_failed
u_csr       start_pulse, pending, flags,           23      axi_clk                     AXI handshake (section 8.6)
            irq_enable, irq, CONFIG shadow
=========== ====================================== ======= =========================== ================================================

The registers of each gated group load in one of two ways. The following
load on every edge of their gated clock and have no hold of their own:

* In each wrapper, ``request``, ``request_write`` and ``read_done`` as in
  release 1.2, ``request_addr`` and ``request_data``, whose values are used
  only at an edge with ``request`` high, and ``rd_data``.
* The count ``cycle`` of ``u_seq``, which resets to 0, loads 1 at a START
  taken while idle and ``cycle + 1`` at every other edge of its clock, so
  that only the gate stops the count in idle. The schedule decodes keep
  ``core_busy`` as in release 1.2, so that neither the count left after a
  report nor the count 0 after a reset fires a decode. A gate held open
  runs the count on in idle with no effect at the ports.
* ``events_delayed`` of ``u_bridge``, every register of ``u_bcast``, and
  the registers of ``u_select`` that release 1.2 loads on every edge.
* ``eig_wr_addr``, ``eig_wr_data`` and the three registers of each queue
  slot in ``u_ingest``.
* ``strongest``, ``amplitude``, ``field_valid``, ``field_high``, ``field_low``,
  ``field_data``, ``field[f]``, ``word_pending``, ``rpt_valid``,
  ``rpt_last`` and ``rpt_data`` of ``u_pack``.

Every other gated register keeps its load condition of release 1.2. These
are ``start_config`` (``start_edge``), the configuration, lock results,
counters and read addresses of ``u_seq``, the set state, buffer table and
locks of ``u_ingest``, the registers of ``u_select`` that load under a valid
flag, and ``frame_count`` (word 15).

A few registers hold a value in a gated cycle where release 1.2 loads one
that nothing reads. ``head_bank`` of ``u_ingest`` follows ``beat_carrier``
in release 1.2 while the queue is empty, and it is read only with
``head_valid`` high. ``eig_wr_addr``, ``eig_wr_data`` and each wrapper's
``request_addr`` and ``request_data`` follow their inputs in release 1.2,
and they are read only with their write enable or ``request`` high. After a
core reset, the registers of ``u_bcast`` and ``u_select`` without a reset
value stop where the reset left them, and each is read only under a valid
flag that the reset cleared. Under reset, the registers of ``u_ingest`` and
``u_pack`` without a reset value load their inputs, and each is written
again before a bank write or a frame reads it. No port and no register read
sees any of these differences.

8.3 Gate rules
--------------

The following table gives each gate with the clock that it takes, its
enable, and the cycles in which it must be off. Each enable is a named
signal of its unit, written without the reset, which is ORed in at the
gate. The clock "tree" is the core_clk register tree and "branch" the bank
branch, and "wrapper" stands for each of u_cov[c], u_eig[k] and u_coef.

=========================== ================== ================================= ==============================================
Gate                        Clock              Enable                            Off in every cycle in which
=========================== ================== ================================= ==============================================
wrapper.u_gate              branch             bank_enable = request             the cycle before carried neither rd_en nor
                                               (release 1.x)                     wr_en
wrapper.u_request_gate      tree               request_enable = rd_en |          it ends three cycles in a row without rd_en
                                               wr_en | request | read_done       or wr_en
wrapper.u_read_gate         u_request_gate     read_enable = read_done           the cycle two before did not carry rd_en
                                                                                 without wr_en, so it is on exactly in the
                                                                                 second cycle after a read request
u_seq.u_gate                tree               clock_enable = core_busy |        core_busy and start_take are low
                                               start_take
u_lanes_gate                tree               gate_lanes_en (release 1.x)       core_busy is low (checked in u_seq)
u_collect_gate              tree               gate_collect_en (release 1.x)     core_busy is low (checked in u_seq)
u_quant_gate                tree               gate_quant_en (release 1.x)       core_busy is low (checked in u_seq)
u_bridge.u_gate             tree               clock_enable = start_pulse |      start_pulse is low and no event input is high
                                               (events != 0) |                   in it or in the cycle before
                                               (events_delayed != 0)
u_bcast.u_gate              tree               clock_enable = core_busy          core_busy is low
u_select.u_gate             tree               clock_enable = core_busy          core_busy is low
u_ingest.u_control_gate     tree               control_enable = beat_valid |     no beat is registered in it or in the cycle
                                               head_valid | event_stream_error | before, the write queue is empty (head_valid
                                               (eig_wr_en != 0) | start_take |   low), and start_take and report_end are low
                                               report_end
u_ingest.u_eig_write_gate   u_control_gate     eig_write_enable =                no eigenvector beat is registered
                                               beat_valid & beat_kind
u_ingest.gen_slot[i].u_gate u_control_gate     slot_enable[i] = slot_load[i]     slot_load[i] is low, and the two slots are
                                                                                 never on together
u_pack.u_index_gate         tree               index_enable = core_busy          core_busy is low
u_pack.u_wide_gate          tree               wide_enable = wide_valid          wide_valid is low
u_pack.u_field_input_gate   tree               field_input_enable =              sub_valid is low in it and in the cycle before
                                               sub_valid | field_valid
u_pack.gen_field[f].u_gate  u_field_input_gate field_enable[f] = field_valid &   field_valid is low or the word selected by
                                               field_high[f / 8] &               the one-hot field_high and field_low differs
                                               field_low[f % 8]                  from f, so at most one is on
u_pack.u_stream_gate        tree               stream_enable = frame_start |     it lies outside the 17 cycles that begin
                                               rpt_valid                         with frame_start
=========================== ================== ================================= ==============================================

Each rule is checked by an assertion in the unit named, written as below
with the disable condition of the unit's other assertions, so that no rule
is judged while ``reset`` or ``reset_async`` is high. The wrapper rules
stand in each of the three wrappers. ``u_seq`` also checks that no read
request leaves it in idle, and ``coef_idle`` stands at the top level, where
the requests of ``u_quant`` and ``u_collect`` to the coefficient store
meet. ::

    // sram_256x64, sram_256x128, sram_64x256
    bank_exact    : bank_enable == $past(rd_en || wr_en)
    request_off   : !rd_en && !wr_en && !$past(rd_en || wr_en)
                    && !$past(rd_en || wr_en, 2) |-> !request_enable
    read_exact    : read_enable == $past(rd_en && !wr_en, 2)

    // report_sequencer
    sequencer_off : !core_busy && !start_take |-> !clock_enable
    units_off     : !core_busy |-> !gate_lanes_en && !gate_collect_en && !gate_quant_en
    reads_idle    : !core_busy |-> cov_rd_en == '0 && eig_rd_en == '0

    // clock_bridge
    bridge_off    : !start_pulse && events == '0 && $past(events) == '0 |-> !clock_enable

    // broadcast_tree, beam_select
    busy_off      : !core_busy |-> !clock_enable

    // stream_ingest
    control_off   : !beat_valid && !$past(beat_valid) && !head_valid
                    && !start_take && !report_end |-> !control_enable
    eig_write_off : !(beat_valid && beat_kind) |-> !eig_write_enable
    slot_off      : slot_enable == slot_load && !(&slot_enable)

    // report_packer
    index_off     : !core_busy |-> !index_enable
    wide_off      : !wide_valid |-> !wide_enable
    input_off     : !sub_valid && !$past(sub_valid) |-> !field_input_enable
    field_exact   : field_enable == (field_valid ? 38'(1) << $past(sub_word) : 38'(0))
    stream_opens  : frame_start |-> stream_enable
    stream_closes : rpt_last |=> !rpt_valid
    stream_off    : !frame_start && !rpt_valid |-> !stream_enable

    // csi_engine
    coef_idle     : !core_busy |-> !coef_rd_en && !coef_wr_en

In the idle state ``core_busy``, ``start_take``, ``start_pulse``, every
event, ``beat_valid``, ``head_valid``, ``eig_wr_en``, ``report_end``,
every ``rd_en`` and ``wr_en``, ``request``, ``read_done``, ``wide_valid``,
``sub_valid``, ``field_valid``, ``frame_start`` and ``rpt_valid`` are low,
so every enable of the table is low.

The off rules alone restate each enable, so every gated group also has an
assertion that, while its gate is off with ``scan_en`` and the reset low,
the value that release 1.2 would load into its registers equals the value
that they hold (``request_hold``, ``read_hold``, ``bridge_hold``,
``control_hold``, ``eig_write_loaded``, ``slot_within_control``,
``sequencer_hold``, ``tree_hold_control``, ``tree_hold_entry``,
``branch_hold``, ``select_hold``, ``index_hold`` and ``stream_hold``).
Sequential properties with repetition are written with ``$past``, because
the simulator of sign-off's bench takes no repetition operator.

A gate held open changes what the ports show where a register of its group
has no hold of its own and would take a new value. That is the case for
``u_read_gate`` when a write reaches the bank before the read word has been
used, for the queue slot gates and for every field gate but the last. On
the other gates, ``u_seq.u_gate`` included, an enable held open repeats
the free-running clock of release 1.2, and only the gate's assertions and
the unit benches, which count the gated clock's edges in idle, see it.

8.4 Bank clock and hold
-----------------------

The bank macros keep the clock of release 1.x. Each macro's gate
(``u_gate``, enabled by ``request``) takes its clock from the bank branch,
which leaves core_clk at the port. No bank gate hangs below a register
gate, because that would put the macro clock behind the register tree and
one more gate and turn the lead into a lag.

The wrapper's registers move behind new gates. ``request``,
``request_write``, ``request_addr`` and ``request_data``, which drive every
macro input, hang below ``u_request_gate`` on the register tree, one gate
level down. ``rd_data``, which takes the macro output, hangs below
``u_read_gate``, two levels down. The tree builder balances the registers
below each level to the insertion delay of the register tree, as it does
for the gated units of release 1.x.

The lead is set once for the bank branch, against the mean clock arrival
of all core_clk registers, as in release 1.x. In release 2.0 it is also
reported for each bank against the earliest clock arrival of the registers
that launch the bank's inputs (the wrapper's request registers), because
these now have a clock path of their own. A bank that is clocked after any
of them fails the flow's bank lead check. The target stays 50 ps at SS. The bank branch and the register tree
share only the clock port, so the 5% derates act on both clock paths in
full. The hold slack at a macro input at FF is then about 1.05 times the
lead, less 0.10 times the register insertion delay, plus the flop's
clock-to-output, less the macro's 50 ps hold and the 8 ps hold
uncertainty. With an insertion of 94 to 151 ps and a clock-to-output of
45 to 53 ps at FF, a lead of 24 to 29 ps at FF is needed, about what the
50 ps lead at SS gives. Hold repair at FF therefore closes any macro input
that misses, as in release 1.x.

``rd_data`` is launched by the macro on the early clock and captured two
gate levels down. Its setup gains the lead and any extra latency of the
second level. Its hold at FF rests on the macro's clock-to-output of 218 ps
(196 ps with the 10% early derate), which covers the lead and the skew of
the second level.

The registers of both domains that exchange data with axi_clk now include
gated registers (the buffer table, ``start_config``, ``frame_count``). The
axi_clk root delay is set from the clock arrival of these registers after
the tree is built, so it follows their gates without change.

8.5 Worked cases
----------------

The following cases were worked through the gates above. Each outcome is
the behaviour that the RTL and its assertions must give.

A read is requested before edge E. The following table gives the enables
that are high before each edge and what loads at it.

===== ======================================= ====================================
Edge  Enables high before the edge            Loads at the edge
===== ======================================= ====================================
E     request_enable (rd_en)                  request, request_write, request_addr
E + 1 request_enable (request), bank_enable   macro read, read_done
E + 2 request_enable (read_done), read_enable rd_data
E + 3 none                                    nothing
===== ======================================= ====================================

The word is in ``rd_data`` from E + 2, as in release 1.2. With ``rd_en``
or ``wr_en`` alone as the enable the gate would be shut at E + 1, and the
word would arrive at E + 3 or later. With ``request`` alone the request
would never be registered. Because ``request`` loads ``rd_en | wr_en`` at
E + 1, no request stays asserted once the requests stop.

A covariance set ends. Its last beat carries words 66 and 67 of the buffer,
which leave the queue at two later edges at which the bank is not read.
``head_valid`` stays high until word 67 has left, and it is an enable term
of ``u_control_gate``, so ``half`` advances and both words are written.
With ``beat_valid`` alone the gate would close after the beat, and word 67
would never be written.

A START arrives in the cycle in which a gate closes. ``core_busy`` falls at
the edge that ends the last word's cycle, so the gates on ``core_busy``
close from the next cycle. ``start_take`` can be high in the fourth cycle
after that at the soonest, and the case below takes the first, which is
harder. ``start_take`` is a term of
``u_seq.u_gate`` and of ``u_control_gate``, so the count, the
configuration and the lock load at the edge after it, and the lock release
by ``report_end`` passes the edge before. ``u_stream_gate`` closes in the
same cycle, and no term of it depends on the START. ``u_bridge.u_gate``
opens on ``start_pulse`` for the two core edges of the pulse, and
``start_config`` loads at the first. The gates on ``core_busy`` are shut at
the START edge itself. That is correct, because no register of theirs
changes before the first edge of the report, at which ``beams_three``,
``beams_four`` and ``index_term`` take the new ``cfg_beams``.

A stream beat arrives in the first cycle after a report. A beat taken at
the edge that releases the lock is registered in ``beat_valid`` and chooses
its buffer at the next edge with the lock released. A beat taken one edge
earlier chooses its buffer at the releasing edge with the lock still in
force. Both are as in release 1.2, because ``beat_valid`` and
``report_end`` are both terms of ``u_control_gate``.

A core reset arrives inside a gated window. The reset is ORed into every
enable at both levels, so every gate passes every edge at which the
registered reset acts, whatever its other terms. Each register with a reset
value clears at the first of these edges, the same edge as in release
1.2. An access already registered in a wrapper reaches its macro at that
edge, because the bank gate passes it with ``ce_in`` still high. ``rpt_valid`` falls
without ``rpt_last``. The deepest pipeline of registers without a reset
value, from ``read_first`` through ``root_entry`` to the branch entries of
``u_bcast``, settles in four edges, within the five of the minimum reset
of section 2.3, which is unchanged. After the reset, a beat or a START in
the first cycle opens its gates through ``beat_valid`` or ``start_take``.

Scan shift runs with ``scan_en`` high, which opens every gate at both
levels and every bank gate through its test enable, so every scan flop of
every chain shifts at every shift edge. The chip enables of the banks stay
low. A chain can pass between registers at different gate levels, so shift
hold at FF is judged with the gates' delays in the clock paths. In capture,
the gates follow their enables, and the reset comes from its pin.

A random start state leaves every register, every enable term and every
gate latch at an arbitrary value. The reset synchronizer asserts ``reset``
from the pin, and because ``reset`` is ORed into every enable, every gate
passes every edge from then on, whatever its other terms. Each latch is
transparent while its clock is low, so both levels open in the same cycle,
and the two cycles of section 2.3 still suffice for the gates. Without the
reset in an enable, a group whose enable terms started low would never be
clocked and would keep its random state, such as a ``frame_start`` or
``report_end`` of ``u_seq`` left high.

The banks' early clock under a new gate level is kept as section 8.4
describes. The macro gates stay on the bank branch, the request registers
hang one level down on the register tree, and the lead is measured against
them.

An AXI read in idle returns gated state. ``core_busy`` and the reset are
free-running, and the buffer table and ``frame_count`` sit behind closed
gates, which hold the values that release 1.2 holds, so STATUS, COV_BUFFERS
and EIG_BUFFERS read as in release 1.2.

8.6 axi_clk units and idle clock power
--------------------------------------

Neither axi_clk unit can take a gate without an enable from a port. Each
register of ``u_axi`` and ``u_csr`` loads at an edge that an
``s_axi_*valid`` input decides, and the registered readies that qualify
those inputs are high in idle. A gate enabled by registers alone would
therefore be open in idle and save nothing there.

The idle power of each unit that release 1.2 clocks on every edge was
measured at TT (run record R16) and is given in the following table. The
figures are the units' dynamic power in the idle condition of section 9.
Clock buffers without a unit prefix stand in the last row.

======================== ======== ========= =============
Unit                     Clock    Flops 1.2 Idle 1.2
======================== ======== ========= =============
u_axi                    axi_clk  68        61 uW
u_csr                    axi_clk  23        21 uW
u_bridge                 core_clk 14        25 uW
u_pack                   core_clk 1,138     2.03 mW
u_cov[0:7]               core_clk 8 x 139   1.83 mW
u_eig[0:3]               core_clk 4 x 267   1.82 mW
u_select                 core_clk 646       1.16 mW
u_ingest                 core_clk 622       1.11 mW
u_coef                   core_clk 521       0.93 mW
u_bcast                  core_clk 442       0.79 mW
u_seq                    core_clk 123       0.22 mW
clock tree, no unit      both               4.86 mW
======================== ======== ========= =============

The leakage of the whole block at TT is 1.86 mW in the same run, of which
1.68 mW is the banks' typical model, so in release 1.2 the free-running
clocks set most of the idle power.

An axi_clk unit is to be gated where its measured idle clock power exceeds
90 uW, 5% of the block's leakage at TT. ``u_axi`` (61 uW) and ``u_csr``
(21 uW) are below it, and both stay free-running in release 2.0. Should the measured figure of a unit exceed it, its gate still needs
an enable that is high before every handshake edge, and only the valid
inputs give one. Section 8.1 excludes enables from ports, so such a gate
comes with a handshake that raises each ready after its valid. That moves
AXI cycles and is not part of release 2.0.

9. Power and IR budget
======================

Static IR drop must stay within 2.5% of the supply on each rail (17.5 mV at
0.7 V). The banks are counted at 3 mW for each 256x64 and 5 mW for each
256x128 at full rate. No figure is given for the 64x256 coefficient store,
so 5 mW is used, as an estimate. That makes 49 mW of bank power, of which
44 mW sits in the western half (about 134 x 134 um), so the grid is densest
there. Without the bank clock gates the free-running clocks of the thirteen
banks would draw about 52 mW more (1.345 pJ on each rising and each falling
edge, 13 banks, 1.47456 GHz), so every bank clock is gated.

The engine runs about 2 us per report and idles between CSI occasions,
so its energy in a handset is mostly its idle energy. Release 1.2 draws
16.72 mW in idle at TT, of which leakage is 1.86 mW (11.1%). The
free-running registers and the clock tree above them take the rest, so
release 1.2 does not have the leakage-dominated idle that this section
first assumed. One report takes 95.64 nJ at TT from the START write to the
last word, with the banks by their own models (run record R16). Sign-off's
workload power adds the fixed 49 mW bank budget above whatever the banks
do, and is not an energy per report. Release 2.0 gates the free-running
units (section 8.1) so that leakage is at least half of the idle power.

The conditions of these figures are defined as follows, at TT and 0.7 V
with the database's extracted parasitics, from a zero-delay simulation of
the routed netlist.

========= ==================================================================
Condition Definition
========= ==================================================================
idle      both clocks at their full rates and both resets released, one
          complete report finished with DONE set and irq high, no beat on
          the west stream, no AXI transfer, scan_en low; power taken over
          at least 2,000 core_clk cycles that start 100 cycles after the
          report's last word
ingest    one covariance set and one eigenvector set arriving on the west
          stream while no report runs; measured and reported, with no
          target
report    the energy from the edge that takes the START write to the edge
          that loads the last word, 3,000 cycles at 16 lanes, with the
          banks by their own Liberty models
========= ==================================================================

Timing is closed first at SS and
FF, and leakage is then recovered by Vt swaps on the routed database, to at
most 32% SLVT and at least 35% RVT of the placed standard cells without
taps, fill or decap, with no negative slack at either corner. The recovery
runs as far as slack allows, and on the closed layout it reached 9.1% SLVT
and 68.9% RVT (run record R11). Its last step moves to SLVT the cells of any
path that its own timer reads below zero, because the timing models and
parasitics that are handed off come from that timer's extraction, while
sign-off extracts its own (run record R18).

At the 1.59744 GHz grade the banks are counted at 3.25 mW for each 256x64
and 5.417 mW for each 256x128, and the coefficient store at 5.417 mW, the
figures of release 2.0 scaled by 13/12 with the clock. The bank budget is
then 53.09 mW, of which 47.67 mW sits in the western half. The drop stays
within the same 2.5% on each rail. Sign-off's workload power must stay
within 103.85 mW, release 1.2's 95.86 mW scaled by 13/12, and leakage must
be at least half of the idle power at TT, as in release 2.0.

10. Unit interfaces
===================

This section fixes the signals between groups of units, so that the units
can be written and tested apart. Every signal is active high, on core_clk
unless stated, and driven from a register unless stated. ``reset`` is the
core domain's registered reset (section 2.2).

In release 2.0 every unit that holds a new gate also takes ``scan_en`` for
its gates' test enable, and ``u_bcast``, ``u_select`` and ``u_pack`` take
``core_busy`` from the sequencer as their gate enable. ``u_bridge``,
``u_bcast`` and ``u_select`` also take ``reset_async``, which only
disables their assertions during a reset. No other signal of this section
changes.

10.1 Wrappers
-------------

``reset_sync`` has inputs ``clk``, ``rst_n`` (the pin) and ``test_mode``,
and outputs ``reset_early``, ``reset`` and ``reset_async``. The last is the
synchronizer's asynchronously asserted output, and only assertions read it,
so that they do not judge the random state of the edges before ``reset``
takes effect. With ``test_mode`` high both
outputs follow the pin through the plain flops, and the asynchronous flops
are bypassed.

``clock_gate`` has inputs ``clk``, ``enable`` and ``test_enable`` and
output ``gated_clk``. It instantiates the kit's ICGx1_ASAP7_75t_R. The user
ORs ``reset`` into ``enable``.

The three bank wrappers have one port list, with widths by macro.

============== ====== ===================================================
Signal         Dir    Meaning
============== ====== ===================================================
clk            in     core_clk
reset          in     core reset, ORed into the clock-gate enable
scan_en        in     forces the chip enable low, test enable of the ICG
rd_en          in     read request
rd_addr        in     read word address
wr_en          in     write request; never high with rd_en (assertion)
wr_addr        in     write word address
wr_data        in     write word
rd_data        out    read word, from edge E + 2 for a request before edge E
============== ====== ===================================================

10.2 Control and ingest to the engine
-------------------------------------

============================ ====== ===========================================================
Signal                       From   Meaning
============================ ====== ===========================================================
start_take                   bridge one-cycle pulse at the core edge that takes START
start_config[7:0]            bridge CONFIG shadow: {SBAMP, PSK, RANK, BEAMS[1:0], CARRIER[2:0]}, read with start_take
cov_found, cov_buffer        ingest lock result, valid from the cycle after start_take until report_end
eig_found, eig_slot          ingest lock result, valid from the cycle after start_take until report_end
report_end                   seq    one-cycle pulse with the last word; releases the locks
core_busy                    seq    from the edge after start_take to report_end
event_done                   seq    one-cycle pulse with the last word
event_no_cov, event_no_eig   seq    one-cycle pulse when a report starts without the buffer
event_stream_error           ingest one-cycle pulse for each dropped set
gate_lanes_en                seq    clock-gate enable of the lanes (top ORs reset into it)
gate_collect_en              seq    clock-gate enable of u_collect
gate_quant_en                seq    clock-gate enable of u_quant
============================ ====== ===========================================================

Let t0 be the axi_clk edge that takes the START write (section 5.2). The
control path is fixed: ``u_csr`` raises the START pulse at t0, and
``start_take`` is high in the core cycle that follows core edge t0 + 1. With
N = 44,544/LANES + 216, ``frame_start`` is high exactly N - 18 cycles after
the cycle of ``start_take``, so that word 15 is on the east port in the
cycle before edge t0 + N.

``u_seq`` drives the read ports of the banks from registers:
``cov_rd_en[7:0]``, ``cov_rd_addr[7:0]``, ``eig_rd_en[3:0]`` and
``eig_rd_addr[7:0]``. ``u_ingest`` drives the write ports:
``cov_wr_en[7:0]``, ``cov_wr_addr[7:0]``, ``cov_wr_data[63:0]``,
``eig_wr_en[3:0]``, ``eig_wr_addr[7:0]`` and ``eig_wr_data[127:0]``. It
reads ``cov_rd_en`` in the same cycle and never writes a bank whose read
enable is high. ``u_bcast`` takes ``cov_rd_data`` of all eight banks and
``eig_rd_data`` of all four.

``u_bridge`` stretches each event to two core_clk cycles and hands the AXI
domain the live values ``core_busy``, ``core_reset`` and the buffer table
(``cov_valid[15:0]``, ``cov_latest[7:0]``, ``eig_valid[1:0]``,
``eig_tag0[2:0]``, ``eig_tag1[2:0]``, ``eig_newer``), which ``u_ingest``
drives.

10.3 Engine to quantizer and packer
-----------------------------------

============================ ========= ==========================================================
Signal                       From      Meaning
============================ ========= ==========================================================
cfg_carrier[2:0]             seq       committed configuration, stable from start_take + 1
cfg_beams[2:0]               seq       L (2, 3 or 4)
cfg_rank2, cfg_psk8          seq       committed configuration
cfg_sbamp                    seq       committed configuration
report_valid                 seq       cov_found and eig_found of this report
report_no_cov, report_no_eig seq       the missing kinds of this report
sel_q1[1:0], sel_q2[1:0]     select    winning group, stable from the start of projection
sel_beams[15:0]              select    n_b at bits [4b+3:4b], ascending; zero for b >= L
wb_power[591:0]              collect   P(r, i) at bits [37 (8r + i) +: 37], stable from quant_start
quant_start                  seq       one-cycle pulse; the store and wb_power are final
coef_rd_en, coef_rd_addr     quant     read port of u_coef
coef_rd_data[255:0]          u_coef    read data
coef_wr_en, coef_wr_addr     collect   write port of u_coef
coef_wr_data[255:0]          collect   write data
wide_valid                   quant     one-cycle pulse: i13 and k1 are final and held
i13[5:0]                     quant     i1,3 of layer r at bits [3r+2:3r]
k1[47:0]                     quant     k1 of layer r, coefficient i at bits [24r + 3i +: 3]
sub_valid                    quant     one-cycle pulse with one subband field
sub_word[5:0]                quant     2s + r of the field
sub_field[23:0]              quant     the 24-bit field of subband s, layer r
quant_done                   quant     one-cycle pulse after the last field
frame_start                  seq       one-cycle pulse; word w is sent in the (w + 1)-th cycle after it
============================ ========= ==========================================================

``u_quant`` must raise ``quant_done`` at most 100 cycles after
``quant_start``, and ``u_seq`` places ``quant_start`` and ``frame_start``
so that this fits. ``u_quant`` outputs zero fields for layer 1 at rank 1 and
for coefficient indices of 2L or more. ``u_pack`` forms the header and i1,2
from the configuration and ``sel_*``, and zeroes every field but the flags,
carrier and configuration when ``report_valid`` is 0.

11. Revision history
====================

The releases of the block are listed in the following table. Release 1.1
is made as an engineering change on the routed database of release 1.0,
as described in the Piestewa-CSI release 1.1 engineering change, and
release 1.2 as a change on the spare cells of release 1.1. Release 2.0 is a
new layout from synthesis of the RTL of release 1.2 with the clock gates of
section 8.

======= ========== ==========================================================
Release VERSION    Change
======= ========== ==========================================================
1.0     0x01       first release
1.1     0x02       frame bits 63:60 carry SEQ, the frame sequence number
                   (interface specification, section 5.1), and spare cells
                   are added for later metal-only changes
1.2     0x03       STATUS bits 7:4 read NEXT_SEQ, the SEQ of the next frame
                   (interface specification, section 4.6), built from spare
                   cells of release 1.1 in metal only
2.0     0x03       the units that release 1.2 clocks on every edge are
                   clock-gated (section 8), with the function, register map
                   and port cycles of release 1.2
3.0     0x03       the 1.59744 GHz speed grade of release 2.0 on the same
                   outline and pins (section 2.1)
4.0     0x03       release 3.0 on the compact outline of 266.76 x 133.38 um
                   (section 7.1)
5.0     0x03       the buffer pointers (section 6.2) and ``irq`` (interface
                   specification, section 4.7) mended, laid out anew on the
                   compact outline at the 1.59744 GHz grade of release 4.0
======= ========== ==========================================================

The change of release 1.1 adds 59 cells and removes 17 in the units u_pack
and u_axi and at the input buffers of the read address, and adds 936 spare
cells in 52 islands. The placed standard cells are 89,412, with 9.0% SLVT
and 69.1% RVT (run record R14).

Release 2.0 keeps VERSION at 0x03, because neither a register nor a port
cycle changes, so software cannot tell releases 1.2 and 2.0 apart. It adds
76 clock gates and leaves 235 flip-flops free-running besides the eight of
the reset synchronizers, against 5,777 in release 1.2.

Release 3.0 takes the RTL of release 2.0 unchanged and keeps VERSION at
0x03. Synthesis and layout at the grade's periods closed every path class,
the same-cycle port paths among them, so no fourth RTL patch was needed
(run records R19 and R21). Software cannot tell releases 2.0 and 3.0
apart, and the chip tells them apart by the views it integrates
(integration notes, section 12).

Release 4.0 takes the RTL of release 3.0 unchanged and keeps VERSION at
0x03. The chip tells it apart from release 3.0 by its outline and pin
places, since registers, ports and port cycles are the same (integration
notes, section 13).

Release 5.0 takes the RTL of release 4.0 with two fixes, applied as a
patch. A set that starts moves ``latest[c]`` or ``newer`` off the buffer
that it overwrites (section 6.2), and ``irq`` changes at the same axi_clk
edge as STATUS and IRQ_ENABLE (interface specification, section 4.7).
VERSION stays 0x03, so software cannot tell release 5.0 from release 4.0 by
its ID, and the chip tells it apart by its views (integration notes,
section 14).
