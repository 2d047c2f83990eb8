.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

========================
Kongur-FEC Design Review
========================


1 Scope
=======

The architecture plan was reviewed against the Kongur-FEC requirements before
design work, by working concrete cases through it and recomputing its budgets.
Findings DR-1 to DR-9 come from the first review. Cases R2-1 to R2-6 come from
a second review of the amended plan. Cases R3-1 to R3-3 are later changes to
the decoder rules, each given with the case that the earlier rule fails. Case
R4-1 is a later change of the slice's output stages, given with the flat
timing miss of the structure before it. R5-1 and R5-2 are changes of release
1.1, the first for power and the second for the ready window it disturbed.
R6-1 to R6-12 cover release 1.2, the counter clear made as an ECO on the
routed top. R6-1 to R6-6 come from a review of the change's plan of the
register map and the configuration loop, R6-7 to R6-11 are faults of the
first plan of the change and of its first layouts, and R6-12 is a fault that
the bench's CLEAR runs found in the first RTL of the change. The ECO's own
checks that some R6 rows name (``make eco-*``) belong to release 1.2's ECO
stage, which runs at commit 0e59c8c; since release 1.3 the clear is part of
the RTL and laid out with it, and its bench runs are part of every bench.
R7-1 to R7-4 are
faults of release 1.2 in the decoder, the output stages, the configuration
loop and the pin plan. R8-1 and R8-2 are faults of releases 1.3 and 1.4 in
the decoder's claim rule. Every fix below is part of the Kongur-FEC Block
Specification. A finding is rated high when it loses or corrupts data or
breaks a limit, and medium when it costs rate or margin, or breaks a rule at
the ports or in the pin plan without loss of data.


2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are runs of the top-level testbench, and the Murphi models
are the tracker model and the bank pipeline model.

=====  ========================================  ========  ====================================  ==============================
ID     Failing case                              Severity  Fix                                   Covered by
=====  ========================================  ========  ====================================  ==============================
DR-1   At 4 banks G(g-2,3) is left solved. In    high      Every stream into an empty context    bench run review, the tracker
       group g, (0,5) and (7,4) are lost, and              or one tagged with another group is   model
       the peel of R(g,0) XORs (0,5) into bank             a WRITE stream that retags it and
       1 context 3 before any member of G(g,3)             holds the lock, peels included
       has arrived. The later peel of G(g,3)
       delivers (7,4) XORed with the stale
       packet
DR-2   When tx_out_ready falls during a parity   high      Every command that produces data      bench run backpressure
       readout, about five beats are in flight             issues against a credit of the stage
       and a 2-entry stage overflows. Recovered            that takes it. Each stage holds 8
       and forwarded beats on rx_out fail the              entries, the length of the credit
       same way                                            loop
DR-3   XORs to one word issue in cycles 20 and   high      The bypass holds each result from     the bank pipeline model, bench
       21. The second reads the old word before            the cycle after B2 forms it, and B2   run review
       the first result is written or bypassed             compares with the six newest results
       and overwrites it, so one operand is
       lost
DR-4   At 3 banks a late R(g,7) peel XORs into   high      A context that is the target of a     the tracker model, bench run
       G(g,4). An arrival of group g+1 for                 claimed or running peel is protected  review
       diagonal 4 abandons G(g,4), since it is             and never abandoned. The arrival
       open and not peeling, and the rest of               waits
       the peel lands in G(g+1,4)
DR-5   After two configuration writes the        high      A continuous handshake loop starts a  bench run resets, bench run
       request toggle is back at 0. A core                 full transfer after the reset of      apb
       reset alone clears the core copy and its            either domain
       toggle, so no transfer is seen and the
       two copies disagree. An APB reset alone
       fails the other way
DR-6   The first group after power-up closes at  high      Positions at or beyond the group      bench run short, with members
       length 10. The parity record of R(0,1)              length count as zero on both sides
       includes never-written store entries at             and are never read                    of diagonal 0 at the length
       positions 10 to 15, and the decoder
       rebuilds a lost record with its own
       stale entries there
DR-7   A sender's core reset 10 packets into     high      Packets after a sender's core reset   bench run loopback, bench run
       group 1 restarts it at group 0. The peer            are marked, now by the epoch of       resets
       still holds group 0 with every member               R2-3, the decoder empties its window
       bit set and drops 74 good packets as                on the mark, and open contexts time
       duplicates                                          out
