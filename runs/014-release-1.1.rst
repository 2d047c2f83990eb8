Run 014: release 1.1, ``make signoff`` from a clean checkout
============================================================

``make signoff`` ran once, on this machine, in a fresh clone of commit
``e4fcffe`` placed beside the project's checkout, so that the sign-off
command's ``lock`` check compared it with the locked limits and testbench,
with an empty build folder and a bare environment (``PATH``, a new ``HOME``
and the kit's variables). It built both levels from synthesis to GDS and
the hand-off views, ran the slice's and then the top's whole sign-off runs,
and then the project's own checks and the census. It took from 16:39 to
19:40 on 15 cores (181 minutes), and a continuous-integration run of the
same commit shared the machine from 16:48 to 17:07. The final DEFs of
both levels are byte-identical to those of build F of run 013.

1 Levels
--------

=========  ===============  ========  ========  ======================  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               DRC    Area (um2)
=========  ===============  ========  ========  ======================  =====  ==========
fec_slice  whole sign-off   +9.4      0         +10.1 (SS), +3.1 (FF)   0      14,962
fec_top    whole sign-off   +6.3      0         +7.7 (FF)               0      5,308
block      flat timing      +11.7     0         +3.6 (FF)               n/a    65,155
=========  ===============  ========  ========  ======================  =====  ==========

Verdicts: ``SIGNOFF FAIL fec_slice: 27 passed; failed: ir`` and ``SIGNOFF
FAIL fec_top: 28 passed; failed: levels``. ``lock`` passed at both. The
slice's static drop is 1.02% on VDD and 1.04% on VSS against its 1% share,
at a BUFx24 clock leaf buffer at the west end of a row beside an SRAM
(run 015); the top's ``levels`` check fails on the slice's verdict alone.
Both items stand in ``tb/pending``. The excerpts are in
``runs/excerpts/signoff.rst`` and ``runs/excerpts/timing.rst``.

2 Own checks
------------

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +11.66 ps (SS), hold +3.61 ps (FF), both modes
Clock arrival         insertion 565.2 ps (SS), block skew 47.6 ps, slice skew
                      35.2 ps; top registers 6.2 ps behind the slices' mean
Cell mix              hold cells 2.44% slice, 2.90% top, 2.48% block; SLVT 10.24%,
                      13.02%, 10.51%
Port budgets          every port group of both levels met
Hand-off timing       every figure within 0.001 ps of sign-off's
Census                groups sum to sign-off's power; delay cells agree with the
                      cell mix
Layout check          pass at both levels
Scan shift            every chain of both levels, with the self-tests caught
Four-state            RTL and final netlists
====================  ============================================================

3 Power and delay cells
-----------------------

The census of the release build, beside run 010's of release 1.0, is
listed below. Power is sign-off's at TT on the bench's sustained workload.

================================  =======  ======  =======
Group (mW)                        Slice    Top     Block
================================  =======  ======  =======
clock tree buffers and inverters  10.337   3.432   44.779
clock gates                       0.121    0.027   0.513
flop clock pins                   12.225   6.099   55.001
registers                         11.116   0.370   44.833
combinational logic               11.988   3.567   51.518
delay cells for hold              0.702    0.394   3.200
SRAM instances                    25.286   0.437   101.582
macro adder fakeram_256x128       36.000   0.000   144.000
fill, decap and tap cells         0.000    0.000   0.000
macro adder fakeram7_128x64       0.000    3.000   3.000
total                             107.775  17.326  448.425
sign-off power_mw                 107.775  17.326  448.425
================================  =======  ======  =======

The block's power fell from 536.4 to 448.4 mW, 16.4% less. The SRAM
instances fell from 45.6 to 25.3 mW a slice and from 7.5 to 0.4 mW at the
top, since their clocks now stop in the cycles without an access. The fixed
3 mW a 256x128 macro stays.

Delay cells by the pin that they feed:

=============================================  ===========  =========  =========  =======  ===========  =========
Pin kind                                       Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
=============================================  ===========  =========  =========  =======  ===========  =========
scan input                                     45           2.8        37         2.3      217          13.5
data input                                     3801         268.9      999        66.9     16203        1142.5
macro input                                    1446         93.6       1317       84.7     7101         459.1
output port                                    5            0.3        0          0.0      20           1.2
mixed: data input + macro input + output port  0            0.0        1          0.1      1            0.1
mixed: data input + output port                2            0.1        0          0.0      8            0.4
=============================================  ===========  =========  =========  =======  ===========  =========

Delay cells by the cause of the hold need, at FF on the final parasitics:

=======================  ===========  =========  =========  =======  ===========  =========
Cause                    Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
=======================  ===========  =========  =========  =======  ===========  =========
port budget              1433         129.9      1595       108.5    7327         628.1
clock skew               1040         66.1       4          0.2      4164         264.6
short data path          541          35.5       219        13.6     2383         155.6
met without delay cells  2279         133.9      535        31.5     9651         567.1
unconstrained            6            0.4        1          0.1      25           1.7
share of cell area                    2.44%                 2.90%                 2.48%
=======================  ===========  =========  =========  =======  ===========  =========

The scan inputs took 12,401 slice delay cells in release 1.0 and take 45
now. Clock skew, 10,137 of the slice's cells in release 1.0, accounts for
1,040.

4 Against release 1.0
---------------------

==================================  ===================  ===================
Figure                              Release 1.0 (009)    Release 1.1 (014)
==================================  ===================  ===================
Slice setup / hold at SS / FF       +8.6 / +1.3 / +2.6   +9.4 / +10.1 / +3.1
Top setup at SS / hold at FF        +11.1 / +5.7         +6.3 / +7.7
Flat setup at SS / hold at FF       +7.4 / +2.6          +11.7 / +3.6
Block power                         536.4 mW             448.4 mW
Delay cells, slice / block          6.91% / 6.62%        2.44% / 2.48%
Slice cells routed                  86,888               75,798
IR drop, slice / top                0.85% / 1.02%        1.04% / 0.86%
Insertion, block skew               587.6 / 46.9 ps      565.2 / 47.6 ps
==================================  ===================  ===================

The top's setup is 4.8 ps under release 1.0's, and the slice's IR drop
breaks its share; run 013 gives the first cause and run 015 the second.
