Run 008: parasitics of sign-off's kind in the flow, hold margins
================================================================

All builds of this run are of commits ``ae69892`` to ``87045a4``, rebuilt
from synthesis on this machine. Slack figures are the sign-off command's
(``--only slack,electrical`` or ``slack,electrical,clocks``) unless a line
names the flow's own report.

1 Layout scripts and the router's own commands
----------------------------------------------

The layout scripts named four commands or options that only the router has:
its extraction-rules and routed-repair commands, the check-only mode of
detailed routing, its extraction modes, the clock tree's skew bound and the
warning switch of hold repair. They now call procedures of the layout hook
(``tools/hooks/pnr_setup.tcl``), which alone holds those commands. Both
levels built with the procedures gave the same synthesized netlist,
``10_route.def``, ``final.def``, ``final.v`` and ``final.spef`` as run 007,
byte for byte. The flop mean of the clock tree stage now comes from the
procedure that the clock reports use; the tree was the same to the byte
(``8_cts.odb``) and the stage printed the same mean (310.2 ps).

2 The router's extraction
-------------------------

Run 007 left the slice 0.4 ps of hold at FF on a scan hop
(``u_tx_out_stage.u_store.gen_entry[2].word[119]`` to a bypass register's
scan input), where the ECO step had read 3 ps or more. The ECO step,
the final reports, the timing views and flat timing all read the router's
own extraction. That extraction gives the vias no resistance; setting each
cut layer's resistance in the database beforehand changed 3 of its 593,419
resistors, so it does not read them. Sign-off's extraction and the
hand-off's, made in OpenROAD with the platform's via resistances, gave a
file of the same size to the byte.

A new step (``flow/extract.tcl``) now extracts ``10_route.def`` for the ECO
stage and ``final.def`` for the final reports (``flow/report.tcl``), the
timing views, flat timing, the port budgets and the hand-off. The router's
extraction stays inside its repair on detailed routes.

On the routed slice of run 007, the ECO step had placed 2,521 delay cells
for the data pins that the router's extraction read under 3 ps of hold.
Before any edit, the same routed slice read with sign-off's kind of
extraction had 2,993 such pins (both corners together).

3 Delay cells for hold at both levels
-------------------------------------

The delay-cell step moved from the slice's ECO folder into the ECO stage
(``flow/eco.tcl``), for both levels, with its targets in the settings
(``eco_hold_*``). The results, in the order tried:

==========================================  =========  ==========  ===========  ==================================
Build                                       Level      Setup (SS)  Hold         Note
==========================================  =========  ==========  ===========  ==================================
run 007                                     fec_slice  +8.1        +0.4 (FF)    2,521 delay cells
                                            fec_top    +15.6       +7.4 (FF)    no delay-cell step
sign-off's parasitics, target 3 ps          fec_slice  +8.6        +1.3 (SS),   2,995 delay cells, hold cells
                                                                   +2.6 (FF)    6.91% of the cell area
                                            fec_top    +23.8       -2.7 (FF)    3 endpoints, ``tx_out_ready`` to
                                                                                ``u_encoder.out_beat_q[0]``
port target 10 ps at the slice              fec_slice  n/a         n/a          3,405 delay cells, hold cells
                                                                                7.05%: over the 7% target, dropped
port target 10 ps at the top                fec_top    +23.8       +2.3 (FF)    11 delay cells; ``tx_in_record[57]``
port target 14 ps at the top                fec_top    +23.8       +3.1 (FF)    30 delay cells
two buffers at the top-only branch head     fec_top    +11.1       +5.7 (FF)    37 delay cells (section 4)
==========================================  =========  ==========  ===========  ==================================

The top's miss came from the port budgets. They count from the register
nearest the mean clock arrival, and the flow's session and sign-off chose
different ones: ``u_decoder.u_rx_header.header_out[14]`` at 330.4 ps in the
flow and ``u_decoder.u_tracker.g_entry[16].record_q[52]`` at 322.3 ps in
sign-off, both at FF. The flow read that path at +5.5 ps and sign-off at
-2.7 ps. A pin whose shortest path starts at a port therefore takes its own
target at the top, 14 ps, which covers the 8 ps. At the slice, the port
paths other than the ready and reset inputs keep 8.6 ps or more at sign-off,
and the ready and reset inputs have no setup to spare for a cell, so its
ports keep the common 3 ps target.

The slice's worst hold is now on ``rx_out_ready`` into the read pointer,
+1.3 ps at SS, beside +10.6 ps of setup on the same register at SS. The
ready input's budgets (specification section 9.1) leave that register about
12 ps between the two; its driver already takes its LVT twin. Internal
paths keep +2.6 ps at FF (18 endpoints under 3 ps).

4 The top's registers against the slices
----------------------------------------

With the slice views written from sign-off's kind of parasitics, flat timing
of the build with the 14 ps port target missed hold at FF by 3.63 ps on 25
endpoints, all record outputs of the top (``rx_out_record``,
``tx_out_record``). Their output budget counts from the block's mean, a slice
register at 381.9 ps at FF, and the record registers stood at 325.4 ps.
Flat clock arrival at SS put the top's registers at a mean of 500.6 ps and
the slices' at 513.3 to 523.2 ps (mean 517.8 ps): about 17 ps ahead. In run
007 they were 1.5 ps behind (520.0 against 521.5 ps).

The clock tree stage now puts the buffers of the setting
``top_branch_cells`` in series at the head of the branch that reaches no
slice: two BUFx12f in place of one. The flow's final report then puts the
top's registers at 517.6 ps (SS).

==========================  =============  ============  ==============  ============
Build                       Flat setup SS  Flat hold FF  Block skew SS   Top sign-off
==========================  =============  ============  ==============  ============
run 007                     +20.8          +2.7          52.0            +15.6 / +7.4
one buffer, 14 ps target    +5.0           -3.6          53.1            +23.8 / +3.1
two buffers                 +7.4           +2.6          46.9            +11.1 / +5.7
==========================  =============  ============  ==============  ============

The top's worst setup path is now ``rx_out_ready`` into ``u_slice3``, whose
input delay counts from the later top registers. Cell mix, port budgets,
clock arrival and the layout check passed on the last build.

5 What is left
--------------

- The slice's ready window: +1.3 ps of hold and +10.6 ps of setup on one
  register at SS. Widening it needs a shorter ready path to the select
  register or a slower shortest path to the read pointer that does not slow
  the select.
- The port budgets' reference register differs between sessions by up to
  8 ps at FF. The top's port target covers it; the flow does not choose the
  register that sign-off chooses.
