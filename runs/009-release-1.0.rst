Run 009: release 1.0, ``make signoff`` from a clean checkout
============================================================

``make signoff`` ran once, on this machine, in a fresh clone of commit
``87045a4`` with an empty build folder and a bare environment (``PATH``, a
new ``HOME`` and the kit's variables). It built both levels from synthesis
to GDS, the hand-off views, ran the slice's and then the top's whole
sign-off runs, and then the project's own checks: layout check, scan shift
of both levels, four-state simulation of the RTL and the final netlists,
flat timing, clock arrival, cell mix, port budgets and hand-off timing. It
took from 04:44 to 07:40 on 15 cores, and a continuous-integration run of
the same commit shared the machine from 05:08 to about 05:45.

The final DEFs of both levels are byte-identical to those of the build that
run 008's last figures came from (built from the same files in another
folder), so the layout repeats exactly from committed files.

1 Levels
--------

=========  ===============  ========  ========  ======================  ========  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               Overflow  DRC    Area (um2)
=========  ===============  ========  ========  ======================  ========  =====  ==========
fec_slice  whole sign-off   +8.6      0         +1.3 (SS), +2.6 (FF)    1         0      15,686
fec_top    whole sign-off   +11.1     0         +5.7 (FF)               2         0      5,379
block      flat timing      +7.4      0         +2.6 (FF)               n/a       n/a    68,125
=========  ===============  ========  ========  ======================  ========  =====  ==========

WNS and TNS are setup at SS; overflow is the global router's count of edges
over their adjusted capacity after its repair; DRC is the router's count.
Area is the standard-cell area without macros (the block's from
``make cell-mix``, slices included).

Verdicts: ``SIGNOFF PASS fec_slice: 27 passed`` and ``SIGNOFF PASS
fec_top: 28 passed``. Not applicable at both: ``lock`` (the clean clone has
no locked limits beside it; ``make lock`` in the repository passes),
``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``; and
``levels`` at the slice. The excerpts are in ``runs/excerpts/signoff.rst``
and ``runs/excerpts/timing.rst``.

2 Own checks
------------

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +7.44 ps (SS), hold +2.63 ps (FF), both modes
Clock arrival         insertion 587.6 ps (SS), block skew 46.9 ps, slice skew
                      31.2 ps
Cell mix              hold cells 6.91% slice, 3.17% top, 6.62% block; SLVT 8.65%,
                      13.74%, 9.11%
Port budgets          every port group of both levels met
Hand-off timing       within 1.9 ps of sign-off's slack (the top's setup at SS)
Layout check          pass at both levels
Scan shift            every chain of both levels
Four-state            RTL and final netlists
====================  ============================================================

3 Figures beside run 007
------------------------

===============================  =====================  =====================
Figure                           Run 007                Run 009
===============================  =====================  =====================
Slice setup / hold (ps)          +8.1 / +0.4            +8.6 / +1.3
Top setup / hold (ps)            +15.6 / +7.4           +11.1 / +5.7
Flat setup SS / hold FF (ps)     +20.8 / +2.7           +7.4 / +2.6
Block skew at SS (ps)            52.0                   46.9
Top IR drop VDD / VSS            1.01% / 1.02%          1.01% / 1.02%
Slice IR drop                    0.85%                  0.85%
Power, block                     536.6 mW               536.4 mW
Hold cells slice / top / block   6.75% / 5.77% / 6.67%  6.91% / 3.17% / 6.62%
===============================  =====================  =====================

The top's setup margin fell from run 007 because its registers now stand
level with the slices (section 4 of run 008), so the ``rx_out_ready`` input,
whose delay counts from them, reaches slice 3 later.
