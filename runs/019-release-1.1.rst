Run 019: release 1.1, ``make signoff`` of commit f932aec
========================================================

``make signoff`` ran once in a fresh clone of commit ``f932aec`` placed
beside the project's checkout, so that the sign-off command's ``lock``
check compared it with the locked limits and testbench, with a bare
environment (``PATH``, a new ``HOME`` and the kit's variables) and an empty
build folder, on 15 cores, from 05:39 to 08:25 (2 h 46 min). It built both
levels from synthesis to GDS and the hand-off views, ran both whole
sign-off runs and every project check of the recipe, and exited without an
error. The final DEFs and netlists of both levels are byte-identical to
those of run 018's last build (build 6), from which the pictures in
``doc/images`` were drawn. ``runs/signoff.csv`` is the one that the whole
runs' ``--record`` wrote in the clone.

1 Levels
--------

=========  ===============  ========  ========  ======================  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               DRC    Area (um2)
=========  ===============  ========  ========  ======================  =====  ==========
fec_slice  whole sign-off   +10.9     0         +5.8 (SS), +1.9 (FF)    0      15,004
fec_top    whole sign-off   +21.8     0         +30.6 (SS), +9.5 (FF)   0      5,323
block      flat timing      +15.22    0         +3.44 (FF)              n/a    n/a
=========  ===============  ========  ========  ======================  =====  ==========

Verdicts: ``SIGNOFF PASS fec_slice: 28 passed`` and ``SIGNOFF PASS
fec_top: 29 passed``, ``lock`` passed at both, and ``tb/pending`` is
empty. The slice's static drop is 0.44% on VDD and 0.39% on VSS against its
1% share, the top's 0.86% on both against 2%. The excerpts are in
``runs/excerpts/signoff.rst`` and ``runs/excerpts/timing.rst``. The router
reported no DRC marker at either level (``final_drc.rpt``), and the
sign-off ``drc`` check passed at both.

2 Own checks
------------

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +15.22 ps (SS), hold +3.44 ps (FF), both modes
Clock arrival         insertion 604.7 ps (SS), block skew 65.3 ps, slice skew
                      51.2 ps; top registers 1.2 ps ahead of the slices' mean at SS
                      and 11.3 ps behind at FF
Cell mix              hold cells 2.54% slice, 3.32% top, 2.60% block; SLVT 10.54%,
                      11.75%, 10.66%
Port budgets          every port group of both levels met
Hand-off timing       every figure equal to sign-off's to 0.001 ps
Census                groups sum to sign-off's power; delay cells agree with the
                      cell mix
Layout check          pass at both levels
Scan shift            every chain of both levels, with the self-tests caught;
                      chains of 28,777, 7,095 and 471 flops
Four-state            RTL and final netlists
====================  ============================================================

Power by group (mW, sign-off's at TT on the bench's sustained workload):

================================  =======  ======  =======
Group (mW)                        Slice    Top     Block
================================  =======  ======  =======
clock tree buffers and inverters  10.394   3.401   44.978
clock gates                       0.123    0.028   0.522
flop clock pins                   12.225   6.099   55.001
registers                         11.085   0.370   44.711
combinational logic               12.211   3.559   52.402
delay cells for hold              0.731    0.398   3.321
SRAM instances                    25.288   0.437   101.591
macro adder fakeram_256x128       36.000   0.000   144.000
fill, decap and tap cells         0.000    0.000   0.000
macro adder fakeram7_128x64       0.000    3.000   3.000
total                             108.058  17.293  449.525
================================  =======  ======  =======

Delay cells by the cause of the hold need, at FF on the final parasitics:

=======================  ===========  =========  =========  =======  ===========  =========
Cause                    Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
=======================  ===========  =========  =========  =======  ===========  =========
port budget              1345         120.7      1637       115.3    7017         598.1
clock skew               1384         90.8       11         0.7      5547         363.9
short data path          533          35.3       232        15.4     2364         156.6
met without delay cells  2267         133.3      776        45.3     9844         578.5
unconstrained            7            0.4        2          0.1      30           1.7
share of cell area                    2.54%                 3.32%                 2.60%
=======================  ===========  =========  =========  =======  ===========  =========

Against run 017, the slice's combinational power rose by 0.19 mW with the
repair of its output paths, and the top's delay cells on port-budget paths
fell from 2,488 to 1,637, in the first build in which the top's route
stages count the port budgets from sign-off's register.

3 Against release 1.0 and release 1.1's first release run
---------------------------------------------------------

==================================  ===================  ===================  ===================
Figure                              Release 1.0 (009)    Run 017 (2d6cb9d)    Release 1.1 (019)
==================================  ===================  ===================  ===================
Slice setup / hold at SS / FF       +8.6 / +1.3 / +2.6   +10.2 / +10.1 / +2.0 +10.9 / +5.8 / +1.9
Top setup at SS / hold at FF        +11.1 / +5.7         +13.2 / +9.0         +21.8 / +9.5
Flat setup at SS / hold at FF       +7.4 / +2.6          +5.25 / +3.49        +15.22 / +3.44
Block power                         536.4 mW             449.0 mW             449.5 mW
Delay cells, slice / block          6.91% / 6.62%        2.55% / 2.63%        2.54% / 2.60%
Slice cells routed                  86,888               76,095               76,157
IR drop, slice / top                0.85% / 1.02%        0.46% / 0.86%        0.44% / 0.86%
Insertion, block skew, slice skew   587.6 / 46.9 / 31.2  598.7 / 63.9 / 54.2  604.7 / 65.3 / 51.2
==================================  ===================  ===================  ===================

Every target of release 1.0 is kept, and every figure of slack is within
2 ps of release 1.0's or better: the slice's hold at FF is 0.7 ps under
release 1.0's +2.6 ps and the slice's setup, the top's and flat timing are
over them. Block power is 16.2% under release 1.0's.
