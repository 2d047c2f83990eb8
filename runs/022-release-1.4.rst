Run 022: release 1.4, claims that wait on one another round a cycle
===================================================================

Simulation of release 1.3 at every decoder size found that two equations of
groups 32,768 apart, each with its parity and one missing member whose other
context holds the other equation, wait for each other's claim for ever.
Each group counts as older than the other, so each claim was passed over
for the other, and the pick's passed-over set cleared and filled again with
no grant. Neither packet was rebuilt, and with ``DEC_TIMEOUT`` = 0 every
later packet of those contexts and every newer epoch waited for ever, which
filled the receive FIFO and held ``rx_in_ready`` low. Four groups 16,384
apart close a ring in the same way. Only the top's RTL changes, so the top
was laid out again by a new run and the slice was rebuilt unchanged.

1 Fault and mends
-----------------

The first mend is in the claim path. A round of the pick that ends with no
grant and with every entry awaiting its claim passed over can only end on a
cycle, since each passed-over entry waits on another such entry, so those
entries are marked until the next grant. A marked entry whose Co is marked
is then claimed in mode NONE, which leaves Co's equation as it is. The
second mend came from the first trial of the ring of four with the first
mend alone. The ring was broken at its first entry, whose peel wrote the
rebuilt record at an address that the next entry's equation, of a group
with the same g[0], still had to read, and that equation's peel then sent a
wrong record. A packet rebuilt in mode NONE joins no other equation, so the
peel no longer writes its record in that mode.

=====================================  ============================================  ==============================================
Fault                                  Mend                                          Test, before and after
=====================================  ============================================  ==============================================
R(g,0) and G(g+32768,0) of length 1,   the pick marks the passed-over entries of a   bench ``wait_cycle``: on release 1.3's RTL 40
back to back: neither lost packet is   round that closes a cycle and claims the      misses at DEC_BANKS 4 and 2, 41 at 3, the pair
rebuilt, and with ``DEC_TIMEOUT`` = 0  first marked entry whose Co is marked in      stalled at gaps 0 to 16 and the ring at 0 to
group g+4 is never forwarded           mode NONE (``fec_dec_claim``)                 16 (17 at 3): "data e3 g4 (0,0) not forwarded
                                                                                     within 400 cycles of its sop on rx_in
                                                                                     (rx_in_ready=0); not rebuilt: data e3 g0
                                                                                     (0,0), data e3 g32768 (0,0); RX_RECOVERED
                                                                                     rose by 0, expected 2". Passes after both
                                                                                     mends at 4, 3 and 2
A ring of four groups 16,384 apart     a peel in mode NONE writes no record          the same run with the first mend alone: 20
broken at its first entry: that                                                      misses at DEC_BANKS 4 and 2, 10 at 3, "rx_out
peel's record write overwrites a                                                     data e3 g49152 (1,1) record
member record that the next entry                                                    5700542984cd634f, expected ac76d4fe97b696b0";
still reads                                                                          none with both
=====================================  ============================================  ==============================================

The test was written from the specifications and the fault description,
apart from the RTL. It has 88 cases, each from a fresh decoder with
``DEC_TIMEOUT`` = 0: the pair at four groups (0, 32767, 40000, 65535, so
that g+32768 and g+4 wrap), the pair with the second parity swept from 1 to
40 cycles, and the ring back to back and with its last parity swept in the
same way. Every case ends with group g+4, whose data packet must leave
rx_out within 100 + 150 cycles per lost packet of its sop. After the mends
240 packets are rebuilt at DEC_BANKS 4 and 2 and 241 at 3, and the later
packet left at most 70 cycles after its sop. The run is part of the
sign-off bench's repairs run and of ``make bench-banks``.

A scratch copy of the RTL with a counter of the cycles each entry awaits its
claim, not part of the project, gave the figures below at DEC_BANKS 4 with
``rx_out_ready`` high (wait_cycle and group_change also at 3 and 2, with the
same results). On release 1.3 the stalled entries of wait_cycle waited
until the next core reset.

==============  ==============================  ==============================
Bench run       Longest await, release 1.3      Longest await, release 1.4
==============  ==============================  ==============================
wait_cycle      2,363 cycles (stalled)          427 cycles
review          not run                         245 cycles
backpressure    not run                         164 cycles
resets          not run                         143 cycles
group_change    128 cycles                      128 cycles
short           not run                         128 cycles
==============  ==============================  ==============================

The longest wait, 427 cycles, is the last entry of a ring of four, which
follows three peels.

2 Mutants
---------

The top's mutant run drew a new set from the changed RTL: 29 of 30 caught
and 19 of 20 control mutants caught, with one more proved equivalent. The
control survivor, ``cycle_q[solved_q]`` held at 1 in the test that both
the candidate and its Co are marked, lies in the new logic. It differs from
the design only when a candidate that is not marked is looked at, with a
marked Co that awaits its claim, before the next grant. Every entry that
awaits its claim when a round closes is marked, because the round closes
only when all of them were passed over. An entry starts awaiting its claim
only at an arrival's decision, whose stream then keeps it busy for 32 beats,
while the first marked entry is picked in the cycle after the round closes
and granted within a few cycles. No input was found that reaches the case,
so no test kills the mutant. This is an argument, not a proof, and the
survivor is listed.

3 Layout
--------

Three builds of the top were made on the slice of release 1.3, whose final
DEF the unchanged RTL rebuilt byte for byte.

=====================================  ===============  ===============  ===============
Figure                                 Build 1          Build 2          Build 3
=====================================  ===============  ===============  ===============
RTL                                    claim mend       both mends       both mends,
                                       alone                             tidied names
