Run 013: gated SRAM clocks, ready selects and the top's clock offset
====================================================================

Release 1.1's design changes were built one after another on this machine,
each level from synthesis or from the stage that changed, at 8 threads.
Slack is the flow's final report unless sign-off is named (``signoff run
--only slack,electrical``), flat figures come from ``make flat-timing
clock-arrival cell-mix budgets``, and power from ``signoff run --only
power``. Release 1.0 (run 009) is the reference. The builds are named by
their order, A to G.

1 Gated SRAM clocks (build A)
-----------------------------

Run 010 showed the SRAM clock pins as the largest power group: the macro
view charges 1.345 pJ on every edge, enabled or not. Each bank's two macros
and each record macro of the top now take their clock from an ICG enabled
by the macro's own enable (review case R5-1). The tree puts one buffer
behind each gate, and the SRAM pins stay within 4 to 6 ps of the flops.

The gates changed the slice's tree, whose mean fell from 310 to 292 ps at
the tree stage, and its placement. The slice then missed setup by 10.4 ps
on ``rx_out_ready`` into ``read_pointer[3]``, whose logic had been built
four cells deep behind the ready (OA21, AND2, XNOR2, NOR2; 99 ps at SS)
where release 1.0 had two (AOI21, AO22; 62 ps). The ready window of
``read_pointer[3]`` was 1.8 ps wide.

2 Ready selects (builds B and C)
--------------------------------

The read pointers and output selects now take the ready as the last select
between two kept values, each with the reset folded in (review case
R5-2, proved equal to the old form). The ready paths came out two cells
deep again, and the slice met setup with +11.3 ps. Hold at FF then missed
by 0.4 ps on ``core_rst_n`` into the transmit read pointer, whose setup
(23.6 ps) was under the ECO stage's spare for a delay cell. The ready step
of the ECO stage (``eco/fec_slice/10_ready_hold.tcl``) now swaps up to
three cells of the shortest path to each ready register, from the data pin
back, to their LVT twins while each cell's own setup slack spares it; it
swapped 15 cells and left every ready register at 3.2 ps of hold or more.

==============================  ============  ============  ============
Figure (slice)                  Release 1.0   Build A       Build C
==============================  ============  ============  ============
Setup at SS (sign-off)          +8.6 ps       -10.4 ps      +11.7 ps
Hold at SS / FF (sign-off)      +1.3 / +2.6   n/a           +4.4 / +2.4
Power (sign-off, TT)            127.9 mW      n/a           107.5 mW
Delay cells (``cell-mix``)      6.91%         n/a           6.0%
==============================  ============  ============  ============

3 The top's registers against the slices (builds B to G)
--------------------------------------------------------

The number of buffers at the head of the top-only clock branch was a fixed
setting. The clock tree stage now derives it from the slices' register mean
at SS, which each slice view session measures (``views/*.clock``), and the
top's own estimate after the tree. With the shallower slice tree of build A
the tree stage estimated the top at 3.8 ps behind the slices with no
buffer, and at 17.8, 24.4 and 24.4 ps ahead in later builds, as the slice
views changed. A top-branch buffer moved the estimate by 13.4 to 13.9 ps,
and a buffer ahead of the slice pins by 18 ps (BUFx4f) or 13 ps (BUFx12f).

The estimate is made before routing. Flat clock arrival of the routed
levels read the offset 1.4 ps lower in build C, 6 ps higher in build D and
3.3 ps lower in build E, and a top-branch buffer moved it by 22.7 ps there,
since the detailed routes of the top's clock differed between the builds.
Flat timing counts the port budgets from the whole block's mean, which the
slices set, so an offset either way costs hold on the top's ports.

======  ==============  ==============  ==========  ==========  ===============================
Build   Top buffers     Estimate (ps)   Flat (ps)   Top setup   Flat
======  ==============  ==============  ==========  ==========  ===============================
C       1               +5.3            +3.9        +12.0       +7.3 / +2.4 ps
D       1               +10.5           +16.5       +2.2        -0.3 / -0.4 ps (record outputs)
E       2               -2.9            -6.2        +6.3 (so)   +11.7 / -1.0 ps (tx_in_valid)
F       2               -2.9            -6.2        +6.3 (so)   +11.7 / +3.6 ps
G       2, 1 at slices  +10.2           n/a         +5.9        not run
======  ==============  ==============  ==========  ==========  ===============================

Offsets are the top's registers ahead of the slices' mean at SS; top setup
is at SS, sign-off (so) where marked; flat is setup at SS and hold at FF.
Build D also carried the re-stitched scan chains (run 012) and the port
budgets counted from sign-off's register at the ECO stage.

In build F the ECO stage gives pins fed from a port the common 3 ps target
plus the top's lag behind the slices' mean at FF, which flat timing takes
from those pins (5.8 ps, so 8.8 ps); five delay cells mended the flat miss
of build E. The top's worst setup in builds E and F is ``rx_out_ready``
into the slices: the slice view now allows 155 ps after the slice clock pin
at that pin where release 1.0's allowed 174 ps, because the slice's tree is
24 ps shallower while the top's long ready wire (about 220 ps) stays.

4 Kept and rejected
-------------------

Build F is release 1.1's design. Build G (a buffer ahead of each slice pin
after two top-branch buffers) moved the estimate to +10.2 ps and the top's
worst setup to +5.9 ps on the command outputs, and was dropped. A last build
gave the slice's ready registers 25 ps of lag behind the flops' mean in
place of 15 ps, to move the slice's ready requirement later. The ready
leaves took two buffers each, and the slice's setup fell to +2.7 ps on the
paths that the ready registers launch, so it was dropped too.

The top's setup at SS therefore stays 4.8 ps under release 1.0's 11.1 ps,
where the release keeps every level within 2 ps. The cause is the slice
tree's 24 ps shorter insertion against the top's fixed ready wire; a top
offset fine enough to share the loss between the ready inputs and the data
outputs needs a step of about 7 ps, which neither buffer gives after
routing. It is listed in the README and the integration notes.

5 Not checked
-------------

The estimate's error against flat timing was measured on four builds only.
Builds A, B, D and G were not timed by sign-off. Power was measured for the
slice alone (builds C and D: 107.5 and 107.8 mW); the block's figure is the
release run's.