DR-8   A crossbar in the spine fed by every      high      Each pair's channel holds its own     slice global-route congestion
       decoder bank puts 2,048 wires over one              operand select, so only the receive   map, runs/
       168 um macro column, where about 1,600              FIFO head and one merged read bus,
       of the 2,600 M6 tracks are usable                   512 wires, cross a column
DR-9   tx_out_ready enters at the south centre   medium    Both read pointers sit in the south   routed slice sign-off
       with 260 ps of input delay and must set             band beside the slice's ready pins,   timing at SS and FF, run
       a pointer in the north band of slice 0,             and the registered pointer drives     005 in runs/, and flat
       about 600 um away, which leaves about 40            the output select. The ready          timing
       ps at SS                                            minimum counts the top's shortest
                                                           path, and the pointers are clocked
                                                           behind the slice's mean
R2-1   Under the lock rule of DR-1, a packet     medium    The lock and arrival_busy of the      bench run workload, bench run
       that XORs into the context that the                 arrival stream just ahead do not      review
       packet ahead is still filling by WRITE              stall the next arrival, because
       waits for its last beat. Every such                 arrivals issue strictly in order
       boundary gets a bubble, and a lossless
       stream falls below one beat every 2
       cycles
R2-2   With one idle timeout for both sides,     high      A separate DEC_TIMEOUT, set longer    bench run short, bench run
       the decoder abandons the equations of a             than the peer's ENC_TIMEOUT plus the  review
       group that its sender closed early just             parity readout and the largest path
       before their parities arrive, which                 skew
       leave only after that timeout plus the
       readout and the path skew
R2-3   A one-bit restart flag misses a restart   high      A 4-bit epoch on every packet,        bench run loopback, bench run
       whose first flagged packet is lost                  advanced at every core reset of the   resets, bench run review
       before an unflagged one arrives, and a              sender. A newer epoch empties the
       second restart within the first group,              window once no peel is queued or
       since no unflagged packet comes between.            running
       The restarted packets are then dropped
       as duplicates
R2-4   A peel of group g whose lost packet's     high      The peel runs in mode NONE. The       the tracker model, bench run
       other context holds a newer group either            recovered packet is delivered and     review
       retags that context back to g, which                its other equation is not updated
       destroys the newer equation, or waits
       for ever
R2-5   An equation that has turned SOLVABLE      high      Protection starts at SOLVABLE.        the tracker model, bench run
       waits behind another peel. A newer                  SOLVABLE and PEELING entries, peel    review
       group's arrival abandons it before its              targets, locked entries and targets
       peel starts, and the claimed packet is              of an arrival stream are never
       never delivered although its other                  abandoned
       equation counts it present
R2-6   After a core reset alone the encoder      high      Ready stays low until the core has    bench run resets
       restarts at group 0 and sends packets               taken a fresh configuration, and the
       before the configuration loop has                   resets have minimum lengths of 8
       brought its new epoch, so the peer drops            core_clk and 4 apb_clk cycles
       them as duplicates. A reset shorter than
       the synchronizers can leave the crossing
       half cleared
R3-1   Row R(g,2) loses the packets on paths 1,  high      An equation is not solvable while     model tests, bench run vectors
       5 and 7. Diagonals 1 and 5 solve and                its other context is a peel target.   (cascade)
       both claim into row 2. The first peel to            The second claim waits for the first
       end clears peel_target, so row 2 turns              peel to end
       SOLVABLE before the second peel has
       added (2,5), and (2,7) is rebuilt wrong
R3-2   A sender reset in both domains starts     high      Once 4 timeout ticks pass with no     model tests, bench run review
       again at epoch 1. A peer decoder at                 packet of the current epoch, a        (sender restarted at a lower
       epoch 5 finds (1 - 5) mod 16 = 12 and               packet of any other epoch counts as
       takes epoch 1 as older, so every packet             newer and empties the window          epoch)
       passes unprotected as RX_STALE until the
       sender's epoch passes 5 again
R3-3   At 2 banks (1,0,0) retags diagonal 0      high      The duplicate check comes before the  model tests, bench run vectors
       while row 2 still holds group 0. A late             newer-group check, so the copy is     (duplicates) at 2 and 3 banks
       copy of the repaired (0,2,2) then finds             dropped while either context holds
       a newer group in diagonal 0, is                     its group with the bit set
       forwarded as stale and leaves rx_out a
       second time
