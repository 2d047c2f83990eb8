Run 020: the counter clear as an ECO on the routed top
======================================================

Release 1.2 adds CTRL.CLEAR. The change is made on release 1.1's routed
top (``build/fec_top/final.odb`` of commit ``f932aec``) by one scripted
stage, ``eco/counter_clear/layout.tcl``, and the slices are not touched.
This run rebuilt release 1.1 from an empty build folder, took the stage
through four layouts of its routing, and read each with the project's
checks and sign-off's ``slack``, ``electrical``, ``clocks`` and ``frozen``
groups. Every build ran on 15 cores, the stage on 8 threads.

1 Release 1.1 rebuilt
---------------------

Both levels were built again from synthesis. Sign-off's ``slack`` group of
the rebuilt top read setup +21.768 ps at SS and hold +9.546 ps at FF, the
figures of run 019 (+21.8 and +9.5 ps), and the slice's whole sign-off run
wrote the figures of run 019 to ``runs/signoff.csv`` unchanged. The final
DEFs hash as follows. ``make eco-base`` holds later builds to these hashes
(``eco/counter_clear/base.sha256``), and a clean clone's CI build gave the
same ones. The ECO's ``[frozen]`` check starts from the top's:

=========  ================================================================
Level      SHA-256 of ``final.def``
=========  ================================================================
fec_slice  ``21e13b7bc7f18a95b82ac714b93350e79a17ef9318c6ff976505ce56f73166b9``
fec_top    ``edbf2fdca4fa7759ceb80d7585d5c10fbe4152cfee8515d3f451fdb14de61ac9``
=========  ================================================================

2 The stage
-----------

The stage as committed (build 5) adds 301 cells and removes 2, as
planned: the seven registers,
each a scan flop on its twin's clock leaf and stitched next to it, the
gates of the configuration loop and the STATUS read, one twin buffer for
each of the 22 reset nets that give counter pins up, 206 gates and 14
group buffers ahead of the counter registers whose last gate does not take
the reset, and the cells of the lowest counter bits. The 588 nets whose
pins change (287 existing and 301 new) are routed with every other wire
held in place as fixed shapes. New wires keep two tracks clear on each side
of each clock wire.

3 Builds
--------

The stage's method, every other net held as fixed shapes and guards beside
clock wires on their own layer, came from trial builds made before this
run on another machine, whose build folder was lost with it; they are not
counted here. The table gives each layout of the routing step in this run. Sink arrival is the
largest change of clock arrival at a release 1.1 sink at SS, apart from
the 101 sinks of the four leaves that took new registers, and the change
on those leaves.

=====  ============================================  ===========  ========  =============  ==============
Build  Routing of the changed nets                   Router DRC   Flat      Sink arrival   Kept
                                                     after stage  setup SS  (ps)
=====  ============================================  ===========  ========  =============  ==============
1      guards beside clock wires on their own        0            +3.42     0.689 /        replaced by 5
       layer (M2 in the first round, M3 up in the                           2.467
       repair rounds)
2      and the layers above and below clock wires    not reached  not run   not run        no, stopped
       kept clear, M2 included
3      and those layers kept clear from M3 up        29           not run   not run        no
4      build 3, with new cells kept 1 um from        32           not run   not run        no
       clock wires up to M4 and clock buffers
5      build 1, with one more gate for the STATUS    0            +4.38     0.642 /        yes
       bit (CLEAR_BUSY fix, R6-12)                                          2.421
6      build 5, with build 3's cover in the first    0            +15.17    0.603 /        no
       round only                                                           3.756
=====  ============================================  ===========  ========  =============  ==============

- Build 1 was the stage before the bench's CLEAR runs found that
  CLEAR_BUSY read 0 in the access right after the write (design review
  R6-12). Sign-off (``--only
  slack,electrical,clocks,frozen,goals``) read the ECO's top at setup
  +23.5 ps (SS), hold +30.6 ps (SS) and +9.5 ps (FF), against release 1.1's
  +21.8, +30.6 and +9.5 ps. Frozen: 300 cells added, 2 removed, 0 resized
  or moved, 589 nets rerouted (the 587 nets whose pins changed in that
  build and the two nets of the removed cells), within the bounds of 310, 2, 0, 0 and 600.
  Flat hold at FF stayed +3.44 ps. Flat setup fell from +15.22 to +3.42 ps
  (section 4).
- Build 1 moved every release 1.1 sink. In the SPEF, 111 clock nets
  changed capacitance though their wires did not, among them trunks of the
  top such as ``clknet_3_0_0_core_clk`` (7.78 fF before the ECO, 8.06 fF
  in build 1 and 8.46 fF in build 3). New wires cross those
  trunks on the layers above and below, and the new registers of the loop
  sit beside that trunk where it drops to its buffers. The shift is 0.35 to
  0.69 ps at the top's registers, 0.33 ps at slices 0 and 1 and 0.008 ps at
  slices 2 and 3. The four leaves that took a register were routed again
  whole, and their sinks moved by up to 2.47 ps.
- Build 2 kept the layers above and below every clock wire clear, M2
  included. The router was still restarting with 16 to 26 markers after
  eight passes, since M2 is where the cells' pins are reached, and the run
  was stopped.
