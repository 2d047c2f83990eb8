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

================================  =======  ======  =======
Group (mW)                        Slice    Top     Block
================================  =======  ======  =======
clock tree buffers and inverters  10.581   3.541   45.866
clock gates                       0.112    0.026   0.473
flop clock pins                   12.225   6.099   55.001
registers                         10.561   0.335   42.578
combinational logic               11.616   4.002   50.466
delay cells for hold              1.283    0.158   5.290
SRAM instances                    45.553   7.521   189.732
macro adder fakeram_256x128       36.000   0.000   144.000
fill, decap and tap cells         0.000    0.000   0.000
macro adder fakeram7_128x64       0.000    3.000   3.000
total                             127.931  24.681  536.406
sign-off power_mw                 127.931  24.681  536.406
================================  =======  ======  =======

The SRAM clock pins take 43.6 mW of the slice's 45.6 mW of SRAM instance
power and 7.3 mW of the top's 7.5 mW, because the SRAM view charges its
energy on every clock edge, whether or not the macro is enabled. The SRAM
enable (``ce_in``) is high 53.5% of the time in the slice (41.3% to 77.8% a
macro) and 2.4% at the top. The fixed 3 mW a 256x128 macro that the
specification's limits add cannot be recovered. The largest slice register
groups are all behind clock gates and clocked at 5% to 29% of the clock
rate. The ten largest top register groups (the tracker's tags, members and
lengths lead) are clocked at the full rate without a gate, and together take
3.2 mW, almost all of it at their clock pins.

Delay cells for hold by the pin that they feed are listed below.

===============================  ===========  =========  =========  =======  ===========  =========
Pin kind                         Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
===============================  ===========  =========  =========  =======  ===========  =========
scan input                       12401        795.9      1536       90.5     51140        3274.1
data input                       2322         185.1      482        34.2     9770         774.6
macro input                      1407         103.3      686        45.7     6314         458.9
output port                      0            0.0        4          0.3      4            0.3
mixed: data input + output port  0            0.0        2          0.1      2            0.1
===============================  ===========  =========  =========  =======  ===========  =========

Delay cells for hold by the cause of the hold need, at FF on the final
parasitics, are listed below.

=======================  ===========  =========  =========  =======  ===========  =========
Cause                    Slice cells  Slice um2  Top cells  Top um2  Block cells  Block um2
=======================  ===========  =========  =========  =======  ===========  =========
port budget              1311         124.2      885        61.4     6129         558.2
clock skew               10137        674.9      482        28.9     41030        2728.5
short data path          549          42.0       222        15.1     2418         183.1
met without delay cells  4126         242.4      1118       65.2     17622        1034.8
unconstrained            7            0.6        3          0.2      31           2.6
share of cell area                    6.91%                 3.17%                 6.62%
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
