Run 016: clock buffers off unfed row ends, and the top's clock offset search
============================================================================

Release 1.1's first release run (run 014) failed the slice's ``ir`` item:
1.02% on VDD and 1.04% on VSS against the slice's 1% share. Run 015 showed
that moving clock buffers off the row ends beside the SRAMs cured it, but
its rule (5.4 um past the halo) moved 939 buffers. This run found the cause
in the power grid and narrowed the rule to it, then took the change through
both levels.

1 Cause
-------

The slice's core grid has M5 straps every 5.4 um; the grid around each SRAM
cuts them within 1.08 um of the macro, and the rows stop 2.16 um from it.
A strap that falls between those two halos is kept but crosses no row, so
the row's rails beside the macro are fed only by the next strap inward.
Read from the release build's DEF, those unfed row ends are 3.2, 4.3, 4.5,
5.0 and 5.2 um long (643 row ends each), beside 0.4 to 2.5 um elsewhere.
The worst points of release 1.1 all lie on them: ``clkbuf_leaf_5_core_clk``
(BUFx24) on a 4.5 um unfed end east of bank 2, and BUFx10 and BUFx12f clock
buffers on 5.0 and 5.2 um ends beside banks 4 and 5 (0.89% to 0.84%).

2 Changes
---------

- Clock tree stage (``flow/cts.tcl``, settings ``clock_rail_feed_reach``
  2.7 um, half the strap pitch, and ``rail_feed_layer`` M5): for each row,
  the first and last strap that crosses it; where an end reaches farther
  than 2.7 um beyond it, clock buffers on that end move to the strap's fed
  side, and the placement is legalized. In the slice: 3,215 such row ends,
  447 clock buffers moved.
- The top's clock offset (same stage): with the rebuilt slice views, two
  top-branch buffers put the top's registers at -4.6 ps, just under the
  window of -4 to +6 ps; the stage then added a buffer at each slice pin,
  which gave +11.0 ps, and stopped. The top's final report then missed setup
  by 8.1 ps on the slices' data outputs. The stage now adds one buffer at a
  time on the side that brings the lead towards the window, so a top-branch
  buffer (about 14 ps) and a pin buffer (about 16 ps) together move it about
  2 ps: three and one gave -2.4 ps.
- Slice ECO, ``eco/fec_slice/20_twin_hold.tcl``: after the move, three
  reset-fed registers came out of routing at -1.0, -0.4 and -0.2 ps hold at
  FF, with 25 to 27 ps setup, under the 30 ps that a delay cell needs. The
  cells of their shortest paths take their LVT twins while their own setup
  can spare it (four cells), as the ready registers' edit already does.

3 Result
--------

Both levels rebuilt from the clock tree stage in one build folder; the slice
timed by sign-off ``--only slack,electrical`` and ``--only power,ir``, the
top by ``--only slack,electrical``, then flat timing, clock arrival, cell
mix and port budgets.

=====================================  =======================  =======================
Figure                                 Release 1.1 (run 014)    This run
=====================================  =======================  =======================
Slice static drop VDD / VSS            1.02% / 1.04%            0.46% / 0.39%
Slice power (sign-off, TT)             107.77 mW                107.92 mW
Slice setup at SS / hold (sign-off)    +9.4 / +3.1 ps           +10.2 / +2.0 ps
Top setup at SS / hold (sign-off)      +6.3 / +7.7 ps           +13.2 / +9.0 ps
Flat setup at SS / hold at FF          +11.7 / +3.6 ps          +5.25 / +3.49 ps
Top registers against the slices (SS)  6.2 ps behind            5 ps ahead
Insertion at SS (latest)               565.2 ps                 598.7 ps
Skew at SS, block / slice              47.6 / 35.2 ps           63.9 / 54.2 ps
Delay cells slice / top / block        2.44 / 2.90 / 2.48%      2.55 / 3.52 / 2.63%
SLVT slice / top / block               10.24 / 13.02 / 10.51%   10.66 / 12.53 / 10.84%
=====================================  =======================  =======================

The slice's drop falls under half its share, and the top's setup is 2.1 ps
over release 1.0's 11.1 ps. Every check that ran passed. Flat setup fell to
+5.25 ps, 2.19 ps under release 1.0's +7.44 ps, where the release keeps
each figure within 2 ps: its worst path is ``rx_out_ready`` into slice 3.
Against release 1.1, the top's repeaters on that net took 10.6 ps longer
(one span of 94 um where release 1.1 had about 65 um each), because the top
reads the path from its own registers, which flat clock arrival puts 5 ps
ahead of the slices, and saw +13 ps there, so its repair left the net.
Flat clock arrival also shows the slice's skew grown from 35 to 54 ps (limit
60): the moved buffers stand farther from their sinks.

4 Not checked here
------------------

Scan shift, equivalence, DRC and the whole sign-off runs were left to the
release run that follows (run 017).
