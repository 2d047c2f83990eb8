Run 001 and 002: first placement of both levels
===============================================

1 Setting
---------

Both levels were synthesized at full size and placed at 741 ps from the first
run, with scan flops swapped in and stitched, the RTL's clock gates, 5% OCV,
a 10% derate on the SRAM views and 22 ps of setup uncertainty. Clocks were
ideal. The slice holds 58,907 synthesized cells (27,751 registers) and the
top 25,178 (7,572 registers), with the slices as black boxes.

2 Ready path of the slice
-------------------------

In run 001 the worst slice path ran from ``rx_out_ready`` to the read pointer
of the ``rx_out`` stage, at -15.5 ps. With a 0.40 ns input budget on the ready
pins the top could not deliver the ready in time either: its arrival at the
slice pin was about 660 ps against 487 ps required. The partition budgets were
then taken from the derivation in the specification (ready 0.585 ns and
0.515 ns, data 0.300 ns and 0.375 ns, command bus 0.450 ns), and the top keeps
its 77 command, reset and ready nets on M6 and M7. Run 002 met both levels.

The following table compares the two runs.

==========================  ===========  ===========
Figure                      Run 001      Run 002
==========================  ===========  ===========
Slice WNS at placement      -15.5 ps     +10.8 ps
Top WNS at placement        not placed   +9.1 ps
Slice utilization           63.0%        63.0%
Slice SLVT share            n/a          6.8%
Top SLVT share              n/a          7.1%
==========================  ===========  ===========

The worst top path in run 002 runs from the receive header queue to the
decision register (``u_decoder.u_rx_header.header_out[79]`` to
``u_decoder.u_decide.second_q[6]``, 17 logic levels, +9.1 ps).

3 Slice global route (DR-8)
---------------------------

A global route of the placed slice showed 74 gcell edges over capacity by one
track each, all near x = 160 um in the south band and none over the SRAM
columns, so the crossbar plan holds over the macro columns. The routed slack
estimate was -11.8 ps. The overflow in the south band must be cleared before
detailed routing.

4 Not checked
-------------

Hold was not repaired (clocks ideal): ``tx_in_data`` to ``tx_cap`` read
-23 ps and is left for the clock-tree stage. Neither level was routed.
