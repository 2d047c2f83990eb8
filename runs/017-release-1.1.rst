Run 017: release 1.1, ``make signoff`` from a clean checkout
============================================================

``make signoff`` ran in a fresh clone of commit ``2d6cb9d`` placed beside
the project's checkout, so that the sign-off command's ``lock`` check
compared it with the locked limits and testbench, with a bare environment
(``PATH``, a new ``HOME`` and the kit's variables), on 15 cores.

- First invocation, from an empty build folder (22:04 to about 23:35): it
  built both levels from synthesis to GDS and the hand-off views in 22
  minutes and gave SIGNOFF PASS fec_slice (28 checks). The top's whole run
  then stopped 11 minutes in, with errors and no verdict, when the
  machine's disk filled (errno 28 while writing a DRC window); the other
  experiments' build folders were then removed.
- Second invocation, in the same checkout and build folder (23:45 to
  02:26): every layout stage's key matched, so nothing was rebuilt, and it
  ran the slice's and the top's whole sign-off runs and every project check
  of the recipe from the start. Every check passed but the delay-cell
  census of the top, which stopped on a full adder behind a delay cell
  (``_36765_ has 2 connected outputs``): its trace through logic read one
  output a cell. The census script was mended (commit ``e90f73b``, no
  design, constraint or layout file changed), the checkout was brought to
  that commit, and ``make census`` ran on the same build and whole runs at
  02:28 and passed.
- The checkout's ``runs/signoff.csv``, which the whole runs' ``--record``
  wrote, was discarded by a checkout command before it was copied; the
  project's copy was written again from the figures that the two runs
  printed, taken at six significant digits from their ``report.json``.

The figures below are the second invocation's. The final DEFs of both
levels are byte-identical to those of run 016's build, so the pictures in
``doc/images`` were drawn from that build.

1 Levels
--------

=========  ===============  ========  ========  ======================  =====  ==========
Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)               DRC    Area (um2)
=========  ===============  ========  ========  ======================  =====  ==========
fec_slice  whole sign-off   +10.2     0         +10.1 (SS), +2.0 (FF)   0      14,977
fec_top    whole sign-off   +13.2     0         +9.0 (FF)               0      5,311
block      flat timing      +5.25     0         +3.49 (FF)              n/a    65,219
=========  ===============  ========  ========  ======================  =====  ==========

Verdicts: ``SIGNOFF PASS fec_slice: 28 passed`` and ``SIGNOFF PASS
fec_top: 29 passed``, ``lock`` passed at both, and ``tb/pending`` is
empty. The slice's static drop is 0.46% on VDD and 0.39% on VSS against its
1% share, the top's 0.86% on both against 2%. The excerpts are in
``runs/excerpts/signoff.rst`` and ``runs/excerpts/timing.rst``.

2 Own checks
------------

====================  ============================================================
Check                 Result
====================  ============================================================
Flat timing           setup +5.25 ps (SS), hold +3.49 ps (FF), both modes
Clock arrival         insertion 598.7 ps (SS), block skew 63.9 ps, slice skew
                      54.2 ps; top registers 5.1 ps ahead of the slices' mean
Cell mix              hold cells 2.55% slice, 3.52% top, 2.63% block; SLVT 10.66%,
                      12.53%, 10.84%
Port budgets          every port group of both levels met
Hand-off timing       every figure equal to sign-off's to 0.001 ps
Census                groups sum to sign-off's power; delay cells agree with the
                      cell mix (after the mend above)
Layout check          pass at both levels
Scan shift            every chain of both levels, with the self-tests caught;
                      chains of 28,777, 7,095 and 471 flops
Four-state            RTL and final netlists
====================  ============================================================

Power by group (mW, sign-off's at TT on the bench's sustained workload):

================================  =======  ======  =======
Group (mW)                        Slice    Top     Block
================================  =======  ======  =======
clock tree buffers and inverters  10.395   3.386   44.966
clock gates                       0.123    0.027   0.521
flop clock pins                   12.225   6.099   55.001
registers                         11.135   0.368   44.909
combinational logic               12.018   3.462   51.533
delay cells for hold              0.735    0.549   3.490
SRAM instances                    25.288   0.437   101.588
macro adder fakeram_256x128       36.000   0.000   144.000
macro adder fakeram7_128x64       0.000    3.000   3.000
total                             107.920  17.329  449.009
================================  =======  ======  =======

Delay cells by the cause of the hold need, at FF on the final parasitics:

=======================  ===========  =========  =========  =======  ===========  =========
Cause                    Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
=======================  ===========  =========  =========  =======  ===========  =========
port budget              1358         122.1      2488       164.9    7920         653.3
clock skew               1371         89.9       17         1.1      5501         360.7
short data path          526          34.8       208        13.4     2312         152.6
met without delay cells  2282         134.3      131        7.6      9259         544.8
unconstrained            7            0.4        0          0.0      28           1.6
share of cell area                    2.55%                 3.52%                 2.63%
=======================  ===========  =========  =========  =======  ===========  =========

Against the first build, the slice's delay cells on clock skew rose from
1,040 to 1,371 with the moved clock buffers, and the top's from 2,354 to
2,844, most of them on port-budget paths and the record SRAMs' inputs,
since the top's registers now lead the slices by 5.1 ps in place of
lagging by 6.2 ps. Block power rose by 0.6 mW, to 16.3% under release 1.0.

3 Against release 1.0 and the first build of release 1.1
--------------------------------------------------------

==================================  ===================  ===================  ===================
Figure                              Release 1.0 (009)    First build (014)    Release 1.1 (017)
==================================  ===================  ===================  ===================
Slice setup / hold at SS / FF       +8.6 / +1.3 / +2.6   +9.4 / +10.1 / +3.1  +10.2 / +10.1 / +2.0
Top setup at SS / hold at FF        +11.1 / +5.7         +6.3 / +7.7          +13.2 / +9.0
Flat setup at SS / hold at FF       +7.4 / +2.6          +11.7 / +3.6         +5.25 / +3.49
Block power                         536.4 mW             448.4 mW             449.0 mW
Delay cells, slice / block          6.91% / 6.62%        2.44% / 2.48%        2.55% / 2.63%
Slice cells routed                  86,888               75,798               76,095
IR drop, slice / top                0.85% / 1.02%        1.04% / 0.86%        0.46% / 0.86%
Insertion, block skew, slice skew   587.6 / 46.9 / 31.2  565.2 / 47.6 / 35.2  598.7 / 63.9 / 54.2
==================================  ===================  ===================  ===================

Every target of release 1.0 is kept, and every level's slack is within
2 ps of release 1.0's or better but flat setup, 2.19 ps under it. Its worst
path is ``rx_out_ready`` into slice 3, whose top repeaters take 10.6 ps
longer than in the first build (run 016). The slice's skew rose by 19 ps
with the clock buffers moved off the rows' unfed ends, inside its limit.
