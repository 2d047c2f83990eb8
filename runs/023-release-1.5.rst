Run 023: release 1.5, the claim that ends a wait cycle lies on the cycle
========================================================================

Simulation of release 1.4 at every decoder size found that the claim which
ends a wait cycle could be given to an entry that only waits on the cycle.
With groups a, b = a+32768 and c = a+32770, row 1 of a and diagonal 1 of b
wait on each other, and row 0 of c waits on diagonal 1 without lying on the
cycle. Release 1.4 marked every entry passed over in the round that closed,
row 0 among them, and claimed the lowest marked entry whose Co was marked,
so (c,0,7) left rx_out first, in mode NONE, and did not join c's diagonal.
No packet was lost. Only the top's RTL changes, so the top was laid out
again by a new run and the slice was rebuilt unchanged.

1 Fault and mend
----------------

Once a round closes, the claim path now walks from the lowest entry passed
over to its Co, one entry a cycle, for 31 steps (15 at two banks), which is
more than any chain into a cycle can have. The walk therefore ends on the
cycle, and only that entry and its Co are marked. A walk that reaches an
entry no longer awaiting its claim stops without a mark. A trial that marked
only the entries on which another passed-over entry waits was not enough,
since with G(d,0) diagonal 0 of d = a+32772 waits on row 0 of c in turn.

=====================================  ============================================  ==============================================
Fault                                  Mend                                          Test, before and after
=====================================  ============================================  ==============================================
Row 0 of c, waiting on the cycle of    a walk along Co from the lowest passed-over   bench ``wait_chain``: on release 1.4's RTL 175
row 1 of a and diagonal 1 of b, is     entry marks the entry it ends on and that     order faults at DEC_BANKS 4, 3 and 2 ("order
claimed first in mode NONE, so         entry's Co (``fec_dec_claim``)                fault: data e3 g32770 (0,7) left rx_out ahead
(c,0,7) leaves ahead of (b,1,0) and                                                  of data e3 g32768 (1,0), whose claim its
does not join c's diagonal 1                                                         equation waits on"), among them the ordinary
                                                                                     order at gap 13; none after the mend
=====================================  ============================================  ==============================================

The test was written from the specifications and the fault description,
apart from the RTL. Every case starts from a fresh decoder with
``DEC_TIMEOUT`` = 0. The chain of one and the chain of two (with G(d,0))
and the ordinary order as a control run at a = 0, 32764, 32766, 40000 and
65534, so that b, c and d wrap in every way, with R(a,1) (or R(c,0) in the
ordinary order) swept from 0 to 16 cycles after G(b,1). 60 more cases move
the waiting equation to rows 2 to 7 of c, and 14 break a ring of four
while the claim path walks (section 2). Each case checks that every lost packet is rebuilt, that (b,1,0)
leaves rx_out ahead of c's packet and c's ahead of d's, and ends with a
later group whose data packet must be forwarded in time. The order of
(a,1,0) and (b,1,0) is free. The run is part of the sign-off bench's repairs
run and of ``make bench-banks``. Its checks were seen to fail on doctored
expectations (the order reversed, and a packet expected that nothing can
rebuild).

A scratch copy of the bench with a counter of the cycles each entry awaits
its claim, not part of the project, gave the longest awaits below at
DEC_BANKS 4 with ``rx_out_ready`` high. The walk adds 32 cycles before the
claim that ends a cycle.

==============  ==============================  ==============================
Bench run       Longest await, release 1.4      Longest await, release 1.5
==============  ==============================  ==============================
wait_cycle      427 cycles                      532 cycles
wait_chain      334 cycles                      530 cycles
review          245 cycles                      245 cycles
backpressure    164 cycles                      164 cycles
resets          143 cycles                      143 cycles
group_change    128 cycles                      128 cycles
short           128 cycles                      128 cycles
==============  ==============================  ==============================

2 Mutants
---------

The first mutant run of the mended RTL (working build) caught 29 of 30 and
18 of 20 control mutants, with one more proved equivalent. Two control
mutants survived in the claim path:

- ``cycle_q[solved_q]`` held at 1, so that any candidate whose Co is marked
  takes the claim that ends the cycle. That is the fault itself, and the
  first form of the test missed it at 3 and 4 banks because the waiting row
  0 was always looked at ahead of the cycle's entries in each round, before
  the marks were set. The 60 cases with the waiting row at 2 to 7, between
  the cycle's two entries, were added for it, and a copy of the RTL with
  this mutant then failed wait_chain at 4, 3 and 2 banks (60 order faults
  at 4).
- ``walking_q`` held at 0 in the test that stops a walk on an entry no
  longer awaiting its claim, so that the walk always runs to its end. Such
  a walk marks only where a marked entry's Co still awaits its claim, so it
  shows only when an entry of a cycle stops awaiting in the last cycles of
  the walk. 14 cases were added for it: a ring of four groups 16,384 apart
  with row 0 as its lowest entry, whose row 1 turns DEAD through a packet
  with an eop on its sop beat, decided 44 to 50 cycles after the ring's
  last parity (37 to 43 at two banks). The claims must then follow the
  chain back from diagonal 1. A copy of the RTL with this mutant fails them
  at 4 and 3 banks (12 order faults); at two banks both designs turn at the
  same gap and no case tells them apart. The gaps were found by sweeping
  the design, and a walk that ended two cycles sooner would fail them
  although its claims keep the specification's rule.

Run 023's mutant checks, each drawn by the sign-off command from the same
RTL:

=====================================  ======================  ======================
Run                                    All mutants             Control mutants
=====================================  ======================  ======================
Working build, first wait_chain        29 of 30                18 of 20, one more
                                                               equivalent
Release run (commit 4b8cd4c, with the  29 of 30                19 of 20, one more
rows 2 to 7)                                                   equivalent
Function run of commit fb632e3 (with   29 of 30                20 of 20, one more
the broken rings)                                              equivalent
=====================================  ======================  ======================

The survivor among all mutants, ``beat_bad_q[3]`` of ``fec_rx_header`` held
at 1, is the one listed since release 1.3 (eight flags of which only one is
read). The release run's control survivor is the ``walking_q`` mutant above,
whose cases came after the release run's commit. The function run
(``make function-top``: lock, design, bench, coverage and mutants of the
top) at fb632e3 gave coverage of 99.85% of lines and 99.41% of branches.

3 Layout
--------

Two builds of the top were made on the slice of release 1.4, whose RTL is
unchanged. Build 1 is the mended RTL through the flow as it stood. It met
the top's own timing but missed flat hold at FF by 4.10 ps on nine sideband
outputs (``rx_out_epoch[3]`` the worst, from ``u_decoder.u_rx_out``).
Flat timing takes the budgets of the top's outputs from a register at the
block's mean inside a slice, whose late arrival at FF less the common path
stood 44 ps after that of the register the top's sign-off takes (371.1
against 327.2 ps of required time on the same path), and the ECO stage's
own reading of the outputs lay 16 ps under sign-off's. Build 2 adds one
step to the ECO stage: every output of the core clock whose hold, as the
stage reads it, is under the hold target plus ``eco_output_hold_allowance``
(28 ps, the difference between the stage's reading and flat timing on
``rx_out_epoch[3]`` and ``[1]`` in build 1) gets a delay cell ahead of its
port buffer, if its setup can spare it. A first trial with 44 ps, the
difference against sign-off's reading, put cells on 87 outputs, most of
them data outputs that flat timing passes, and was dropped.

