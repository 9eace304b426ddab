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
reading of the plan added cases C1 to C4. Every finding that held is listed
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
R5   A gated register keeps a random state        medium   every gate enable is ORed with the domain's  reset_min run, random-start script
     through reset when its gate's enable powers           reset, and the minimum reset length counts
     up at 0                                               the gate's latch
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