R3-4   At 2 banks (1,0,0) retags row 0. A        high      A stale packet waits while a context  the tracker model, model tests
       late (0,0,4) meets the newer row, is                not held by a newer group is          at 2, 3 and 4 banks, bench run
       forwarded and set nowhere, so diagonal              protected. Every such context then    review (R3-4 cases)
       4 is later retagged to group 0 without              becomes DEAD for the packet's group
       it, solved, and (0,0,4) leaves rx_out               with the member bit set
       a second time
R4-1   The read pointer of each output stage     high      The data ports leave from two head    bench runs backpressure and
       was set by rx_out_ready or tx_out_ready             registers, which take turns holding   review (full stages under
       late in the cycle and drove the 8:1                 the entry at the read pointer. The    ready windows), bench run
       select onto rx_out_data and tx_out_data             hidden one loads the word behind the  resets (output stages full
       early in the next, so it sat between the            head, or the word pushed there in     at a core reset, first beats
       ready input budget and the data output              that cycle, from registers alone,     after a core reset held by
       budget. Flat timing at SS missed setup              and a push into an empty stage loads  ready), flat timing
       by 4.41 ps on 73 endpoints, from the                the shown one. The ready only flips
       read pointers to the data ports of                  the select and advances the pointer
       slices 0 to 2 (run 006 in runs/)
R5-1   Every macro clock pin draws 1.345 pJ on   medium    Each bank's two macros and each       bench runs, a lockstep bank
       each clock edge whether or not ce_in is             record macro of the top take their    simulation of the gated and
       high, 3.6 mW a macro at 1.35 GHz. The               clock from an ICG enabled by the      ungated bank (40,000
       twelve macros took 43.6 mW of a slice's             macro's own enable, with its test     operations, two seeds),
       127.9 mW in release 1.0, while the                  enable on scan_en. The tree puts a    sign-off's power check, clock
       workload enables the decoder banks 41%              buffer behind each gate, and the      arrival by sink class, routed
       and the encoder banks 78% of cycles,                macro pins stay in the window of      sign-off at SS and FF (run
       and the top's two record macros 1 to 4%             section 6.2                           013 in runs/)
R5-2   rx_out_ready and tx_out_ready arrive      medium    The ready selects between two kept    a proof of the old and new
       late, and met the read pointers and                 values at the register input, each    pointer and output stage
       output selects through an if and else               with the reset folded in. The         equal, bench runs, routed
       if with reset and enable. Synthesis and             function is unchanged                 slice sign-off at SS and FF,
       the router's repair built the ready                                                       flat timing (run 010 in
       ahead of the increment, four cells                                                        runs/)
       deep, and the slice missed setup by
       10.4 ps once the gated macro clocks had
       moved its tree
R6-1   The ECO moves the counters' reset input   high      Only the upper half and the bits      Equivalence of the ECO's netlist
       onto a net that also clears at the clear            above bit 0 of the lower half take    against the patched RTL (make
       edge. Bit 0 of the lower half then takes            reset or clear. Bit 0 loads its       eco-equiv), sign-off's equiv
       0 where the RTL loads the event of that             counter's event register at the       and rtl checks of the ECO,
       edge, and with the event register on the            clear edge, and the event registers   bench run clear (event on the
       same net a second event is lost, up to              keep the core reset alone             clear edge)
       two events a counter at every clear
R6-2   CLEAR read back as 1 while in flight. A   high      CTRL bit 2 reads 0 as FLUSH does.     bench run clear (CLEAR written
       read-modify-write of CTRL (to set FLUSH,            CLEAR_BUSY is STATUS bit 5. A CLEAR   while busy, read-and-clear
       say) writes it again, a second clear                written while CLEAR_BUSY is 1 joins   sums against the bench's own
       follows one loop later, and the first               the clear in flight                   counts)
       clear's snapshot is replaced while
       frozen before software can read it, so
       its counts are lost
