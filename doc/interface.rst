.. ===========================================================================
.. interface.rst
.. Ports, streams, registers and report frame
.. ===========================================================================

=======================================
Piestewa-CSI interface specification
=======================================

1. Ports
========

The block ``csi_engine`` has the ports below, grouped by interface and
placed on the edge that faces the neighbouring block. The budgets are
external delays against the interface's own clock, counted from the mean
clock arrival at the block's registers.

================= ====== ======== ========= ====== =================================================
Port              Dir    Width    Clock     Edge   Function
================= ====== ======== ========= ====== =================================================
core_clk          in     1                  north  core clock, 1.47456 GHz
axi_clk           in     1                  north  AXI clock, 737.28 MHz, edges aligned to core_clk
core_rst_n        in     1                  north  core domain reset, active low, asynchronous
axi_rst_n         in     1                  north  AXI domain reset, active low, asynchronous
est_valid         in     1        core_clk  west   beat valid
est_ready         out    1        core_clk  west   beat accepted when high with est_valid
est_data          in     128      core_clk  west   four 32-bit entries
est_carrier       in     3        core_clk  west   carrier of the set
est_kind          in     1        core_clk  west   0 covariance, 1 eigenvectors
est_last          in     1        core_clk  west   last beat of a set
rpt_valid         out    1        core_clk  east   report word valid
rpt_last          out    1        core_clk  east   last word of the report
rpt_data          out    64       core_clk  east   report word
s_axi_aw*         in/out          axi_clk   north  write address: awvalid, awready, awaddr[11:0]
s_axi_w*          in/out          axi_clk   north  write data: wvalid, wready, wdata[31:0], wstrb[3:0]
s_axi_b*          in/out          axi_clk   north  write response: bvalid, bready, bresp[1:0]
s_axi_ar*         in/out          axi_clk   north  read address: arvalid, arready, araddr[11:0]
s_axi_r*          in/out          axi_clk   north  read data: rvalid, rready, rdata[31:0], rresp[1:0]
irq               out    1        axi_clk   north  level interrupt, active high
scan_en           in     1                  south  scan shift enable
test_mode         in     1                  south  test mode, bypasses the reset synchronizers
scan_in           in     8                  south  scan chain inputs
scan_out          out    8                  south  scan chain outputs
================= ====== ======== ========= ====== =================================================

The port budgets in mode func are given in the following table. In mode
shift every port has 1.0 ns in and out against a 5.0 ns clock.

=========================== ================= =================
Ports                       Input delay       Output delay
=========================== ================= =================
est_*                       270 ps            270 ps (est_ready)
rpt_*                                         305 ps
s_axi_*                     745 ps            745 ps
irq                                           745 ps
=========================== ================= =================

Every output is driven from a register, and no input reaches an output
without passing a register.

2. West stream
==============

The west stream carries sets from channel estimation with a valid and
ready handshake. A beat is taken at a core_clk edge where ``est_valid`` and
``est_ready`` are both high. ``est_carrier``, ``est_kind`` and ``est_last``
belong to the beat.

A beat holds four 32-bit entries. Entry n is in ``est_data[32n+31:32n]``,
with the imaginary part in the upper 16 bits and the real part in the lower
16 bits, both two's complement.

================ ========== ======== =====================================================
Set              est_kind   Beats    Entry order
================ ========== ======== =====================================================
covariance       0          34       upper triangle R(e, f), e <= f, row-major, 136 entries
eigenvectors     1          304      subband s (0-18), then layer r (0-1), then port p (0-31)
================ ========== ======== =====================================================

In the eigenvector set, entry 64 s + 32 r + p is port p of layer r in
subband s, so beat 16 s + 8 r + k holds ports 4k to 4k + 3.

A set begins with the first beat after reset or after a beat with
``est_last`` high. It ends with the beat that has ``est_last`` high. A set is
good when it has exactly the number of beats of its kind, every beat carries
the carrier and kind of its first beat, and only its last beat has
``est_last`` high. Any other set is dropped and STATUS.STREAM_ERROR is set:

* a beat with ``est_last`` high before the expected count ends the set
  (short set);
* a beat at the expected count without ``est_last`` (long set), or a beat
  whose carrier or kind differs from the first beat's (interleaved set),
  drops the set, and the following beats are discarded up to and including
  the next beat with ``est_last`` high. A beat that drops the set and has
  ``est_last`` high also ends it.

A dropped set leaves its buffer invalid. STREAM_ERROR is set once for each
dropped set.

