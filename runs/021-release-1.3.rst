Run 021: release 1.3, four repairs and a new layout of both levels
===================================================================

Simulation of release 1.2 found four faults, each of which changes the
signed-off block: a lost packet that is never rebuilt when the next group
that shares its context follows at once, output data that moves while valid
is low, a crossing bit read without a synchronizer, and the MAC's sideband
and ready pins on the north edge where the requirements put them on the
south edge. Since the pins move and the slice changes as well, the block was
laid out again from the RTL rather than by ECO. The RTL takes release 1.2's
counter clear as it was signed off, and release 1.2's ECO stage, patches and
checks stay in ``eco/counter_clear/``, outside the build, at commit
``0e59c8c``.

1 Faults and mends
------------------

=====================================  ============================================  ==============================================
Fault                                  Mend                                          Test, before and after
=====================================  ============================================  ==============================================
An OPEN equation with its parity and   the tracker's awaiting_claim bit: a packet    bench ``group_change``: on release 1.2's RTL
one member missing is retagged and     waits while either context holds another      "data e5 g6 (7,7) never delivered (expected
overwritten by the next group's first  group's such entry, an epoch change waits     recovered)", "RX_RECOVERED rose by 0", at
packet, emptied by a newer epoch, or   while any exists, and a claim never takes     DEC_BANKS 4, 3 and 2; case B lost (0,0) at
taken over by a newer group's claim    one over (a passed-over candidate yields      gaps 0 to 14. Passes after the mend, at 4 in
before it turns SOLVABLE               until the next grant)                         the sign-off bench and at 2 and 3 in
                                                                                     ``make bench-banks``
The hidden head register of an output  it loads the head's own word when nothing     bench ``hold_data`` and a monitor in every
stage loads a stale entry when the     lies behind the head                          run: on release 1.2 "data changed while valid
head is the only word, so the port                                                   was low in 2716 rx_out and 1875 tx_out
shows it once that word is taken                                                     cycles"; none after
``snap_hold_valid``, cleared by a      a two-stage synchronizer on the APB side,     the crossing check with corrected entries
core reset at any time, read directly  read by every APB-side user; the crossing     fails on the RTL before the mend
by the APB side, the copy gate's       table gives the bit a synchronizer entry      ("synchroniser/u_cfg_cdc.snap_hold_valid:
enable included                        and the qualified entry names only the held   logic ahead of u_cfg_cdc.cfg_hold_clear_seq
                                       registers                                     joins ... and can glitch") and passes after
The MAC's 206 sideband and ready pins  every sideband, ready, APB, reset and scan    the layout check holds those pins to the
in the middle of the north edge, and   pin in a 140 um span in the middle of the     middle fifth of the south edge; its selftest
the layout check reading its spans     south edge                                    moves ``tx_out_ready`` north and is caught
from the settings
=====================================  ============================================  ==============================================

The crossing check before the mend ran on a scratch placement of the RTL
before the mend with the corrected crossing table, since the check reads a
layout. The bench tests were written from the specifications and the fault
descriptions, apart from the RTL.

2 Layout
--------

The first layout with the pins on the south edge routed with no router
marker, with 7 global-route edges over their adjusted capacity after repair,
all with free tracks, so no second pin plan was needed. The MAC's sideband and ready
pins lie from 509.4 to 593.1 um, among those of the transport engine, the
APB and scan, which span 473.8 to 613.6 um. Of the 466 pins, 264 are on M5
and 202 on M7. The top's logic
now gathers at the south end of the centre region, near the pins, as the
picture in the README shows.

Two builds decided the release. Build 1 had every mend but the decoder's;
build 2 is the release.

=====================================  ===============  ===============
Figure                                 Build 1          Build 2
=====================================  ===============  ===============
Top cells synthesized                  n/a              25,129
Top setup at SS, sign-off slack        +14.2 ps         +9.1 ps
Top hold at FF, sign-off slack         +8.4 ps          +8.2 ps
Global-route edges over capacity, top  7                153
Router markers, top                    0                0
=====================================  ===============  ===============

In build 2, with the decoder's repair, 153 global-route edges were over
their adjusted capacity after repair, all with free tracks, and detailed
routing again left no marker. The top's worst setup path is the command bus
from the encoder's address register to slice 3
(``u_encoder.enc_cmd_addr[10]`` to ``u_slice3/cmd_addr[42]``), and flat
timing's worst is ``rx_out_ready`` into the top's rx_out sideband stage,
counted from a slice 3 register. The slice's worst setup path is still
``rx_out_ready`` into its output stage select. The top's setup slack fell
from release 1.1's +21.8 ps to +9.1 ps and flat hold at FF from +3.44 ps to
+1.03 ps (``rx_out_epoch[1]`` from the top's sideband stage, counted from a
slice 0 register); both still meet, and no further closure was tried.