R6-3   A CLEAR pending when core_rst_n falls at  medium    Both outcomes are specified. No       bench run clear_resets (core
       the APB sample may be sent with the                 event can fall in the window, since   reset at every offset with a
       snapshot from before the reset and only             the ready outputs are low until the   CLEAR pending, either outcome
       recorded by the first capture after it,             core is configured again              accepted)
       so no clear follows the reset. The APB-
       side flops sample snap_hold_valid apart,
       so CLEAR_BUSY can fall while the
       registers still hold the old snapshot
R6-4   The plan gave an APB reset two outcomes   low       A clear already sent always           bench run clear_resets (APB
       for a clear already sent. ack stays high            completes, and one not yet sent is    reset at every offset)
       for at least 10 ns and the core captures            dropped
       within three core_clk edges, so only one
       can happen
R6-5   The plan bounded the clear by three       low       The clear edge comes within the loop  bench run clear (time from
       loops. It takes effect within the loop              that sends it, and CLEAR_BUSY falls   write to CLEAR_BUSY = 0 at
       that sends it, and CLEAR_BUSY falls two             at most two loops and one apb_clk     every offset)
       loops and one apb_clk cycle after the               cycle after the write
       write at most
R6-6   The copy enable's APB reset term read as  low       The copies clear to 0 at an APB       bench run clear (counters read
       loading the snapshot during the reset               reset. The term only opens their      0 after an APB reset with the
                                                           clock gate                            core held)
R6-7   A clear at an arbitrary core edge, not    high      The clear takes effect at the edge    bench run clear_workload
       tied to a snapshot, loses every event               that reloads the snapshot which       (repeated read-and-clear under
       between the snapshot read and the clear,            carries it back, so that snapshot     the sustained load, sums
       about 5 RX_DATA counts a read-and-clear             holds every event before the clear    against the bench's counts)
       at the full rate
R6-8   A layout script of the change in the      high      The change's scripts and patches      the release run (release 1.1
       top's ECO folder is sourced by release              live in a folder that the 1.1 flow    final DEFs byte-identical to
       1.1's own ECO stage and keyed by it, so             never reads, and make applies the     run 019's), the frozen check
       1.1's database would take the clear and             patches to a copy                     of the ECO
       the frozen check would compare the
       change with itself
R6-9   The router reroutes untouched neighbours  high      Every net whose pins do not change    the frozen check (clock_tree,
       and clock trunks beside the changed                 is held as fixed metal while the      nets_rerouted), clock arrival
       nets. A moved trunk shifts arrival at               changed nets are routed, new wires    of every sink before and after
       the slices' boundary, where flat hold               keep a track clear of clock wires     (make eco-sink-arrival), flat
       had 3.44 ps. In the first layout one new            from M3 up, and new cells stand       timing
       194 um wire ran 44 um beside a core_clk             beside what they drive
       trunk and moved the launch clock of the
       top's worst path by 3.6 ps
R6-10  A CLEAR pending at a reset has two        medium    Both outcomes are specified in the    bench run clear_resets
       outcomes by phase of the loop                       Interface Specification, section 7.3
R6-11  A new scan flop stitched apart from its   medium    Each new flop sits on its twin's      scan shift simulation of the
       clock leaf makes a shift hop between two            clock leaf and is stitched next to    ECO's netlist (make eco-scan),
       leaves, which needs delay cells for hold            the twin, between two flops of that   hold in shift mode in the
                                                           leaf                                  ECO's sign-off
R6-12  CLEAR_BUSY read 0 in the access right     high      CLEAR_BUSY also reads the request     bench runs clear and
       after a CLEAR write: the request is                 register, so it is 1 from the access  clear_workload (STATUS polled
       registered at the end of the write, the             after the write                       in the access after each
       pending flag one apb_clk later, and the                                                   write), equivalence of the
       read register samples STATUS before                                                       ECO's netlist
       that. Software that polls at once reads
       the counters before the clear, and the
       clear's snapshot is lost one loop later
R7-1   At 2 banks (7,7) of group g and           high      An entry that is OPEN with its        bench run group_change (case A,
       R(g,7) are lost, and G(g,0), which                  parity and one missing member         case B with the gap swept
       misses only (7,7), is followed at once              awaits its claim. An arrival or a     cycle by cycle, and both with
       by the first packet of group g+1. That              claim of another group waits for it   a newer epoch) at DEC_BANKS 4
       packet is decided while G(g,0)'s own                and never retags it, a claim that     and 2
       stream still issues, finds an older                 waits on an older such entry is
       group's OPEN entry that is not                      passed over until that entry is
       protected and retags it, so (7,7) is                claimed, and a newer epoch waits
       never rebuilt. A packet of a newer epoch            until none is left
       empties the window under it the same way