``est_ready`` may be low in any cycle. Outside reset the receiver
guarantees these rates for a run of beats held valid that begins with no
covariance word waiting to be written, as after an idle stream. With P the
first edge at which the run's first beat is valid, beat j is taken by edge
P + j for eigenvectors and by edge P + 2j + 1 for covariance, or P + 4j + 3
while a report reads that carrier's bank. Two beats can be taken on
consecutive edges. A run that begins while words of an earlier covariance
set still wait is taken later, by the edges that those words need to reach
their bank.
``est_ready`` is low while the core domain is in reset, from one cycle
before it enters reset, and in the first cycle after it leaves reset, so
the rates above hold from the second cycle after a reset.

3. East stream
==============

The east stream is valid-only, and the receiver cannot stall it. A report
is sixteen 64-bit words on sixteen consecutive core_clk cycles, word 0
first, with ``rpt_valid`` high in each and ``rpt_last`` high with word 15.
The last word is sampled at the core_clk edge 44,544/LANES + 216 edges
after the edge that accepts the START write (3,000 at LANES = 16).
``rpt_data`` is zero when ``rpt_valid`` is low.

A core reset acts at the third core_clk edge after ``core_rst_n`` falls.
During a report ``rpt_valid`` drops at that edge, without ``rpt_last``, and
the words loaded at the two edges before it are sent. A pin that falls
after edge E - 3 therefore cuts a frame whose word 15 loads at edge E, and
a pin that falls after E - 2 lets the frame out whole.

4. Registers
============

The register bank follows the conventions of "AMBA APB Module 12,
Write-Only Registers" and "CSR Contract and Address Map" (sections "CSR
Contract and Address Map", "Field Access Types", "Hardware/Software
Arbitration", "Byte Strobes and Partial Writes", "Atomic and Shadowed
Updates" and "Interrupt Register Pattern").

4.1 Access rules
----------------

