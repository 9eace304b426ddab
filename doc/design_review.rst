.. ===========================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ===========================================================================

=============================
Piestewa-CSI design review
=============================

1. Scope
========

The plan was reviewed against the requirements by reading, before the RTL
was written. The review worked concrete cases through the plan: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second
reading of the plan added cases C1 to C4, and a reading of the signed-off
layout added L1 to L7. Every finding that held is listed
below with its failing case, severity, fix, and the test or run that covers
it. Test names are the runs of the top-level testbench (``+test=NAME``) and
the flow and sign-off runs recorded in runs/.

2. Findings
===========

The findings of the first review are given in the following table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
R1   12 lanes take 4,208 cycles against 3,928, 24 high     LANES is 8 or 16 only, and elaboration stops first synthesis cell count (runs/),
     lanes take 2,104 against 2,072, and                   on other values                              workload run latency
     44,544/20 is not a whole number
R2   The kit's 256x64 and 256x128 models OR a     high     own models of all three macros with whole-   streams run (each buffer rewritten with
     write into the old word, so a rewritten               word writes and unknown read data after a    a different set), xcheck four-state run
     buffer reads wrong data                               cycle with ce_in low
R3   A ready stays high for cycles after the      high     registered reset, with the readies falling   reset_core, reset_axi and reset_min runs
     reset pin falls, so a handshake completes             one edge before the logic enters reset
     into logic about to reset                             (specification 2.2, replacing the
                                                           asynchronous gating of the plan, see C2)
R4   A START toggle starts a report after an odd  medium   pulse with edge detection, PENDING,          start_rules, reset_core and reset_axi
     number of STARTs and an AXI reset, a second           START_IGNORED and ABORTED                    runs
     START vanishes, and a core reset leaves no
     event
R5   A gated register keeps a random state        medium   every gate enable is ORed with the domain's  power_up and reset_sweep runs from a
     through reset when its gate's enable powers           reset, and the minimum reset length counts   random start (R10), reset_min run,
     up at 0                                               the gate's latch                             random-start script
R6   Free-running bank clocks draw about 52 mW    high     one ICG per bank enabled by the access, grid sign-off power and ir checks at the
     more and break the IR budget                          fed at bump pads                             first full pass
R7   A 126 um stack does not fit a core of 127 um medium   stack plan chosen from the frozen cell count floorplan check in CI
     at 60,000 cells
R8   One quantized word a cycle needs about 28    medium   two cycles a word with four complex          first synthesis cell count by unit,
     multipliers                                           multipliers, fields final by their word's    workload run latency
                                                           cycle
R9   Macro inputs need 50 ps of hold and a        low      banks clocked about 50 ps early              hold at FF after the clock tree, hold
     wrapper flop gives 45 to 53 ps at FF                                                               buffer count (runs/)
R10  The first latency step was shorter than its  low      step of 12 cycles, margin restated           workload run latency
     pipeline
R11  The buffer status needs 33 bits in one       low      COV_BUFFERS and EIG_BUFFERS                  registers run
     register
==== ============================================ ======== ============================================ ========================================

