Run 012: scan chains stitched again on the clock tree
=====================================================

Both levels were rebuilt from synthesis on this machine, against a build of
the same sources without the change (the reference below: release 1.0 with
the SRAM clock gates of run 013 and nothing else). Sign-off figures
come from ``signoff run --only slack,electrical`` at each level, the others
from the flow's own reports.

1 Cause
-------

The delay cells for hold took 5.65% of the slice's cell area in the
reference build and 6.91% at release 1.0. Of the 12,863 delay cells in the
reference slice, 10,336 sat on scan-input paths, ahead of 10,333 of its
28,777 scan inputs. At the top, 1,894 of 2,831 did.

The scan stage stitches each chain in serpentine order over a rough
placement, which is then discarded. Placement keeps the hops short
(52,154 um over 28,777 hops in the slice), but the clock tree is built
later, and a hop can run between leaves of distant branches. Hold at FF
then loses the 5% derate on both branches below their common point, about
19 ps for a full branch of 190 ps, against about 15 ps that a hop under one
leaf has in hand (clock to QN, less the scan-input hold time and the 8 ps
uncertainty). At the clock tree stage, before any repair, 5,216 scan inputs
of the slice missed hold.

2 Change
--------

``flow/restitch.tcl``, sourced by the clock tree stage once the tree, the
ready-register clock buffers and the top branch buffers stand and the
constraints are read again, stitches each chain once more. It keeps each
chain's flops, ports and clock domain, and the gate on the scan output. The
order follows the tree from the clock port down:

* Below each net, the branches (and the net's own flops) are taken by mean
  arrival at FF, latest first. Branches whose arrivals lie within the window
  of the latest left (``scan_restitch_window``, 6 ps) are taken nearest
  first from where the chain stands.
* Inside a leaf, the flops follow a nearest-neighbour walk under the same
  window, shortened by 2-opt where the leaf's flops lie within one window.

Each hop therefore stays under one leaf, or runs to a leaf that is no later
than the window, and leaves of one branch follow each other, so that the
launch and capture paths part as low in the tree as they can. The buffers
and inverters that placement had put on the old hops, and that fed nothing
else, are removed (42 in the slice, 2 at the top). The chain report keeps
its format and lengths.

A global order was also tried on the same placed slice at the clock tree
stage: every leaf sorted by arrival into bins of a few ps, nearest first
inside a bin. Its hops are shorter, but its hops between branches lose the
derate of both, so more scan inputs miss hold before repair.

=================================  =========  ==============  ==================
Order (slice, clock tree stage)    Hops (um)  Under one leaf  Scan inputs < 0 ps
=================================  =========  ==============  ==================
Serpentine of the scan stage       52,154     4,832           5,216
Global bins of 2 ps                113,333    27,303          131
Global bins of 5 ps                110,110    27,303          171
Down the tree, 6 ps window, 2-opt  127,209    27,303          4
=================================  =========  ==============  ==================

The tree order was kept. Flops gated by one clock gate are spread over the
slice by the logic they serve, so a leaf's flops span about 33 um (median
bounding box), and the hops grow by 75 mm in the slice. Global routing grew
from 987,498 to 1,080,313 um (9.4%), with 10 overflowed edges against 3,
and detailed routing ended with no violation. At the top the leaves are
compact and the hops grew from 17,053 to 18,160 um.

3 Results
---------

The results of both levels before and after the change are listed below.

===========================================  ================  ==================
Figure                                       Reference         Chains re-stitched
===========================================  ================  ==================
Slice delay cells after global route         10,488 (4.7%)     5,209 (2.4%)
Slice setup / hold at global route           -17.9 / -0.02 ps  +9.6 / +1.4 ps
Slice delay cells on scan-input paths        10,336            46
Slice setup at SS (sign-off)                 n/a               +12.8 ps
Slice hold at FF / SS (sign-off)             n/a               +3.1 / +8.3 ps
Slice cell area                              15,436.2 um2      14,970.0 um2
Top delay cells after global route           2,824 (3.3%)      1,400 (1.8%)
Top delay cells on scan-input paths          1,894             37
Top setup at SS / hold at FF (final report)  -9.4 / +5.0 ps    +6.7 / +9.4 ps
Top setup at SS / hold at FF (sign-off)      n/a               +7.7 / +9.4 ps
Delay cells, slice (``make cell-mix``)       5.65%             2.43%
Delay cells, top                             3.30%             1.99%
Delay cells, block                           5.46%             2.40%
``make scan-slice``, ``make scan-top``       n/a               pass
===========================================  ================  ==================

Both scan self-tests caught their cut chain. Equivalence with ``scan_en``
held low passed at both levels (``make equiv-slice equiv-top``), and the
electrical checks passed at both (13 of 13).

The slice's worst hold at FF is now a functional path in bank 4
(``b0_operand[4]`` to ``b1_operand[4]``), and its worst setup and its worst
hold at SS are the ``rx_out_ready`` paths into the read pointer, as before.
A first build, with branches walked as groups within 30 ps of their driver
and no 2-opt, gave 5,202 delay cells after global route but left
``core_rst_n`` into ``read_pointer[3]`` at -0.9 ps of hold at FF in
sign-off. The ECO step could not add a cell there for its 7.7 ps of setup.
That register has no room to spare in either build, and the change moves it
only through the placement around it.

4 Not checked
-------------

Power was not measured with the workload's activity in this run, so the
cost of the longer scan hops on the flops' output nets is not known here;
the release run of 1.1 (run 014) measures the whole. Flat timing, clock
arrival, the port budgets and the whole sign-off were not run. The reference
build was not timed by sign-off.