=====================================  ===============  ===============
Figure                                 Build 1          Build 2
=====================================  ===============  ===============
Top setup at SS, sign-off slack        +20.8 ps         +20.8 ps
Top hold at SS / FF, sign-off slack    +22.1 / +8.7 ps  +22.1 / +8.7 ps
Flat setup at SS                       +9.37 ps         +8.10 ps
Flat hold at FF                        -4.10 ps         +4.14 ps
Delay cells on outputs (ECO)           0                18
Top hold cells                         4,226            4,244
=====================================  ===============  ===============

In build 2 the worst flat hold is inside a slice (+4.14 ps, a bank result
register into its SRAM, as in release 1.4), and the worst flat setup is
``rx_out_ready`` into ``u_decoder.u_rx_out.sop_q`` (+8.10 ps).

The top synthesizes to 25,583 cells against release 1.4's 26,322 and routes
to 35,882 against 35,207. The clock tree stage put the top's registers
5.5 ps ahead of the slices' mean by its estimate (13.0 ps in flat timing at
SS), inside its window of -4 to +6 ps, where release 1.4 had them 2.7 ps
behind (5.6 ps ahead flat). A rebuild of release 1.4's RTL in a scratch
folder gave release 1.4's figures again (26,322 cells, 2,372 hold cells,
-2.7 ps), so the shift follows from the changed netlist. Inputs that run
from the ports into the slices and SRAMs are counted from a register of the
top, which now stands earlier, and hold repair gave them more delay cells:
2,795 of the top's 4,244 stand on such paths. The same inputs keep +20.8 ps
of setup at the top, its worst path (``tx_in_data[904]`` into slice 3).

4 Release run
-------------

