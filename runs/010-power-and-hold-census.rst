Run 010: power and delay cells by group, release 1.0
====================================================

This run rebuilt no layout. It read the release 1.0 build of commit
``87045a4`` (run 009) and that run's two whole sign-off runs with the new
census (``make census``, ``scripts/power_groups.py``,
``scripts/hold_census.py`` and ``flow/hold_census.tcl``), run as ``make
census CENSUS_BUILD=<release build>``. Every figure of release 1.1's power
and delay-cell work starts from these tables.

1 Method
--------

Power comes from sign-off's per-instance power at its power corner (TT) on
the bench's sustained workload, with sign-off's activity. The clock network
is traced from the clock ports through buffers, inverters and clock gates.
The flop clock-pin share is the clock pin's internal energy in the TT
Liberty, each ``when`` condition weighted by its probability in the sign-off
activity, at a 20 ps clock slew, times the pin's toggle rate. On the eleven
slice flops whose data and output never toggle, that estimate is 99.8% of
their whole internal power. Tree buffers and clock gates add up to
sign-off's ``clock_power_mw``, flop clock pins and registers to its
``sequential_power_mw``, and combinational logic and delay cells to its
``combinational_power_mw``, each to 0.001 mW.

Delay cells are those that ``scripts/cell_mix.py`` counts. Each is traced
forward to the pins it feeds, and its cause is read from the worst FF hold
path through it on the final parasitics, in shift mode for cells that feed
only scan inputs and in functional mode for the rest:

* port budget: the path starts at an input port or ends at an output port;
* met without delay cells: the slack less the delay cells' own delay is
  still zero or more;
* clock skew: the capture clock's arrival less the launch clock's covers the
  rest of the miss;
* short data path: every other cell.

2 Results
---------

Power by group at TT on the bench's sustained workload is listed below. The
top column leaves out the slices, and the block is four slices and the top.

==================

The census reads the release 1.0 build (commit ``87045a4``) and its sign-off
outputs with ``make census CENSUS_BUILD=/var/cache/kongur/release/build``.
Power comes from sign-off's per-instance power at TT on the bench's sustained
workload. The flop clock-pin share is the clock pin's internal energy in the
TT Liberty, weighted by the probability of each ``when`` condition from the
sign-off activity, at a 20 ps clock slew, times the pin's toggle rate. On the
eleven slice flops whose data and output never toggle, that estimate is 99.8%
of their whole internal power. The groups match sign-off's own clock
(tree and gates), sequential and combinational figures to 0.001 mW.

Power by group at the sign-off power corner (TT) on the bench's sustained workload. The top column leaves out the slices, and the block is 4 slices and the top.

================================  =======  ======  =======
Group (mW)                        Slice    Top     Block
================================  =======  ======  =======

The SRAM clock pins take 43.6 mW of the slice's 45.6 mW of SRAM instance
power and 7.3 mW of the top's 7.5 mW, because the SRAM view charges its
energy on every clock edge, whether or not the macro is enabled. The SRAM
enable (``ce_in``) is high 53.5% of the time in the slice (41.3% to 77.8% a
macro) and 2.4% at the top. The fixed 3 mW a 256x128 macro that the
specification's limits add cannot be recovered. The largest slice register
groups are all behind clock gates and clocked at 5% to 29% of the clock
rate. The ten largest top register groups are clocked at the full rate
without a gate, and together take under 3 mW.

Delay cells for hold by the pin that they feed are listed below.

================================  =======  ======  =======

Delay cells for hold by the pin that they feed.

===============================  ===========  =========  =========  =======  ===========  =========
Pin kind                         Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
===============================  ===========  =========  =========  =======  ===========  =========

Delay cells for hold by the cause of the hold need, at FF on the final
parasitics, are listed below.

===============================  ===========  =========  =========  =======  ===========  =========

Delay cells for hold by the cause of the hold need, at FF on the final parasitics.

=======================  ===========  =========  =========  =======  ===========  =========
Cause                    Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
=======================  ===========  =========  =========  =======  ===========  =========

Scan inputs take 73% of the slice's delay-cell area, and 8,929 of the
slice's cells on scan inputs are there for clock skew between the leaves of
a hop. Cells that feed more than one kind of pin (955 in the slice, 9 at the
top) are counted by the pin at which their worst path ends.

3 Decisions
-----------

* Gate the SRAM clocks by their enables: about 20 mW a slice and 7 mW at the
  top at these duties, about 16% of the block (review case R5-1).
* Re-stitch the scan chains down the built clock tree, so that a hop stays
  under one leaf or runs from a later leaf to an earlier one (run 012).

4 Not covered
-------------

Why the repair added the 4,126 slice and 1,118 top cells whose worst path
meets hold without them (another corner, or paths that later steps changed)
was not traced. SS hold was not examined. The census has no self-test
mode; it was seen to fail on a cut ``instances.tsv`` (an unparsed line), on
a missing one, and on a timing session output cut short (no end line).
