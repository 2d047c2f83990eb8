Run 003: slice clock tree, routing and GDS
==========================================

1 Result
--------

The slice of run 002 was taken through the clock tree, global and detailed
routing, the ECO stage (a pass-through), fill and the GDS merge. Detailed
routing converged in 5 iterations with no router DRC violation and no
antenna violation. The slow, typical and fast figures of the sign-off
command (``--only slack,electrical,clocks``) are in the last column of the
following table, beside the router's own report at the final stage.

=====================================  ===================  ===================
Figure                                 Router, final stage  Sign-off command
=====================================  ===================  ===================
Setup WNS at SS                        -2.5 ps              -7.9 ps (7 ends)
Setup TNS at SS                        -5.0 ps              -36.6 ps
Hold WNS at SS                         -12.7 ps             -9.3 ps
Hold WNS at FF                         -23.5 ps             -17.3 ps (4 ends)
Mean clock latency at SS               240.3 ps (flops)     238.9 ps
Clock skew                             about 30 ps          30.2 ps
Clock slew                                                  25.6 ps
Electrical checks                                           13 of 13 passed
Clock checks                                                10 of 10 passed
=====================================  ===================  ===================

The SRAM clock pins arrive at 236.4 ps on average at SS, 3.9 ps ahead of
the flops (240.3 ps), inside the 30 ps lead that the clock budget allows.
Hold cells take 6.5% of the standard-cell area (limit 7%) and SLVT cells
11.0% of the cells (limit 35%). The layout holds 82,542 standard cells and
15,023 um2 of cell area without fill.

2 Ready path (DR-9)
-------------------

Every failing endpoint lies on one path family, ``rx_out_ready`` into the
read pointer of the ``rx_out`` stage. The input window of the ready pin
(maximum 585 ps, minimum -15 ps) leaves no room once 5% OCV acts on about
240 ps of clock latency, since a port path gets no reconvergence credit:
setup at SS and hold at FF pull the same few gates in opposite directions.
The misses stand in ``signoff/pending``. The next step is in the budget and
the RTL, not in the layout: either the top's buffered ready path earns a
positive minimum delay at the slice pin, or the pointer takes ready one gate
earlier.

3 Congestion over the macro columns (DR-8)
------------------------------------------

Global routing ends with 1 track of overflow on 1 gcell edge, at bank 1's
pin edge. M6 over bank 2's column runs at 90% to 100%, because placement
put the pipelines of banks 2 and 3 in the spine instead of their own pair
channel, so their SRAM wiring crosses the column. A trial with inclusive
fences on the pair channel gave -280 ps at placement and was dropped.
Keeping each pair's pipeline in its own channel is open.

4 Not checked
-------------

The whole sign-off run of the slice, IR drop and the hand-off views from the
routed database were not run. The top is still placed against the placed
slice's abstract.