The cases of the second reading are given in the following table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
C1   With L = 2 and beams (u1, u2) = (0, 1) and   high     u = 4 u2 + u1 (the codebook's n = N1 n2 +    corners run (a case that tells the two
     (1, 0), the plan numbered them 1 and 4 where          n1), and the chosen beams are sorted by      numberings apart)
     the codebook numbers them 4 and 1, so each            ascending u before projection (specification
     beam got the other's coefficients                     4.3 and 4.5)
C2   An asynchronous reset assertion reached      high     two plain flops after each synchronizer, and reset_core, reset_axi and reset_min
     running flops of the other domain, so                 the logic, gate enables, CORE_RESET and      runs, sign-off crossings check
     PENDING could clear without ABORTED being             readies use only the registered reset
     set
C3   START locked a slot in the cycle in which a  medium   lock and buffer choice made in one unit from streams run (START at the edge of the
     new set's first beat chose it, so the report          one cycle's state, START first               first beat)
     used the new eigenvectors                             (specification 6.2)
C4   A report with no valid eigenvector slot read medium   no reads of a missing kind, and zero entries streams run (a set arriving during such
     a default slot while a new set was written            to the lanes (specification 6.3)             a report, then a normal report)
     there, losing words
==== ============================================ ======== ============================================ ========================================

Checked and found sound: the area table, the macro pin edges (all on M4 at
one vertical edge, so R0 and MY only), the word layouts, the accumulator
ranges (below 2^34 for a beam and 2^36 for a group), the frame size, the
port budgets against registered ports, and the 678 ps paths between the
two clocks.

A reading of the signed-off layout and its records found the following
weaknesses, given in the following table with the run that covers each.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
L1   The outline fixed at RTL freeze was not      medium   die area and 2:1 aspect bounded as goals of  goals check of both whole runs (R13)
     bounded by any limit, so a later layout               the specification's limits
     could change it unseen
L2   Five mutants survived the bench: two that    medium   bench runs from a random register state;     mutants check (R10, R13)
     keep old powers or amplitudes into the next           the other four change no output from a
     report, three that change only reset values           reachable state, shown by runs and probes
L3   The rtl check compared no register of the    medium   [[retimed]] names only the 96 registers that rtl check of both whole runs (R13)
     quantizer, 3,246 in all, to cover the ones            the check reported, in three groups with
     that synthesis changed                                their reasons
L4   The global placer kept about 5,700 buffers   low      its repairs are taken back                   cell origins table (R12), whole runs
     of its own rough repair passes, 968 of them                                                        (R13)
     on the constant scan enable
L5   Repair raised SLVT from 9.2% to 20% and      medium   Vt swaps on the routed database as far as    recovery record (R11), sign-off of the
     leakage with it, and no recovery ran                  slack allows, with its own sign-off          recovered database (R13)
L6   The project's own checks had never been      low      a planted fault for each own check           faults check (R13)
     seen to fail inside sign-off
L7   The status said DRC found nothing beyond     low      the windows and the typical macro views are  README, integration notes
     stock, without saying that it checked 87 of           stated with every DRC and macro figure
     the 435 windows and that the macros have
     typical views only
==== ============================================ ======== ============================================ ========================================

3. Release 1.1
==============

The change of release 1.1 (frame sequence number and VERSION 0x02, made
as an ECO on the recovered database with spare cells, as described in the
Piestewa-CSI release 1.1 engineering change) was read against the
requirements before the patch was made, with concrete cases worked through
the change, the ECO plan, the RTL of release 1.0 and its database. The
findings that held are given in the following table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
E1   Spare scan flops are on no chain, and the    high     spares are named spare_*; the check leaves   eco-flow-check on the ECO database,
     floorplan check fails every scan flop on no           them out of the chain rules, counts them by  fault spare_islands_too_far (R14)
     chain                                                 kind and checks their reach
E2   A spare flop with its clock pin tied low     high     none needed: sign-off's constrained check    constrained check of the ECO sign-off
     shows as an unclocked register pin in the             passed all 19 items with the 208 spare       (R14)
     timer's setup check, which the constrained            flops tied low, so they stay off the clock
     check of sign-off reads                               trees as the request asks
E3   Fill cells removed for the ECO cells and     high     none needed: a trial of the frozen check     frozen check of the ECO sign-off (R14)
     spares would count as removed start cells             with one fill cell taken out of the start
     in the frozen placement check                         database reported 0 changes, so fill is
                                                           not a start cell there
E4   The VERSION change is reached only when the  medium   patterns drawn with a biased chance per bus  cone report and eco-insert-equivalence
     12-bit read address is 0x000, so 1,024                and word; the netlist after the transfer is  (R14): the first transfer without the
     uniform random patterns miss it about 94%             proved against the synthesis of the patched  bias missed it, as the case says
     of the time and the old read data is kept             RTL before placement
E5   No bench run sends 16 frames between core    medium   a sequence test of 18 back-to-back reports   reset_core run (the bench takes at most
     resets, so a 3-bit or saturating count                with invalid ones among them, a wrap on an   twelve runs, so the test is part of it);
     passes                                                invalid frame, an AXI reset, and a core      fails on a 3-bit count and on the RTL
                                                           reset in mid-frame                           of release 1.0
E6   The plan named no CI step, run time or own   low      section 5 of the engineering change          make test (eco-bench), make signoff
     checks of the ECO database                            document
E7   The request put the new flops on u_pack's    low      they take the leaf of the nearest scan flop  clocks and slack checks of the ECO
     own gated clock, which release 1.0 does not           of u_pack                                    sign-off (R14)
     have: u_pack is clocked by core_clk leaves
==== ============================================ ======== ============================================ ========================================

4. Release 1.2
==============

The change of release 1.2 (NEXT_SEQ in STATUS bits 7:4 and VERSION 0x03,
made on the spare cells of release 1.1) came with five findings of the
plan's review. Each is given in the following table with its fix and the
test or run that covers it.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
M1   A new term on a tight read-address path may  high     a timing trial maps the logic onto named     make metal-trial, run record R15: the
     not close with RVT spares tens of microns             spares, times it with placement estimates    estimate left three read data bits under
     away, and a release cannot pass with an               corrected by the extraction of release 1.1,  the guard, the routed map kept every
     item open                                             then routes and extracts it in metal alone   guard, so release 1.2 is metal-only and
                                                           and lets a flavour swap stand only where     its frozen table keeps base_layers
                                                           that misses a guard
M2   The frozen start is this run's rebuild of    high     a committed fingerprint of every cell's      fingerprint check ahead of the metal
     release 1.1, so a spare or filler one site            name, master, place and orientation (fill    stage and make metal-fingerprint; seen to
     off would pass unseen                                 included), checked before the metal stage    fail by make fingerprint-fault and the
                                                                                                        sign-off fault base_cell_moved
M3   The floorplan check builds islands from      medium   reach per kind over the unused spares        make metal-spare-check (R15): after the
     every spare, used or not, so it reports the           alone, with every bin beyond 25 um named     change the unused OAI21, AOI21, AO22,
     same reach after spares are used                                                                   NAND2, NOR2 and BUF reach up to 42.15 um
                                                                                                        near the AXI edge
M4   The count clears one core edge after the     high     NEXT_SEQ is masked with the registered core  reset_core and reset_sweep runs read
     core reset rises, so a read at that edge              reset in the clock bridge, as the buffer     STATUS at each axi_clk edge of a core
     sees CORE_RESET at 1 with the old count               tables are                                   reset in both phases; a design without
                                                                                                        the mask fails both and the control unit
                                                                                                        bench
M5   Tie nets are dont_touch as well as the       medium   the edit lifts a tie net's dont_touch for    make metal-spare-check: every unused
     spares, so an edit of a tie net stops the             the one disconnection and restores it; only  spare keeps all inputs on its island's
     stage, and a rule that strips every used              the used spares lose dont_touch; a constant  tie net and its dont_touch; seen to fail
     spare's tie would float a tied input                  input of a used spare stays on its tie       by make spare-check-fault
==== ============================================ ======== ============================================ ========================================

The change and its plan were then read against the requirements by a
reviewer who had no part in them. The findings, with what was done about
each, are given in the following table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix or answer                                Covered by
==== ============================================ ======== ============================================ ========================================
N1   The nine flavour swaps of the first map are  high     the map moves word0 and read0 to island i45  make metal-trial (routed step); frozen
     not needed: routed in metal alone, only               and read7 to i46 and drops the swaps; the    base_layers and goal cells_resized 0 of
     VERSION bit 0 missed (-4.48 ps), and with             trial routes the map and fails a swap that   the sign-off of release 1.2 (R15)
     three gates moved every path kept its guard           is not needed
N2   New wires slow endpoints that pass no spare  high     not fixed: the rule is that of the closure   R15, section 5 (a comparison, not a
     (coupling on island i44), and no check                of release 1.1 (scene floors, paths through  check); listed open in the README
     sees them: 14 endpoints fall under 10 ps              changed cells); every such endpoint keeps
     (worst 8.79 ps), 15 under it lose up to               positive slack in sign-off
     1.25 ps
N3   The trial and the stage hold an endpoint or  medium   kept: a scene that release 1.1 left under a  R15, section 3; the misses of release
     scene that release 1.1 left under the guard           guard (4.24 ps setup, 5.75 ps hold at FF in  1.1 stand in R14
     to its old slack, not to the guard                    the stage's timer) cannot be raised by a
                                                           metal change; paths through used spares keep
                                                           the whole guards
N4   The trial's correction of the estimate is    medium   the trial routes and extracts the map on a   make metal-trial (R15, section 3)
     up to 57 ps pessimistic on core_clk to                scratch copy and decides on that; the
     axi_clk paths and up to 5.4 ps optimistic             estimate stays as the screen that the
                                                           request asks for
N5   The fallback record was incomplete: no run   medium   R15, the README and the integration notes    R15; README status
     record, no README statement, swapped cells            give release 1.2, which needs no swap
     not in the frozen table
N6   The fault base_cell_moved writes over the    medium   answer: sign-off builds each fault in its    faults check of the sign-off of release
     start database, and the nets_rerouted bound           own copy of the project and runs the         1.2 (R15)
     exceeds the stage's 44 nets                           command there first without it, so the
                                                           build folder is not written; the bound is
                                                           sign-off's own figure, which counts the
                                                           neighbours that the router moved
N7   The stage's timer passes by the FF arcs      low      answer: the stage's session links the FF     hold check of the sign-off of release
     from A of the RVT XOR2 and XNOR2 cells, so            view to scenes made from the SS view and     1.2 (R15)
     hold through hold0 may go untimed                     warns; sign-off times each corner alone
                                                           with the FF view's own arcs
N8   Before the netlist changes, the map is       low      the proof follows the stage (make            make metal-equivalence; equiv of the
     judged by random simulation only                      metal-equivalence, sign-off equiv); the      sign-off of release 1.2
                                                           review's exhaustive check of the read data
                                                           logic matched and was not added to the flow
N9   The trial judges no hold at SS per endpoint  low      answer: hold is judged at FF; the worst      R15, section 5
                                                           hold at SS stays +26.01 ps
N10  The interface specification did not say      low      a sentence in section 4.6 of the interface   not covered: no bench read aims at the
     what a read returns around the edge at                specification                                edges just before and after the count
     which the count advances                                                                           advances
==== ============================================ ======== ============================================ ========================================

5. Release 2.0
==============

Release 2.0 gates the units that release 1.2 clocks on every edge
(specification, sections 8.1 to 8.6). The plan came with five findings of
its first review, given in the following table with their fixes and the
tests or runs that cover them.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
P1   A gate that shuts on its triggering event    high     each enable is the OR of every load          the twelve bench runs on the release 2.0
     misses the edges at which its registers               condition with its tails (request and        RTL (workload and streams among them);
     load: a wrapper's read data two edges after           read_done in the wrappers, head_valid in     the wrapper and ingest unit benches; the
     the request, word 67 of a covariance set;             u_ingest, rpt_valid in u_pack); no request   idle power by unit of release 2.0
     a request left asserted keeps a bank                  stays asserted in idle (``reads_idle``,
     clocked in idle                                       ``coef_idle``)
P2   Registers that keep their own hold under a   high     a register whose load condition is its       mutants check of csi_engine_gated on
     gate let a mutant of the enable survive,              gate's enable loads on every gated edge      the release 2.0 RTL (passed, survivors
     because mutants are drawn from the RTL                with no hold multiplexer; mutants of the     below)
     without assertions and the bench is locked            release 2.0 RTL run in CI
P3   Cell models from Liberty leave the clock     high     every master has a model, the clock gates    make idle-power-fault-gate (a gate held
     gates out and cover one flavour, so the               their latch model and all three flavours;    open raises its unit's idle power from
     idle figure would read low whatever the               a master without a model fails the script    0.000 to 6.103 mW, R16)
     enables do
P4   Sign-off's workload power adds 49 mW of      medium   the energy of one report comes from the      R16; specification, section 9
     bank budget whatever the banks do, so an              project's script, START to the last word,
     energy per report from it is about twice              with the budget given apart
     that of the logic and banks
P5   The locked copy held tb/ alone, so a third   medium   the lock holds tb/, tests/cases/ and both    sign-off's lock check; make
     patch or an edit of either patch could                patches; the third patch changes no bench    gated-bench-identity, seen to fail by
     change the bench of release 2.0                       file, and a make check compares the patched  make gated-bench-identity-fault
                                                           benches of releases 1.2 and 2.0
==== ============================================ ======== ============================================ ========================================

The plan was then read against the requirements and the RTL of release
1.2 by a reviewer who had no part in it, before its RTL was written. The
findings and what was done about each are given in the following table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix or answer                                Covered by
==== ============================================ ======== ============================================ ========================================
Q1   The hold budget at the bank inputs left out  medium   section 8.4 gives the budget with the        hold check of the sign-off of release
     the 5% derates on the two clock paths,                derates (a lead of 24 to 29 ps at FF is      2.0; the lead of each bank at SS and
     which share only the port: a 13 ps lead at            needed, about what 50 ps at SS gives); hold  FF by ``make gated-bank-lead`` (R18)
     FF does not hold                                      repair at FF closes a bank input that misses
Q2   Enables wider than the load conditions give  medium   answered by measurement: the mutants check   mutants check of csi_engine_gated on
     mutants that no port shows, and a held-open           of the release 2.0 RTL passed; section 8.3   the release 2.0 RTL; survivor 13 listed
     sequencer gate shows only 5,194 idle cycles           no longer counts the sequencer gate among    in the README
     after a report                                        the gates that the ports show
Q3   The new ports break the unit benches that    medium   the third patch updates tests/unit: every    make gated-units
     connect with ``.*`` and leave scan_en                 new port connected, scan_en tied low,
     floating elsewhere                                    core_busy from each bench's busy window,
                                                           checks added for gated clock edges in idle
Q4   u_pack's wide, field-input and stream gates  low      not adopted; the rule in section 8.1 is      none
     hang on the tree although their enables lie           worded "may", and the three gates stay on
     within core_busy                                      the tree at the cost of their own clock pins
Q5   The idle estimate of section 8.6 had         low      section 8.6 gives the measured idle power    R16
     arithmetic slips, left out the bank gates             by unit of R16 in place of the estimate
     and rested on the banks' typical model
Q6   Most off rules restate their own enable and  low      each gated group has a hold assertion: with  unit benches of the release 2.0 sources,
     cannot fail                                           its gate off, the value that release 1.2     each hold assertion seen to fail on a
                                                           would load equals the one held               register made to load in idle
Q7   The count of u_seq was specified without     low      the count resets to 0, and every schedule    xcheck and random-start runs of the
     its reset, and decodes without core_busy              decode keeps core_busy as in release 1.2     release 2.0 sources
     could fire in idle after a reset
==== ============================================ ======== ============================================ ========================================

The mutants check of the release 2.0 RTL drew one survivor in the new
logic. Survivor 13 removes the reset from the enable of the coefficient
store's read data gate (``sram_64x256``, ``read_enable | reset``), so that
``rd_data`` keeps its value through a core reset. Every read of it follows
a fresh load, so no port shows the difference. A four-state bench check
that every wrapper's ``rd_data`` is known after each reset from a random
start state would catch it. The bench is locked for release 2.0, so the
survivor stays listed.

6. Release 3.0
==============

Release 3.0 is the 1.59744 GHz grade of release 2.0 on the same outline.
The plan came with three findings of its review, given in the following
table with their fixes and the tests or runs that cover them. No RTL
change was made (run record R21), so no review of an RTL change was
needed.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix or answer                                Covered by
==== ============================================ ======== ============================================ ========================================
F1   The AXI side loses 104.3 ps: sign-off's      high     each clock budgeted by its own loss; the     the first record's port table by group
     +28.6 ps on the s_axi inputs of release               port paths were first timed with release     in the flow's timing (R19); the setup
     2.0 becomes about -75.7 ps, and the west              2.0's netlist placed and repaired at the     items on s_axi_* (+11.8 ps) and est_*
     stream's control inputs go from +21.6 to              new periods, where both groups were          (+12.4 ps) of the sign-off of
     about -30.6 ps, on same-cycle paths whose             positive, and synthesis at the new periods   csi_engine_fast_recovered (R21, R22)
     input hold at FF leaves no room                       then closed them without an RTL change or
                                                           a new cycle
F2   A power goal of release 2.0's 86.544 mW      high     the goal is release 1.2's 95.86 mW scaled    sign-off's power_mw goal on
     scaled by 13/12 leaves 0.15 mW, because the           to 103.85 mW; the records set the workload   csi_engine_fast_recovered (R22), and
     bank budget scales and leakage does not,              power beside release 2.0's scaled to         the group comparison in R22
     and would block the release                           93.61 mW, by group
F3   The faster clock exists nowhere that the     high     grade constraints (``constraints/fast/``)    ``signoff validate`` on both grade
     flow, sign-off or the power measurement               and settings (``flow/fast/``) chosen by the  configurations; the lock, design and
     reads: the constraints, the setup file's              grade's build alone; modes of the            bench checks and the early run of
     func mode, the bench's default period, the            1.47456 GHz grade moved to                   csi_engine_fast in CI; the period that
     idle-power bench and the bank figures                 ``signoff/csi_engine.grade.toml`` and the    the idle-power log prints (R22)
                                                           grade's own modes in its configurations;
                                                           the period plusarg in the grade's design
                                                           file and workload; ``+period_fs`` and the
                                                           scaled bank figures for the grade's idle
                                                           power
==== ============================================ ======== ============================================ ========================================


7. Release 4.0
==============

Release 4.0 is release 3.0 on the compact outline of 266.76 x 133.38 um
(specification, section 7.1). The plan came with four findings of its
review, given in the following table with their fixes and the tests or
runs that cover them.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
G1   The power-grid stage places a pad only where high     the pads of each rail centred on the die     sign-off's ir check on both compact
     it fits, so on 266.76 um the VDD column at            (``bump_centred``), 21 VDD and 18 VSS pads   configurations; ``make
     x = 260 um drops out (18 VDD pads, 108 feed           fed near both short edges; the feed points   compact-sources-check`` compares the
     points, the last fed VDD strap 46.7 um from           in                                           committed file with the stage's report,
     the east edge), while sign-off would read             ``signoff/csi_engine_compact.sources.toml``  and its fault moves one point (CI and
     the 132 points of the larger outline from             written by ``make compact-sources`` from the release checks); pads, feed points and
     the included setup file                               compact grid stage; the other configurations drop of the first record (R25) and the
                                                           read theirs from                             designed floorplan (R26)
                                                           ``signoff/csi_engine.sources.toml``
G2   The locked area band admits one die, which   high     the die fixed in the compact build's make    die_area_um2 and die_aspect goals of
     the sizing rule gives only for 11,136.7 to            include and the pins in a committed table    both compact configurations;
     11,334.2 um2 of cells, so a netlist that              (``flow/compact/pins.tsv``), from which the  ``make compact-pins-check`` and its
     loses about 55 flops sizes a 265.68 x                 reference DEF is written; no netlist or      fault; the floorplan check against the
     132.84 um die; the plan's 71% figure was              release 1.0 rebuild moves them; the core at  pin table, with the pin swap fault of
     wrong (it gives a 130.14 um core)                     71% is 130.14 um, above the 130 um           csi_engine_compact
                                                           threshold, and 72% falls below it
G3   The hand-off's cells, taps and banks fill    medium   the first record reports placed utilization  the first record (R25); the designed
     75.8% of the compact core, over the 75%               and row density by region; the compact       floorplan's regions (R26); the floorplan
     ceiling, and about 70.6% of the rows left             settings set the ceiling to 80% and a        check on the placed DEF in CI
     after the keep-outs, over the placer's                floor of 60% with their reasons, and keep    (``make compact-placed-check``) and on
     target density of 0.70                                the target density at 0.70, which the        the hand-off (``make
                                                           designed floorplan's free rows make          compact-flow-check``)
                                                           feasible (least feasible 0.659)
G4   Sign-off lists one path per endpoint from    medium   the bound is judged on every path that       ``make compact-port-correlation``, its
     its worst startpoint (6 of 65 AXI inputs              sign-off lists from or to a port, on the     table by port and its fault (R24, R27)
     for setup at SS), so a wide input that it             same startpoint and endpoint, and a port
     does not list could read 15 ps favourably             that sign-off does not list is named as not
     in the flow while its group passes                    judged, with the flow's figure
==== ============================================ ======== ============================================ ========================================

The floorplan of the compact outline and section 7.1 of the specification
were then read against the requirements by a reviewer who had no part in
them, after two trial placements that chose the target density and before
the placement of the release. The review worked the regions' cell area
against their rows, the channels' registers against their rows, the
broadcast reach, the pins of each edge, the stacks against the core height
and the drop of the same strap pitches, and stopped at the nine findings
of the next table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix or answer                                Covered by
==== ============================================ ======== ============================================ ========================================
H1   No script places the units that the plan     high     the units stay with the timing-driven        the unit table of ``make
     names: in the trial the broadcast root sat            placer inside the floorplan's stacks,        compact-regions`` (R26); the routed
     in channel 0 and channel 1, the 128 read              channels and strips, and section 7.1 now     timing by class and sign-off's slack
     registers of ``u_eig[2]`` in channel 0, 41            gives the arrangement that it makes,         on both compact configurations
     to 46 um from its pins, and ``u_pack`` 55 um          measured by unit; the cost (a 124 um
     west of the coefficient store, while                  broadcast reach, 24% of the period) is
     sections 7 and 7.1 said otherwise                     listed as a weakness
H2   The port strips keep other cells out and     medium   each strip spans its pins and 8 um on        region densities of the designed
     ran the core's height, reserving 1,529 um2            either side, the east strip is 5 um wide     floorplan (R26): the strips hold 30%
     of rows for 139 um2 of cells                          and the coefficient store stands against     and 17% of their rows, and the least
                                                           the east keep-out below it                   feasible density falls from 0.702 to
                                                                                                        0.659
H3   The trial was built from an earlier pin      medium   the build reran from the committed pin       ``make compact-route-check`` (0 router
     reference, with six scan pins off the M5              table, whose places lie on the tracks; the   violations); the floorplan check against
     tracks (six router violations), and two               records give only reports of the databases   the pin table
     reports predated their DEFs                           that they name
H4   The region report missed area north and      medium   regions taken in order from the rows, which  ``make region-density`` fails unless
     south of the store, counted the channels'             are cut at the keep-outs, with a north band  its regions hold every cell and row of
     rows twice, drew channel 2 the core's                 and a remainder; channels span the stacks    the core, and ``make
     height and had no north band                          that face them                               region-density-fault`` leaves a region
                                                                                                        out and must fail
H5   Section 7.1 gave a target density that the   low      the designed floorplan's least feasible      the placement log of R26 (GPL-1004);
     placer overrode (0.71) and channels of 12             density is 0.659, so 0.70 stands as set;     section 7.1
     um that come out 12.22, 11.79 and 11.79 um            section 7.1 gives the channels as they are
                                                           snapped
H6   The floorplan check's floor of 69%           low      a fixed die names its own floor, 60%, and    ``make compact-flow-check``
     follows one netlist, so an 8-lane netlist             the 80% ceiling is given its basis (76% at
     (about 68%) would fail on the fixed die               hand-off, 4 points for repairs)
H7   The floorplan check tested neither the       low      with a pin table the check holds every pin   the pin swap fault of csi_engine_compact
     track grid nor the order of the pins, and             to its place in the table; the AXI pins      (``compact_flow_check_pins_out_of_order``)
     two AXI pins lay 0.44 and 0.34 um west of             scale into their window from 8 um east of
     their window                                          the middle, and the clocks keep their
                                                           distance from it
H8   The reference was remade from release        low      the pin table is committed with its          ``make compact-pins-check`` and
     1.0's floorplan DEF, a build product that             generator, and a check remakes it and        ``make compact-pins-fault``
     a change to the release 1.0 stage moves               compares
H9   Centring both rails together left VDD's      low      each rail's rows are centred on their own    the drop figures of R26 and sign-off's
     top pad row 30.7 um from the north edge               (26.69 um from both edges)                   ir check
     and its drop at 1.75%
==== ============================================ ======== ============================================ ========================================

The RTL of release 3.0 closed on the compact outline unchanged, so no
fourth patch was written and no review of an RTL change was needed.

8. Release 5.0
==============

Release 5.0 is the RTL of release 4.0 with two defects mended, laid out
anew on the compact outline at the same grade (specification, section 11).
Both defects were found at the ports with legal input only. They are given
with their mends in the following table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================================
D1   Report A locks buffer 1 of carrier c; a      high     at the first beat of a set the table points  ``test_cov_pointer`` (16 cases, every
     newer set completes in buffer 0 (LATEST 0);           ``latest[c]`` or ``newer`` at the other      carrier, both buffers, the set resumed
     ten beats of the next set go to buffer 0              buffer or slot (specification, section 6.2)  and dropped) and ``test_eig_pointer``
     again and clear it, so COV_BUFFERS reads                                                           (four cases, both slots) in the ingest
     0x00000002 and report B finds no covariance                                                        unit bench; the pointer fault of
     (NO_COV); if that set is dropped, the next                                                         csi_engine_mended
     set overwrites buffer 1. The eigenvector
     ``newer`` fails the same way (EIG_BUFFERS
     0x00000012)
D2   IRQ_ENABLE = 0x3F00 and DONE set; a W1C of   medium   ``irq`` formed from the values that the      ``test_irq_timing`` and the check of
     0x3F00 taken at axi_clk edge W leaves                 flags and enables load at the same edge      ``irq`` against the flags and enables
     ``irq`` at 1 in the cycle after W while a             (interface specification, section 4.7)       after every edge in the control unit
     read at W + 2 returns no flag; ``irq`` also                                                        bench; the irq fault of
     rises one edge after DONE and after an                                                             csi_engine_mended
     enabling write
==== ============================================ ======== ============================================ ========================================

The mends were then read against the specification by a reviewer who had
no part in them. The review worked the cases of both defects, a START at
the same edge as a first beat (with both slots matching and with only the
older one), one-beat, short, long and interleaved sets under a lock, a
core reset inside a locked set, sets of another carrier during a lock, a
W1C and an event on one flag at one edge, an enabling write and an event
at one edge, START_IGNORED while BUSY and while PENDING, and the AXI
reset. It used directed benches and random runs against a model of the
table written from section 6.2 (12 seeds, 32 million core cycles), which
stay outside the project. It found no fault in the mends and gave the two
findings of the next table.

==== ============================================ ======== ============================================ ========================================
No.  Failing case                                 Severity Fix or answer                                Covered by
==== ============================================ ======== ============================================ ========================================
K1   Two meetings on the table had no row in the  low      two rows added to the table of the interface ``test_start_meets_last_beat`` and
     interface specification: START at the edge            specification, section 6                     ``test_end_meets_first_beat`` in the
     of a good set's last beat finds no buffer                                                          ingest unit bench
     while the table then shows it valid, and a
     first beat at the edge that ends a report's
     locks chooses with the locks in force (the
     same in every release)
K2   ID.VERSION reads 0x03 in releases 1.2 to     low      stated in the interface specification,       the top-level bench's ID check (0x03)
     5.0, so software cannot tell whether the              section 4.3; a new VERSION would change the
     pointers and ``irq`` follow release 5.0               locked bench and cases, and the chip tells
                                                           the releases apart by their views
==== ============================================ ======== ============================================ ========================================