3 Release run
-------------

``make signoff`` ran once in a fresh clone of commit ``13aae4f`` placed
beside the project's checkout, so that the sign-off command's ``lock``
check compared it with the locked limits and testbench, with a bare
environment (``PATH``, a new ``HOME`` and the kit's variables) and an empty
build folder, on 15 cores, from 00:27 to 03:09 (2 h 42 min). It built both
levels from synthesis to GDS and the hand-off views, ran both whole
sign-off runs and every project check of the recipe, and exited without an
error. The final DEFs of both levels are byte-identical to those of the
working build above, from which the pictures were drawn, and the hand-off's
COMMIT reads ``13aae4f`` with a clean working tree.

=========  ===============  ========  ========  ======================  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               DRC    Area (um2)
=========  ===============  ========  ========  ======================  =====  ==========
fec_slice  whole sign-off   +9.5      0         +9.5 (SS), +3.0 (FF)    0      14,989
fec_top    whole sign-off   +9.1      0         +28.7 (SS), +8.2 (FF)   0      5,389
block      flat timing      +5.08     0         +1.03 (FF)              n/a    n/a
=========  ===============  ========  ========  ======================  =====  ==========

Verdicts: ``SIGNOFF PASS fec_slice: 28 passed`` and ``SIGNOFF PASS
fec_top: 29 passed``, ``lock`` passed at both, and ``tb/pending`` is empty.
The excerpts are in ``runs/excerpts/signoff_021.rst``. The project's own
checks of the recipe all passed:

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +5.08 ps (SS), hold +1.03 ps (FF), both modes
Clock arrival         insertion 598.4 ps (SS), block skew 59.6 ps, slice skew
                      46.3 ps
Cell mix              hold cells 2.64% slice, 3.82% top, 2.74% block; SLVT 9.62%,
                      12.20%, 9.88%
Port budgets          every port group of both levels met
Hand-off timing       every figure equal to sign-off's to 0.001 ps
Census                groups sum to sign-off's power; delay cells agree with the
                      cell mix
Layout check          pass at both levels, with the selftest's breaks caught
Scan shift            every chain of both levels, with the selftests caught;
                      chains of 28,777, 7,135 and 476 flops
Four-state            RTL and final netlists, both reset orders
Bench at 2, 3 banks   group_change and hold_data pass at DEC_BANKS 2 and 3
====================  ============================================================

Against release 1.2 (run 020), in which the top was release 1.1's routed
database after the counter clear ECO:

==================================  ======================  ======================
Figure                              Release 1.2 (020)       Release 1.3 (021)
==================================  ======================  ======================
Slice setup / hold at SS / FF       +10.9 / +5.8 / +1.9     +9.5 / +9.5 / +3.0
Top setup at SS / hold at FF        +23.1 / +9.5            +9.1 / +8.2
Flat setup at SS / hold at FF       +4.38 / +3.44           +5.08 / +1.03
Block power                         449.53 mW               447.45 mW
Slice / top power                   108.06 / 17.30 mW       107.64 / 16.91 mW
Delay cells, slice / block          2.54% / 2.60%           2.64% / 2.74%
Slice / top cells routed            76,157 / 33,743         76,817 / 34,471
IR drop, slice / top (VDD)          0.44% / 0.86%           0.41% / 0.85%
Insertion, block skew, slice skew   605.0 / 65.6 / 51.2     598.4 / 59.6 / 46.3
Mutants, top / slice                29/30, 20/20 / 26/30,   29/30, 20/20 / 26/30,
                                    17/20                   17/20
Coverage at the top                 99.84% / 99.39%         99.84% / 99.40%
==================================  ======================  ======================

4 Not run or left open
----------------------

- The locked bench's review run at two decoder banks reports 7 errors in
  five of its cases, which build the next group at a fixed offset that at
  two banks shares the old group's contexts. They were seen on scratch
  copies of the RTL before and after the decoder's repair (38 errors
  before), not examined case by case, and are not part of any check.
  At three banks every run passes after the repair.
- Simulation cannot show the two synchronizers of the configuration loop
  resolving one apb_clk edge apart, the case in which the first snapshot
  after a core reset counts as invalid.
- Setup at the top and hold in flat timing are thinner than in release
  1.1 (+9.1 against +21.8 ps, +1.03 against +3.44 ps); both meet, and no
  further closure was tried.
- The slice is placed at 64.2% in release 1.1's outline, planned at 63%.