Top setup at SS, sign-off slack        +29.4 ps         +24.6 ps         +24.6 ps
Top hold at FF, sign-off slack         +6.6 ps          +5.5 ps          +5.5 ps
Flat setup at SS                       +23.90 ps        +24.92 ps        +24.92 ps
Flat hold at FF                        -4.27 ps         +4.14 ps         +4.14 ps
=====================================  ===============  ===============  ===============

Build 1 missed flat hold at FF on three top outputs, ``tx_out_epoch[3]``,
``[1]`` and ``[0]`` from ``u_encoder.out_header_q``, by up to 4.27 ps. Flat
timing holds an output port against the latest slice register's clock
arrival, which the top's own hold repair does not see. In build 3 the same
path has +8.5 ps, and the worst flat hold is inside a slice (+4.14 ps, a
bank result register into its SRAM). Build 3's final DEF is the release
run's.

4 Release run
-------------

``make signoff`` ran once in a fresh clone of commit ``f5e646d`` placed
beside the project's checkout, so that the sign-off command's ``lock``
check compared it with the locked limits and testbench, with a bare
environment (``PATH``, a new ``HOME`` and the kit's variables) and an empty
build folder, on 15 cores, from 05:16 to 08:11 (3 h 1 min). It built both
levels from synthesis to GDS and the hand-off views, ran both whole
sign-off runs and every project check of the recipe, and exited without an
error. The final DEFs of both levels are byte-identical to those of build 3
above, from which the pictures were drawn, and the hand-off's COMMIT reads
``f5e646d`` with a clean working tree.

=========  ===============  ========  ========  ======================  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               DRC    Area (um2)
=========  ===============  ========  ========  ======================  =====  ==========
fec_slice  whole sign-off   +9.5      0         +9.5 (SS), +3.0 (FF)    0      14,989
fec_top    whole sign-off   +24.6     0         +29.7 (SS), +5.5 (FF)   0      5,452
block      flat timing      +24.92    0         +4.14 (FF)              n/a    n/a
=========  ===============  ========  ========  ======================  =====  ==========

Verdicts: ``SIGNOFF PASS fec_slice: 28 passed`` and ``SIGNOFF PASS
fec_top: 29 passed``, ``lock`` passed at both, and ``tb/pending`` is empty.
The excerpts are in ``runs/excerpts/signoff_022.rst``. The top's worst
setup path is the decoder's command address into slice 0
(``u_decoder.u_arbiter.dec_cmd_addr[20]`` to ``u_slice0/cmd_addr[20]``),
and its worst hold at FF is ``tx_in_record[7]`` into the encoder's record
register. The project's own checks of the recipe all passed:

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +24.92 ps (SS), hold +4.14 ps (FF), both modes
Clock arrival         insertion 583.2 ps (SS), block skew 56.9 ps, slice skew
                      46.3 ps
Cell mix              hold cells 2.64% slice, 2.91% top, 2.66% block; SLVT 9.62%,
                      11.47%, 9.81%
Port budgets          every port group of both levels met
Hand-off timing       every figure equal to sign-off's to 0.001 ps
Census                groups sum to sign-off's power; delay cells agree with the
                      cell mix
Layout check          pass at both levels, with the selftest's breaks caught
Scan shift            every chain of both levels, with the selftests caught;
                      chains of 28,777, 7,169 and 476 flops
Four-state            RTL and final netlists, both reset orders
Bench at 2, 3 banks   group_change, hold_data and wait_cycle pass at DEC_BANKS 2
                      and 3
====================  ============================================================

Against release 1.3 (run 021):

==================================  ======================  ======================
Figure                              Release 1.3 (021)       Release 1.4 (022)
==================================  ======================  ======================
Slice setup / hold at SS / FF       +9.5 / +9.5 / +3.0      +9.5 / +9.5 / +3.0
Top setup at SS / hold at FF        +9.1 / +8.2             +24.6 / +5.5
Flat setup at SS / hold at FF       +5.08 / +1.03           +24.92 / +4.14
Block power                         447.45 mW               447.79 mW
Slice / top power                   107.64 / 16.91 mW       107.64 / 17.25 mW
Hold cells, top / block             3.82% / 2.74%           2.91% / 2.66%
Top cells synthesized / routed      25,129 / 34,471         26,322 / 35,207
Global-route edges over capacity,   153                     160
top, after repair
IR drop, top (VDD / VSS)            0.85% / 0.86%           0.85% / 0.86%
Insertion, block skew, slice skew   598.4 / 59.6 / 46.3     583.2 / 56.9 / 46.3
Mutants, top                        29/30, 20/20            29/30, 19/20 (one
                                                            more equivalent)
Coverage at the top                 99.84% / 99.40%         99.85% / 99.40%
==================================  ======================  ======================

The top synthesizes to 1,193 more cells than in release 1.3. The claim
path's new registers and their selects account for a few hundred of them;
the rest was not traced.

5 Not run or left open
----------------------

- The mutant above survives and is argued, not proved, to be out of reach.
- The claim that ends a cycle takes mode NONE, so its packet does not join
  its other equation, and a packet of its group that still arrives for that
  context afterwards starts that equation without it. A cycle needs groups
  spread round the whole group circle at once.
- The tracker's Murphi model has two groups in strict order and cannot form
  a cycle, so it was not extended; the rule is covered by the bench alone.
- The locked bench's review run at two decoder banks still reports the same
  7 errors as release 1.3 (compared line by line), not examined case by
  case.
- Flat hold at FF on the top's sideband outputs moves by some 13 ps between
  builds of nearly the same RTL (build 1 against build 3), and no margin was
  added for it.