``make signoff`` ran once in a fresh clone of commit ``4b8cd4c`` placed
beside the project's checkout, so that the sign-off command's ``lock``
check compared it with the locked limits and testbench, with a bare
environment (``PATH``, a new ``HOME`` and the kit's variables) and an empty
build folder, on 15 cores, from 10:10 to 13:37 (3 h 27 min). It built both
levels from synthesis to GDS and the hand-off views, ran both whole
sign-off runs and every project check of the recipe, and exited without an
error. The final DEFs of both levels are byte-identical to those of build 2
above, from which the pictures were drawn, the slice's also to release
1.4's, and the hand-off's COMMIT reads ``4b8cd4c`` with a clean working
tree. The run took 26 minutes longer than release 1.4's, mostly in the
gate-level simulations and mutants of both levels, since the bench's runs
now take 56 to 57 s.

=========  ===============  ========  ========  ======================  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               DRC    Area (um2)
=========  ===============  ========  ========  ======================  =====  ==========
fec_slice  whole sign-off   +9.5      0         +9.5 (SS), +3.0 (FF)    0      14,989
fec_top    whole sign-off   +20.8     0         +22.1 (SS), +8.7 (FF)   0      5,483
block      flat timing      +8.10     0         +4.14 (FF)              n/a    n/a
=========  ===============  ========  ========  ======================  =====  ==========

Verdicts: ``SIGNOFF PASS fec_slice: 28 passed`` and ``SIGNOFF PASS
fec_top: 29 passed``, ``lock`` passed at both, and ``tb/pending`` is empty.
The excerpts are in ``runs/excerpts/signoff_023.rst``. The top's worst
setup path is ``tx_in_data[904]`` into slice 3, and its worst hold at FF is
a scan chain link inside the tracker (``g_entry[6].record_q[10]`` to the
scan input of ``record_q[36]``). The project's own checks of the recipe all passed:

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +8.10 ps (SS), hold +4.14 ps (FF), both modes
Clock arrival         insertion 589.2 ps (SS), block skew 62.3 ps, slice skew
                      46.3 ps
Cell mix              hold cells 2.64% slice, 4.96% top, 2.83% block; SLVT 9.62%,
                      14.40%, 10.12%
Port budgets          every port group of both levels met
Hand-off timing       every figure equal to sign-off's to 0.001 ps
Census                groups sum to sign-off's power; delay cells agree with the
                      cell mix
Layout check          pass at both levels, with the selftest's breaks caught
Scan shift            every chain of both levels, with the selftests caught;
                      chains of 28,777, 7,180 and 476 flops
Four-state            RTL and final netlists, both reset orders
Bench at 2, 3 banks   group_change, hold_data, wait_cycle and wait_chain pass at
                      DEC_BANKS 2 and 3
====================  ============================================================

Against release 1.4 (run 022):

==================================  ======================  ======================
Figure                              Release 1.4 (022)       Release 1.5 (023)
==================================  ======================  ======================
Top setup at SS                     +24.6 ps                +20.8 ps
Top hold at SS / FF                 +29.7 / +5.5 ps         +22.1 / +8.7 ps
Flat setup at SS / hold at FF       +24.92 / +4.14 ps       +8.10 / +4.14 ps
Block power                         447.79 mW               447.54 mW
Slice / top power                   107.64 / 17.25 mW       107.64 / 17.00 mW
Hold cells, top / block             2.91% / 2.66%           4.96% / 2.83%
SLVT, top / block                   11.47% / 9.81%          14.40% / 10.12%
Top cells synthesized / routed      26,322 / 35,207         25,583 / 35,882
Global-route edges over capacity,   160                     119
top, after repair
IR drop, top (VDD / VSS)            0.85% / 0.86%           0.85% / 0.86%
Insertion, block skew, slice skew   583.2 / 56.9 / 46.3     589.2 / 62.3 / 46.3
Mutants, top (release run)          29/30, 19/20            29/30, 19/20
Coverage at the top                 99.85% / 99.40%         99.85% / 99.41%
==================================  ======================  ======================

Commits after ``4b8cd4c`` change a comment of the claim path (its line
count kept; the synthesized top netlist of that commit was compared and is
byte-identical), add the broken rings to the wait chain test and bring the
documents to this release. The clean-clone CI runs of the last commits are
named in the README.

5 Not run or left open
----------------------

- The ``walking_q`` mutant is caught at 3 and 4 banks only, by cases whose
  gaps were found by sweeping this design's timing; a correct design two
  cycles faster in its claim path would fail them.
- The ECO stage's output allowance (28 ps) was measured on one build and is
  not derived from the views.
- The top's hold cells rose to 4.96% of its area with the clock tree
  stage's estimate at 5.5 ps of lead; moving the top's registers later
  would trade them for setup on the same inputs, and was not tried.
- Flat setup at SS fell to +8.10 ps (``rx_out_ready`` into
  ``u_rx_out.sop_q``), from +24.92 ps, with the same lead.
- The claim that ends a cycle takes mode NONE, so its packet does not join
  its other equation; a packet of its group that still arrives for that
  context afterwards starts that equation without it. A cycle needs groups
  spread round the whole group circle at once.
- The tracker's Murphi model has two groups in strict order and cannot form
  a cycle, so it was not extended; the rule is covered by the bench alone.
- The locked bench's review run at two decoder banks still reports the same
  7 errors as release 1.4 (compared line by line), not examined case by
  case.
- The longest await was measured with a scratch counter outside the
  project, at DEC_BANKS 4 only.