- Build 3 left M2 out of that cover. Three rounds ended with 29 markers
  (14 end-of-line keep-out, 8 shorts and 6 end-of-line spacing on M2, one
  short on M4), all at pins hemmed in beside a trunk, and the trunk's
  capacitance still rose, since the new nets reach those pins beside it.
- Build 4 also kept the new cells 1 um from clock wires up to M4 and from
  clock buffers. It ended with 32 markers, 25 of them on M2, where the
  router found more nets than tracks in the south channel beside existing
  counter registers and gates.
- Build 5 is the stage as committed: build 1's method, with STATUS bit 5
  reading the request register too (one NAND3, 301 cells added). Its
  equivalence with the patched RTL, scan shift (chains of 7,098 and 475),
  four-state runs, layout check, port budgets, clock arrival (insertion
  605.0 ps, block skew 65.6 ps, slice skew 51.2 ps at SS) and cell mix
  passed; its sign-off figures are those of the whole run in section 5.
- Build 6 kept the layers above and below clock wires clear in the first
  round only, so that the repair rounds could finish. It routed clean, and
  65,413 sinks moved in place of all of them, but the 23 nets of the repair
  rounds are those beside the trunk in the south channel, and
  ``clknet_3_0_0_core_clk`` still rose to 8.05 fF. The mean arrival moved
  by 0.16 ps (early) and 0.18 ps (late), as in build 5, and the leaves that
  took registers moved by up to 3.76 ps. Flat setup read +15.17 ps, because
  the budgets happened to count from a top counter register
  (``g_counter[0].high_next_q[3]``) with 24.0 ps of shared tree. That
  figure rests on the same near tie as build 5's, not on less coupling, so
  the build was not kept.

4 Flat setup
------------

The worst flat path is release 1.1's: slice 0's
``u_tx_out_stage.gen_head[0].select_q`` to ``tx_out_data[250]`` arrives at
954.9 ps in builds 1 and 5, and at 954.6 ps in release 1.1 (``make
flat-timing`` of the rebuilt release 1.1, +15.22 ps as in run 019). The port budgets count from the register whose
arrival lies nearest the block's mean, and the required time takes the
clock reconvergence credit of that register's path against the launch.
About 6,000 registers lie within 0.5 ps of the mean at SS. The three new
core registers move the mean by 0.00002 ps, but the shift of every sink in
section 3 moved it by 0.17 ps (early) and 0.19 ps (late), so another
register is now the nearest: release 1.1 counted from
slice 1's bypass register ``data[157]``, which shares the tree with slice
0 down to its fifth level (24.0 ps of credit), and build 1 counts from
slice 2's bypass register ``data[36]``, which parts from it at the second
(12.1 ps). The path's slack moves by the difference. Build 5 counts from
slice 3's ``b0_operand[194]``, with the same 12.1 ps of credit, and reads
+4.38 ps. The top's own sign-off, which counts from the top's registers,
improved by 1.7 ps in build 1.

5 Whole sign-off runs
---------------------

With build 5 in place, the slice's and the ECO's top's whole sign-off runs
ran one after the other in the same build folder (``signoff run ... -j 4
--record``), 60 and 87 minutes. Both passed; the excerpts are in
``runs/excerpts/signoff_020.rst``.

==============  ============================  ===============================
Figure          Release 1.1 (run 019)         Release 1.2 (run 020, build 5)
==============  ============================  ===============================
Verdicts        SIGNOFF PASS fec_slice (28),  SIGNOFF PASS fec_slice (28),
                fec_top (29)                  fec_top_eco (30)
Top setup, SS   +21.8 ps                      +23.1 ps
Top hold        +30.6 ps (SS), +9.5 ps (FF)   +30.5 ps (SS), +9.5 ps (FF)
Block power     449.5 mW (top 17.29 mW)       449.53 mW (top 17.30 mW)
Top drop        0.86% on VDD and VSS          0.863% on VDD, 0.864% on VSS
Mutants, top    29 of 30, 20 of 20            29 of 30, 20 of 20
Coverage, top   99.8% lines, 99.4% branches   99.84% lines, 99.39% branches
Frozen          n/a                           301 cells added, 2 removed,
                                              none resized or moved, 590 nets
                                              rerouted, every item unchanged
==============  ============================  ===============================

The frozen count of build 5 is one net and one cell over build 1's, the
STATUS gate of R6-12. Within the bounds it also holds ports, pins, pin
order, outline, the placement of every other cell and the clock tree. The
slice's run wrote run 019's figures to ``runs/signoff.csv`` again, and the
ECO's run added the rows of ``fec_top_eco``. The surviving top mutant is
release 1.1's (``beat_bad_q[3]`` stuck at 1 in ``fec_rx_header``).

After the runs, ``make eco-checks`` passed every check but the sink
arrival (section 3), ``make eco-census`` summed each level's groups to
sign-off's power (slice 108.058 mW, top 17.301 mW, block 449.534 mW), and
``make handoff-timing``, on the hand-off built from the ECO's top, read
every figure of both levels within 0.001 ps of the whole runs'. A clean
clone's CI run of commit ``845a657`` passed its 27 steps in 18 minutes,
the ECO stage among them, and one of commit ``e4bccd5``, with
``eco-base``, its 28 steps in 15 minutes.

6 Not checked here
------------------

Release 1.1's top was not given a whole sign-off run in this build (its
``slack`` group read run 019's figures). No ``make signoff`` of a clean
clone of release 1.2 has run, so the three verdicts have not come from one
run.