* The whole 12-bit word address is decoded. An access to an address not in
  the map, or with ``addr[1:0]`` not zero, gets SLVERR (``2'b10``) and has
  no side effect. Every other access gets OKAY.
* Reserved bits read zero and ignore writes.
* Byte strobes apply per byte. A field changes only where its byte's strobe
  is set. A W1C bit clears only where both ``wdata`` and ``wstrb`` select it.
* A write to a read-only register gets OKAY and changes nothing.
* The adapter holds one write and one read at a time. AWREADY is high when
  no write address is held, WREADY when no write data is held, and both stay
  low while a write response waits. The write is taken at the edge of the
  later of the two handshakes, and BVALID rises at that edge. ARREADY is
  high when no read response waits. RVALID rises at the edge that accepts
  the read address, and RDATA holds the register's value from before any
  write taken at the same edge. No ready depends on a valid in the same
  cycle. All three readies are low while the AXI logic is in reset, from
  one cycle before it enters reset, and in the first cycle after it leaves
  reset.

4.2 Map
-------

The registers are listed in the following table.

======== ============ ======= ====================================================
Offset   Register     Access  Content
======== ============ ======= ====================================================
0x000    ID           RO      version and LANES
0x004    CTRL         WO      START strobe, self-clearing, reads zero
0x008    CONFIG       RW      shadow configuration, committed at START
0x00C    STATUS       RO/W1C  live state and event flags
0x010    IRQ_ENABLE   RW      one enable for each event flag
0x014    COV_BUFFERS  RO      covariance buffer table
0x018    EIG_BUFFERS  RO      eigenvector slot table
======== ============ ======= ====================================================

4.3 ID (0x000, RO)
------------------

======= ========= ======= ===========================================
Bits    Field     Reset   Meaning
======= ========= ======= ===========================================
7:0     VERSION   0x03    design version (0x01 in 1.0, 0x02 in 1.1)
15:8    LANES     LANES   number of lanes (8 or 16)
31:16             0       reserved
======= ========= ======= ===========================================

VERSION reads 0x03 in every release from 1.2 to 5.0, so it does not show
whether the buffer pointers and ``irq`` follow the rules of release 5.0
(sections 4.7 and 4.9).

4.4 CTRL (0x004, WO)
--------------------

======= ========= ======= ===========================================
Bits    Field     Reset   Meaning
======= ========= ======= ===========================================
0       START     0       write 1 to start a report; reads 0
31:1              0       reserved
======= ========= ======= ===========================================

A write with ``wdata[0]`` and ``wstrb[0]`` both 1 is a START. It is accepted
when PENDING, BUSY and CORE_RESET are all 0. An accepted START sets PENDING
and sends one pulse to the core with the CONFIG shadow, which the core
commits at the edge that takes the pulse. Otherwise the START is ignored and
START_IGNORED is set. Two STARTs written back to back therefore give one
report and one START_IGNORED. The register holds no value, and a
read returns zero.

4.5 CONFIG (0x008, RW)
----------------------

======= ========= ======= ===========================================
Bits    Field     Reset   Meaning
======= ========= ======= ===========================================
2:0     CARRIER   0       carrier of the report
5:4     BEAMS     0       L: 0 for 2, 1 for 3, 2 or 3 for 4
8       RANK      0       0 for rank 1, 1 for rank 2
12      PSK       0       phase alphabet: 0 QPSK, 1 8PSK
16      SBAMP     0       1: subband amplitude on
======= ========= ======= ===========================================

The register is a shadow. A write changes only the shadow, and the core
reads it only at the edge that takes an accepted START, so a CONFIG write
after the START write has no effect on that report.

4.6 STATUS (0x00C, RO and W1C)
------------------------------

======= ================ ======= ========================================================
Bits    Field            Access  Meaning
======= ================ ======= ========================================================
0       BUSY             RO      a report runs in the core (live)
1       CORE_RESET       RO      the core logic is in reset (live)
2       PENDING          RO      a START was accepted and has not ended in DONE or ABORTED
7:4     NEXT_SEQ         RO      SEQ of the next frame, the frame count (live)
8       DONE             W1C     a report's last word was sent
9       ABORTED          W1C     a core reset ended a pending START
10      START_IGNORED    W1C     a START was written while PENDING, BUSY or CORE_RESET
11      NO_COVARIANCE    W1C     a report started without a valid covariance buffer
12      NO_EIGENVECTORS  W1C     a report started without a matching eigenvector slot
13      STREAM_ERROR     W1C     a west set was dropped
======= ================ ======= ========================================================

All other bits are reserved. PENDING clears when the done event arrives or
when ABORTED is set.

A read taken at axi_clk edge A shows BUSY as it stands after core_clk edge
A - 1. Let t0 be the axi_clk edge that takes the START write, with later
edges counted in core_clk cycles from it, and N = 44,544/LANES + 216
(section 3). BUSY is set at core_clk edge t0 + 2, and at t0 + N BUSY clears
and DONE is set. NO_COVARIANCE and NO_EIGENVECTORS are set at axi_clk edge
t0 + 4. For a west beat taken at core_clk edge E that drops a set,
STREAM_ERROR is set at the first axi_clk edge from E + 2. BUSY is not
masked during a core reset and can read 1 at the first edge at which
CORE_RESET reads 1.

NEXT_SEQ is the SEQ that the next frame on the east stream will carry
(section 5.1): the number of frames sent whole since the last core reset,
modulo 16. It advances at the core_clk edge that loads word 15 of a frame, a
core reset clears it, and an AXI reset alone leaves it unchanged. Software
that reads it after DONE knows the SEQ of the next report that it starts.
A read returns the count as it stands at the axi_clk edge that accepts
the read (section 4.1). The count advances one core_clk edge before DONE
can be read, so a read that sees DONE also sees the new count, while a
read between the two sees the new count with DONE still 0.
Like COV_BUFFERS and EIG_BUFFERS, NEXT_SEQ reads 0 whenever CORE_RESET reads
1. This includes the first edge of a core reset, at which the count itself
has not yet cleared. It was added in release 1.2, and the bits read 0 in
releases 1.0 and 1.1. A flag that hardware sets in the same cycle as a W1C
write clears it stays set. Two events before a clear leave one flag.

4.7 IRQ_ENABLE (0x010, RW)
--------------------------

Bits 13:8 enable the STATUS flags of the same positions, reset 0. ``irq`` is
high while any enabled flag is set, and it changes at the axi_clk edge at
which a flag or an enable changes. Enabling a flag that is already set
raises ``irq``. In releases 1.0 to 4.0 ``irq`` follows the flags and
enables one axi_clk edge later.

4.8 COV_BUFFERS (0x014, RO)
---------------------------

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
15:0    VALID     bit 2c + b: buffer b of carrier c holds a complete set
23:16   LATEST    bit 16 + c: latest complete buffer of carrier c
31:24             reserved
======= ========= ==========================================================

4.9 EIG_BUFFERS (0x018, RO)
---------------------------

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
1:0     VALID     bit o: slot o holds a complete set
6:4     TAG0      carrier of slot 0
10:8    TAG1      carrier of slot 1
12      NEWER     the newer complete slot
======= ========= ==========================================================

COV_BUFFERS and EIG_BUFFERS are live views of the core's buffer table and
read zero while the core is in reset. A beat taken at core_clk edge E
changes the table at E + 1, and a read taken at axi_clk edge A shows it as
it stands after core_clk edge A - 1. The rule by which LATEST and NEWER
move, and how releases 1.0 to 4.0 differ from it, is given in the
specification, section 6.2.

5. Report frame
===============

The frame is 1,024 bits, sent as words 0 to 15, with word w holding frame
bits [64w+63:64w]. Unused fields are zero.

5.1 Header and wideband fields
------------------------------

The fields of words 0 and 1 are listed below.

============ ============ ==================================================
Frame bits   Field        Meaning
============ ============ ==================================================
0            VALID        covariance and eigenvectors were both found
1            NO_COV       no valid covariance buffer for the carrier
2            NO_EIG       no matching eigenvector slot
6:4          CARRIER      CONFIG.CARRIER as committed
10:8         L            number of beams, 2 to 4
12           RANK2        1 for rank 2
13           PSK8         1 for 8PSK
14           SBAMP        subband amplitude on
17:16        Q1           i1,1 first component
19:18        Q2           i1,1 second component
30:20        I12          i1,2 combinatorial beam index
34:32        I13_0        i1,3 of layer 0
38:36        I13_1        i1,3 of layer 1
63:60        SEQ          frame sequence number, modulo 16
87:64        K1_0         k1 of layer 0, coefficient i at bits 64 + 3i
111:88       K1_1         k1 of layer 1, coefficient i at bits 88 + 3i
============ ============ ==================================================

When VALID is 0 only bits 14:0 and SEQ can be non-zero. At rank 1 I13_1, K1_1 and
every layer-1 subband field are zero. The k1 field of a coefficient index
of 2L or more is zero.

SEQ is the number of frames whose last word has been sent since the last
core reset, modulo 16. The first frame after a core reset carries 0, the
next 1, and 15 is followed by 0. Every frame counts, whether VALID is 1 or
0. The count advances at the rising edge at which word 15 is loaded onto
the port, so it advances only for a frame that is sent whole. A core reset
clears it, and a frame that the core reset cuts off is therefore not
counted. An AXI reset alone leaves it unchanged. SEQ is new in release
1.1, and in release 1.0 these bits are reserved and zero.

5.2 Subband fields
------------------

Subband s (0 to 18) takes frame bits [112 + 48s + 47 : 112 + 48s], with
layer r in the 24 bits from 112 + 48s + 24r. Slot j (0 to 6) of a layer
holds the coefficient at priority position j + 1 (specification, section
4.9). The layout depends on SBAMP.

============ ======================== ======================================
Bits         SBAMP = 1                SBAMP = 0
============ ======================== ======================================
4j+3 : 4j    slot j < 5: {k2, c}
3j+2 : 3j                             slot j: c
21:20        slot 5: c[1:0]
23:22        slot 6: c[1:0]
============ ======================== ======================================

Here c is the 3-bit phase field. A QPSK phase occupies its lower two bits
and the upper bit is zero. A slot is zero when its coefficient has k1 = 0,
when j + 1 >= 2L, or where no subband amplitude is reported (the k2 bit).
The frame ends at bit 1023 with subband 18 of layer 1.

6. Requests that meet
=====================

The outcome of every pair of requests that can meet on one address or
resource is given in the following table.

===================================================== ================================================================================================
Requests                                              Outcome
===================================================== ================================================================================================
START while PENDING, BUSY or CORE_RESET               ignored, START_IGNORED set
Two STARTs written back to back                       one report, one START_IGNORED
START and a core reset                                a START taken by the core before its logic enters reset is aborted; PENDING clears and ABORTED sets
START and an AXI reset                                a START accepted before the AXI logic enters reset runs its report; the done event is dropped if it arrives during the reset
CONFIG write after an accepted START                  changes the shadow only; the running report keeps its configuration
W1C clear and a hardware set of one flag, same cycle  the flag stays set
Read and write of one register taken at one edge      the read returns the value before the write
New set against a locked buffer                       written to the other buffer of the carrier or the other slot
START and the first beat of a set at one edge         START locks first; the set then chooses a buffer that is not locked
START and the last beat of a good set at one edge     the lock is made from the table before the beat, so the set is not found by that START
End of a report's locks and the first beat of a set   the beat chooses its buffer with the locks still in force
Covariance read and write on one bank                 the read takes every second cycle; the write waits and est_ready throttles
Eigenvector read and write                            never on one bank, because writes go to the unlocked slot
Report without a valid buffer and an arriving set     the report reads nothing of that kind; the set is written normally
Done event during an AXI reset                        dropped; BUSY shows the state after the reset
Done event at the first edge that sees CORE_RESET     DONE set, ABORTED not set, PENDING clears
Core reset during a report                            rpt_valid drops without rpt_last; locks and valid flags clear; SEQ of the next frame is 0
Core reset acting at the edge that loads word 15      the reset wins: word 15 is not sent and SEQ of the next frame is 0 (section 3)
===================================================== ================================================================================================