R7-2   An output stage holds only the word on    medium    When nothing lies behind the head,    bench run hold_data
       its port, and the hidden head register              the hidden head register loads the
       has loaded the stale entry behind it.               head's own word, so the last word
       Once the word is taken, valid is low and            taken stays on the port
       the data port shows an old word that was
       never sent
R7-3   A core reset clears snap_hold_valid at    medium    The APB side reads snap_hold_valid    sign-off's crossing check with
       any time, and the APB side read it                  through a two-flop synchronizer, and  the corrected entries, which
       directly. With FREEZE = 1 and a CLEAR in            every APB-side user reads that one    fails on the RTL without the
       flight, a reset at a sample can change              copy. The first snapshot after a      synchronizer
       the copy gate's enable in its setup                 core reset can then be taken as
       window, and the counter registers then              invalid, which delays the first
       hold bits of two snapshots                          configuration, a pending FLUSH or
                                                           CLEAR and the epoch by one loop
R7-4   The MAC's 206 sideband and ready pins     medium    Every sideband, ready, APB, scan and  the layout check
       stand in the middle of the north edge,              reset pin stands in the middle of     (scripts/check_layout.py),
       where the requirements place sideband               the south edge within 140 um, and     which holds every sideband,
       and APB on the south edge at the                    ``core_clk`` alone on the north edge  ready, APB, reset and scan pin
       centre, and the layout check accepts                                                      to the middle fifth of the
       them there                                                                                south edge
R8-1   Groups 32,768 apart are each older than   high      A round of the pick that ends with    bench run wait_cycle (two
       the other. R(g,0) and G(g+32768,0), both            every entry awaiting its claim        groups 32,768 apart with the
       of length 1 and back to back, leave two             passed over marks those entries, and  second parity swept from 0 to
       entries that each wait for the other's              the next marked entry whose Co is     40 cycles, four groups 16,384
       claim, so neither packet is rebuilt and,            marked is claimed in mode NONE. A     apart in a ring) in the
       with DEC_TIMEOUT = 0, every later packet            peel in mode NONE writes no record,   repairs run at DEC_BANKS 4,
       of their contexts and every newer epoch             so the equation left in Co keeps its  and by make bench-banks at 2
       waits for ever. Four groups 16,384 apart            members' records                      and 3
       close a ring in the same way
R8-2   Under R8-1 every entry passed over in a   medium    The claim path walks from the lowest  bench run wait_chain (a chain
       closed round was marked, also one that              entry passed over along Co for more   of one or two entries into a
       waits on the cycle without lying on it.             steps than any chain into the cycle   pair 32,768 apart, the last
       Row 0 of group a+32770, waiting on                  can have, and marks only the entry    parity swept from 0 to 16
       diagonal 1 of a+32768, which forms a                it ends on and that entry's Co, so    cycles, the waiting row moved
       cycle with row 1 of a, was claimed first            the claim in mode NONE lies on the    to rows 2 to 7, and the
       in mode NONE, so its packet left rx_out             cycle                                 ordinary order) in the repairs
       ahead of the older ones it waits on and                                                   run at DEC_BANKS 4, and by
       did not join its diagonal                                                                 make bench-banks at 2 and 3
=====  ========================================  ========  ====================================  ==============================

The tracker model checks DR-1, DR-4, R2-4 and R2-5 at its smallest size, and
every counterexample it gives becomes a directed case of the review run. The
bank pipeline model checks DR-3 at every spacing of two operations. DR-8 and
DR-9 are layout findings and are covered by the runs recorded in runs/. The
model tests of R3-1 to R3-3 are the reference model's own tests. R3-2 and
R3-4 are directed cases of the review run. R3-2 has no vector, because the
vector scenarios contain no timeouts, and the vectors of R3-3 tell the two
orders apart only at 2 and 3 banks. Each counterexample of the protocol
models is replayed as a phase of the review run of the same name. The bank
pipeline cases cannot place single commands from the testbench, so their
phases build the traffic that leads to them: a WRITE peel while arrivals
stream into its partner bank, and peels whose partner operations meet
arrivals to the same words at offsets from 0 to 14 cycles.
