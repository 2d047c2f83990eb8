.. ===========================================================================
.. integration.rst : notes for placing and configuring the block
.. ===========================================================================

============================
Kongur-FEC Integration Notes
============================


1 Design
========

Kongur-FEC is delivered as one hard block, ``fec_top``. It holds four hardened
slices in a row, ``u_slice0`` in the west to ``u_slice3`` in the east, with the
top logic and its two record SRAMs in a centre region between slices 1 and 2.
The block abuts the MAC on its north edge and the transport engine on its
south edge, and software configures it over APB. Its ports, registers and
behaviour are given in the Kongur-FEC Interface Specification, and its
internals and budgets in the Kongur-FEC Block Specification. These notes give
what the chip around the block must provide.

Release 1.5 mends one fault of the decoder's claim path (section 11). Only
the top's RTL changed, so the top was laid out again by a new run of the
flow, and the slice is that of release 1.4, whose final DEF the unchanged RTL
rebuilt byte for byte. The outline, the slice positions and the data pins
are those of release 1.1, and every sideband, ready, APB, reset and scan pin
is on the south edge, where the pin placement step has placed the control
pins afresh (section 2.2). The figures below are those of the build of
commit 4b8cd4c (release 1.5, run 023) unless another source is named.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Outline                1,087.344 um by 220.86 um, origin at the south-west
                       corner
Signal pins            4,563 on the north and south edges, on M5 and M7
Supply pins            VDD and VSS, 51 straps each on M9
Routing                M1 to M7 for signals, M8 and M9 for supply, all
                       closed to the chip over the whole outline
Clocks                 ``core_clk`` at 741 ps, ``apb_clk`` at 10 ns,
                       asynchronous to each other
Power                  447.5 mW at the typical corner (section 5.2)
=====================  =====================================================

The regions of the outline are listed below, in um from the west edge. The
slices are 253.584 um wide and stand from y = 20.25 um to 215.46 um, above a
south channel of 20.25 um and below a north band of 5.4 um.

==================  ====================  ===================================
Region              x range (um)          Content
==================  ====================  ===================================
West margin         0 to 6.48             top grid only
Slice 0             6.48 to 260.064       ``u_slice0``
Channel             260.064 to 265.68     routing and supply (5.616 um)
Slice 1             265.68 to 519.264     ``u_slice1``
Centre region       519.264 to 568.08     top logic, the two 128x64 record
                                          SRAMs (48.816 um)
Slice 2             568.08 to 821.664     ``u_slice2``
Channel             821.664 to 827.28     routing and supply (5.616 um)
Slice 3             827.28 to 1080.864    ``u_slice3``
East margin         1080.864 to 1087.344  top grid only
==================  ====================  ===================================

The block must be placed without rotation or mirroring, because either would
reverse the byte-lane order of its pins (section 2.1). No chip signal may
cross the outline on any layer.


2 Pins and abutment
===================

2.1 Data pins
-------------

Each data port has 1024 pins on M5, 0.024 um wide and 0.084 um deep, that
touch the die edge. Quarter i of a port (bits 256i to 256i+255) lies over or
under slice i. Within a quarter the bits rise from west to east at a pitch of
0.432 um, which is the MAC's byte-lane order with the lowest lane to the west.
The receive quarter takes the west half of its slice and the transmit quarter
the east half. ``rx_in_data[n]`` and ``rx_out_data[n]`` have the same x, and so
do ``tx_out_data[n]`` and ``tx_in_data[n]``, so the receive and transmit lanes
run straight through the block.

The x of the lowest and highest bit of every quarter is listed below, in um,
from the DEF of run 023. They are unchanged from release 1.4.

============  =====  ===================  ===================  ===================  ===================
Port          Edge   Quarter 0            Quarter 1            Quarter 2            Quarter 3
============  =====  ===================  ===================  ===================  ===================
rx_in_data    north  8.508 to 118.668     267.708 to 377.868   570.108 to 680.268   829.308 to 939.468
tx_out_data   north  147.324 to 257.484   406.524 to 516.684   708.924 to 819.084   968.124 to 1078.284
rx_out_data   south  8.508 to 118.668     267.708 to 377.868   570.108 to 680.268   829.308 to 939.468
tx_in_data    south  147.324 to 257.484   406.524 to 516.684   708.924 to 819.084   968.124 to 1078.284
============  =====  ===================  ===================  ===================  ===================

The MAC's and the transport engine's pins should face these pins in the same
order and on the same tracks, so that the wires between them run straight on
M5. Every data pin has a buffer inside the block, a third of the way from the
pin to the slice.

2.2 Control pins
----------------

All 466 control pins stand on the south edge, in a span of 140 um centred
on its middle at x = 543.672 um. They are the sideband and ready pins of all
four streams, 206 for the MAC (rx_in and tx_out) and 163 for the transport
engine (tx_in and rx_out), and the 97 APB, scan and reset pins. ``core_clk``
alone is on the north edge, at its middle. Their groups are listed below,
from the DEF of run 023.

=================================  =====  =====  ====================
Group                              Edge   Pins   x range (um)
=================================  =====  =====  ====================
rx_in sideband and rx_in_ready     south  103    521.680 to 550.620
tx_out sideband                    south  102    504.732 to 571.164
tx_out_ready                       south  1      518.352
core_clk                           north  1      543.660
tx_in sideband and tx_in_ready     south  68     519.376 to 544.208
rx_out sideband and rx_out_ready   south  95     516.304 to 560.604
APB, apb_clk and apb_rst_n         south  83     474.012 to 613.596
core_rst_n                         south  1      554.448
scan_en, scan_in, scan_out         south  13     473.808 to 610.524
=================================  =====  =====  ====================

Of the 466 control pins, 263 are on M5 and 203 on M7, and the clock is on
M5. An M5 pin is 0.024 um by 0.084 um and an M7 pin 0.032 um by 0.069 um.

The order of these pins is left to the pin placement step and is not by bit.
The groups also interleave, so the LEF of the block is the only reference
for the position of each pin. The span is wider than the gap between the
data quarters of slices 1 and 2 (x = 516.684 um to 570.108 um), so 131 pins
(70 on M5, 61 on M7) lie beyond that gap, among the ``tx_in_data`` pins of
quarter 1 and the ``rx_out_data`` pins of quarter 2, those on M5 between the
data pins and those on M7 over them. The transport engine's pin plan must
leave room for these pins, and the MAC's sideband and ready wires must reach
the south edge around the block (section 10.1).


3 Clocks, resets and configuration
==================================

3.1 Clock entry
---------------

``core_clk`` enters on M5 at x = 543.660 um in the middle of the north edge.
``apb_clk`` enters on M5 at x = 604.956 um on the south edge. The two clocks
are asynchronous to each other, and every crossing between them is inside the
block.

The top's clock tree runs from the pin down the centre region to the south
channel, and east and west to a clock pin in the middle of each slice's south
edge. Buffers in series at the head of the only branch that reaches no
slice bring the top's own registers near the slices' registers. The clock
tree stage derives their number from the slices' register mean, which each
slice view session measures, and adds a buffer ahead of each slice clock
pin where the top would otherwise lag. In release 1.5 its estimate put the
top's registers 5.5 ps ahead of the slices' mean, inside its window, so it
added neither (run 023).
The block's port budgets count from the mean clock arrival at the block's
registers. The chip's clock tree must therefore reach the MAC's and the
transport engine's interface registers that much later than it reaches the
``core_clk`` pin, at every corner, or the chip must count the difference
against the budgets of section 8. The timing views carry the block's own
latency.

The arrivals and the latency budget are given in section 7. In run 023,
timed flat, the slices' flops are reached 514.1 ps after the pin at SS and
358.1 ps at FF on average, and the top's own registers at 501.1 ps and
341.1 ps.

3.2 Resets
----------

Each domain has one active-low reset, asserted asynchronously and released
through a two-stage synchronizer. Both clocks must run during a reset. The
minimum lengths are listed below.

==========  ===================  ===============================================
Reset       Minimum              Note
==========  ===================  ===============================================
core_rst_n  8 core_clk cycles    the streams stop at once and resume once the
                                 core has taken a configuration with its new
                                 epoch
apb_rst_n   4 apb_clk cycles     APB accesses get wait states until the release
                                 has passed the synchronizer
==========  ===================  ===============================================

Either reset can be applied alone. A core reset alone cuts short any packet
in progress on rx_out and tx_out, so the transport engine and the MAC must
drop a packet that ends without eop. After a core reset ``rx_out_data`` and
``tx_out_data`` can show a stale word until the first beat of their stream,
while its valid is low, as the Kongur-FEC Interface Specification allows.

3.3 Configuration order
-----------------------

The configuration travels from the APB registers to the core in a handshake
loop that runs continuously and takes at most about 86 ns. After a core
reset the streams stay stopped until a loop has brought the core its
configuration and a new epoch, which can take three loops. The recommended
order at power-up is:

1. Start both clocks and assert both resets.
2. Release ``apb_rst_n`` after at least 4 apb_clk cycles.
3. Write ENC_TIMEOUT and DEC_TIMEOUT if the reset values do not suit.
4. Release ``core_rst_n``, which has then been asserted for far more than 8
   core_clk cycles.
5. Wait until STATUS bit 4 (core configured) reads 1. The streams then run.

A timeout written later reaches the core within about 0.2 us. A reset of the
APB domain alone returns both timeouts to their reset values in the core, so
software writes them again after it.

3.4 Counter clear
-----------------

Writing 1 to CTRL bit 2 (CLEAR) zeroes the ten counters in the core without
a reset, so traffic, the decoder's window and the epoch are left alone. The
clear takes effect at the core edge that takes the snapshot carrying it
back, so a read of that snapshot followed by the clear loses no event and
counts none twice. STATUS bit 5 (CLEAR_BUSY) reads 1 from the write until the
counter registers hold that snapshot, about 180 ns at most with the nominal
clocks, and the registers load it once even while FREEZE is 1. Software
reads and clears with the sequence given in the Kongur-FEC Interface
Specification, section 7.3: write CTRL with CLEAR and FREEZE set, wait until
CLEAR_BUSY reads 0, read the ten counters and write FREEZE = 0. CTRL bit 2
always reads 0, so a read-modify-write of CTRL does not clear again. The
bounds of a clear are in section 6.4 of that specification, and the
outcomes where CLEAR meets a reset, FREEZE or FLUSH in sections 7.3 and 8.1.


4 Timeout settings
==================

The encoder closes a group early when ``ENC_TIMEOUT`` core cycles pass after
the sop of its last data packet, and then sends the group's remaining
parities. The decoder abandons an open equation when no packet of its group
has arrived for about ``DEC_TIMEOUT`` cycles. Its timeout runs in ticks of
floor(``DEC_TIMEOUT``/4) cycles and acts after 4 ticks, so it can act as early
as 0.75 ``DEC_TIMEOUT`` cycles after the last arrival. The decoder's timeout
must outlast the longest gap G that can occur between two arrivals of one
group at the receiver:

  G = ``ENC_TIMEOUT`` of the peer encoder + parity readout + largest path skew

The parity readout after an early close is at most 9 parity packets of about
42 cycles each, about 380 cycles at the full tx_out rate, plus any time for
which the peer's MAC holds ``tx_out_ready`` low. The path skew is the largest
difference in latency between the eight fabric paths. The rule is then:

  ``DEC_TIMEOUT`` > 4/3 G + 4

Both counts are in core cycles. The 4 cycles cover the rounding of the tick.
With the reset values (``ENC_TIMEOUT`` = 4,096, ``DEC_TIMEOUT`` = 65,536) the
rule holds for a path skew of up to about 44,600 cycles, or 33 us, when the
MAC does not stall. A peer that sends slowly and also loses several packets in
a row can leave larger gaps, and the equations of such a group may then be
abandoned before their parity arrives. RX_UNRECOVERED counts each of them.

A larger ``DEC_TIMEOUT`` delays the return of abandoned contexts. A DEAD
context becomes free after at most 7/4 ``DEC_TIMEOUT`` cycles. A value of 0
turns the timeout off, and with it the decoder's way of following a peer whose
epoch went back (the Kongur-FEC Interface Specification, section 5).


5 Supply
========

5.1 Supply pins
---------------

The block has one supply pair, VDD and VSS. Its pins are the M9 straps of the
top's grid, 51 for each net, listed below from the DEF of run 023. They are
unchanged from release 1.4.

=====  ===================  ======  =======  ==============================
Net    Westmost strap (um)  Width   Pitch    Length
=====  ===================  ======  =======  ==============================
VDD    x 4.172 to 5.772     1.6 um  21.6 um  y 1.071 to 219.789 um, north
                                             to south
VSS    x 1.572 to 3.172     1.6 um  21.6 um  the same
=====  ===================  ======  =======  ==============================

Each VSS strap lies 2.6 um west of its VDD strap, and the eastmost VDD strap
ends at x = 1,085.772 um. A VSS and a VDD strap straddle the centre line of
every slice, 0.5 um from it on either side. The block's M8 straps and
everything below them are inside its obstruction, so the chip's grid must land
on the M9 straps from above.

Below the pins the top's grid has M8 straps 1.6 um wide at a pitch of 5.4 um,
each over the slices' M6 supply pins of its own net, and M7 straps of
0.544 um at a pitch of 10.8 um with a VDD and VSS pair at each slice's centre
line. A slice's current therefore rises through stacked vias close to the
middle of its M6 pins (the Kongur-FEC Block Specification, section 8.5).

5.2 Power
---------

The power of each level at the typical corner (TT, 0.7 V, 25 C) is listed
below, from the testbench's workload run on the final netlists with their
parasitics, in the two whole sign-off runs of the release run of commit
4b8cd4c (run 023), beside those of release 1.0 (commit 87045a4, run 009),
release 1.1 (commit f932aec, run 019), release 1.3 (commit 13aae4f, run
021) and release 1.4 (commit f5e646d, run 022). The top's run counts each
slice at the slice run's figure, which is that of release 1.4.

=========================  ===========  ===========  ===========  ===========  ===========  ================
Part                       Release 1.0  Release 1.1  Release 1.3  Release 1.4  Release 1.5  Current at 0.7 V
=========================  ===========  ===========  ===========  ===========  ===========  ================
One slice                  127.9 mW     108.1 mW     107.6 mW     107.6 mW     107.6 mW     154 mA
Four slices                511.7 mW     432.2 mW     430.5 mW     430.5 mW     430.5 mW     615 mA
Top logic and records      24.7 mW      17.3 mW      16.9 mW      17.3 mW      17.0 mW      24 mA
Block                      536.4 mW     449.5 mW     447.5 mW     447.8 mW     447.5 mW     639 mA
=========================  ===========  ===========  ===========  ===========  ===========  ================

The macros count 3 mW for each 256x128 and 1.5 mW for each 128x64, which is
147 mW of the total. Release 1.1 stops each SRAM's clock in the cycles in
which it is not enabled, since the macro views charge their clock energy on
every edge; that is most of the difference. The SRAM figures rest on
typical-only views and are estimates. ``make census`` gives the power of
each level by group (build/census/).

5.3 IR drop
-----------

The Kongur-FEC Block Specification, section 8.5, limits the static drop to 3%
per rail and shares it out between the levels, because their drops add: 1%
inside a slice from its M6 pins to any cell, and 2% in the top grid from the
block's M9 pins to the slices' pins. The block's two shares therefore take the
whole 3%, counted from its M9 pins. The drop in the chip's own grid, up to
those pins, is not part of that budget and must be held by the chip's budget
for its supply, on top of the block's 3%. The block's timing views assume the
library supply at each corner (0.63 V at SS) with no allowance for drop.
Sign-off judges the drop at the typical corner as a share of 0.7 V.

The figures are listed below.

=====  ======  ==========================  =========================================
Level  Share   Worst drop                  Source
=====  ======  ==========================  =========================================
Slice  1%      0.41% on VDD, 0.40% on VSS  slice's whole sign-off run, release run
                                           of commit 4b8cd4c (run 023)
Top    2%      0.85% on VDD, 0.86% on VSS  top's whole sign-off run of the same
                                           release run
=====  ======  ==========================  =========================================

Both figures are static drops at the typical corner, from the sign-off
command, which feeds each level over its own supply pins and draws each
slice's current at the middle of its M6 pins in the top's analysis. Every
figure equals that of release 1.4.

Inside the slice, a row that ends at an SRAM's halo takes its rail current
from the first M5 strap that crosses it, which can stand up to 5.2 um inside
the row end, since the strap nearer the SRAM falls between the grid's halo
and the rows' halo. Release 1.1's first build had a large clock buffer on
such an unfed end and read 1.02% and 1.04% (run 014). The clock tree stage
now moves clock buffers off any row end that reaches more than 2.7 um
beyond its first strap (run 016). In run 023 the worst points are clock
buffers (``clkbuf_5_3_0_core_clk`` on VDD, ``clkbuf_6_2__f_core_clk`` on
VSS).


6 Hand-off views
================

6.1 Files
---------

``make handoff`` gathers the views of both levels in ``build/handoff/``, in
one folder for each level. Beside them it writes COMMIT, which holds the
commit that the views were built from and whether its working tree held
changes, and MANIFEST.sha256, the checksum of every other file. The views of
a release come from a clean checkout of the commit that the release names,
so its COMMIT reads ``working tree clean``. The files of each level are listed
below, with LEVEL standing for ``fec_slice`` or ``fec_top``.

=============================  ==========================================  =======================================
File                           Content                                     Made by
=============================  ==========================================  =======================================
LEVEL.gds                      layout of the level with the kit's cells,   the GDS merge of the router's final DEF
                               and at fec_top the four slices. The SRAMs
                               stay empty cells, since the kit has no
                               layout for them.
LEVEL.lef                      abstract with the signal pins, the supply   the layout flow's abstract step
                               pins (VDD and VSS on M6 for the slice, on
                               M9 for the top) and one obstruction over
                               the outline on every layer of the level
                               (M1 to M6 for the slice, M1 to M9 for the
                               top)
LEVEL.v                        routed netlist with the scan chains, the    the router's final stage
                               clock tree and the fill, tap and decap
                               cells
LEVEL_SS.lib, LEVEL_TT.lib,    timing view at each corner, written in a    the layout flow's abstract step
LEVEL_FF.lib                   session with that corner alone and without
                               the input drivers
LEVEL_SS.spef, LEVEL_TT.spef,  parasitics of the final layout, as three    the flow's extraction step (OpenROAD),
LEVEL_FF.spef                  copies of one extraction                    from the router's final DEF
LEVEL_MODE_CORNER.sdc, with    constraints of one mode at one corner as    the hand-off's timing session, one
MODE func or shift and CORNER  committed, with the port budgets resolved   corner a session, on the final
SS, TT or FF                   to numbers against that corner's            netlist and these parasitics
                               reference register. They source nothing.
COMMIT, MANIFEST.sha256        the commit and the checksums, once for      make handoff
                               both levels
=============================  ==========================================  =======================================

The kit has one set of extraction rules, with a single corner model, so the
three parasitics files of a level are the same extraction under the three
corner names. It is made afresh from the final DEF with those rules and the
platform's via resistances, in the same way as sign-off extracts, and equals
the parasitics that sign-off timed. The timing views, the flat timing and
the final reports of the flow read the same file, and the ECO stage reads the
same kind of extraction of the routed DEF. The router's own extraction gives
the vias no resistance and about 8% more capacitance in total (both levels,
build of commit 407e5ff); views written from it read the slice's
``rx_out_ready`` setup about 9.5 ps optimistic, so it is no longer used for
them.

The port budgets count from the mean clock arrival at the registers of the
level. Each constraints file names the register nearest that mean at its
own corner as the reference pin of every port delay. It is resolved in a
session with that corner alone, as sign-off resolves it, and holds the same
constraints as sign-off's session of that mode and corner. The register
differs from corner to corner (at the top's core clock in release 1.1,
``u_decoder.u_tracker.g_entry[22].record_q[27]`` at SS and
``u_decoder.u_tracker.g_entry[27].record_q[8]`` at FF), so a chip
session must read the file of the corner that it times.

The kit's clock gate views (ICG) put a condition on one arc from CLK to
GCLK. With ``scan_en`` held at 1 the timer then passes no rising edge through
a gate, and the registers behind it are not timed in shift mode. The hand-off's
timing sessions read copies of the kit's sequential views without that
condition, and a chip that times the shift mode must do the same.

The kit's SRAM views (fakeram_256x128 in the slice, fakeram7_128x64 in the
top) are typical only, and the constraints give those cells a 10% derate in
place of 5%. The timing views of both levels, the top's through the slice's,
and every slack on a path through an SRAM rest on them and are estimates.

6.2 Stand-alone timing
----------------------

``make handoff-timing`` times each level from its hand-off folder alone, in
one session for each mode at SS and at FF. It reads the netlist, parasitics
and constraints of the level at that corner, the kit's cell and SRAM views,
and for the top the slice's hand-off timing views. The worst setup and hold
slack of every session must lie within 0.5 ps of sign-off's figures for the
same layout, and sign-off's run must have read the files that are built
now. The typical corner is not timed by this check.

The figures are listed below, in ps, from ``make handoff-timing`` in the
release run of commit 4b8cd4c (run 023), compared with that run's two whole
sign-off runs. The slice's figures equal those of release 1.4.

=========  =====  ======  ===============  ===============  ==============  ==============
Level      Mode   Corner  Setup, hand-off  Setup, sign-off  Hold, hand-off  Hold, sign-off
=========  =====  ======  ===============  ===============  ==============  ==============
fec_slice  func   SS      9.539            9.539            9.495           9.495
fec_slice  func   FF      53.976           53.976           3.035           3.035
fec_slice  shift  SS      4584.225         4584.225         9.495           9.495
fec_slice  shift  FF      4744.733         4744.733         4.174           4.174
fec_top    func   SS      20.843           20.843           22.084          22.084
fec_top    func   FF      159.488          159.488          8.675           8.675
fec_top    shift  SS      4205.477         4205.477         22.084          22.084
fec_top    shift  FF      4516.420         4516.420         8.675           8.675
=========  =====  ======  ===============  ===============  ==============  ==============

Every figure equals sign-off's to 0.001 ps. On release 1.0's files
the same sessions at TT also gave sign-off's figures to within 0.001 ps
(run 011); TT is not timed by the check.

The hand-off of release 1.0 carried one constraints file a mode, resolved
with all three corners loaded, whose reference register was the one nearest
the mean at every corner together. At SS that register was reached earlier
than sign-off's, so every input delay started earlier. The worst paths of
the two figures that moved most are listed below, in ps, with each
reference register's late clock arrival at SS.

=========  =====  ===========  ===============================  ========  ========  ========  ======
Level      Check  Constraints  Reference register               Clock     Data      Required  Slack
                                                                arrival   arrival
=========  =====  ===========  ===============================  ========  ========  ========  ======
fec_top    setup  release 1.0  ``g_entry[17].tag_q[8]``         553.05    1100.61   1113.57   12.96
fec_top    setup  per corner   ``g_entry[6].record_q[18]``      554.95    1102.51   1113.57   11.06
fec_slice  hold   release 1.0  ``gen_entry[6].word[230]``       271.96    341.21    340.74    0.47
fec_slice  hold   per corner   ``gen_entry[1].word[87]``        272.76    342.01    340.74    1.27
=========  =====  ===========  ===============================  ========  ========  ========  ======

The top's path runs from ``rx_out_ready`` into ``u_slice3`` and the slice's
from ``rx_out_ready`` into ``u_rx_out_stage.u_read_pointer.read_pointer[2]``.
The top's registers lie under ``u_decoder.u_tracker`` and the slice's under
``u_rx_fifo.u_store`` and ``u_recovered_fifo.u_store``. Every cell, net and
capture clock time on these paths was the same in both sessions, so the
release figures differed from sign-off's by exactly the reference register's
arrival (1.9 ps and 0.8 ps). The top's setup read better than sign-off's,
inside the 2 ps tolerance that the check then had.

On the build of commit 4c39450 the same check had failed while the hand-off
carried the router's own parasitics and the sessions read the kit's clock
gate views as they are. The top's setup at SS lay 9.6 ps from sign-off's,
and the slice's setup in shift mode 11.7 ps.

7 Clock latency budget
======================

The latency budget of the Kongur-FEC Block Specification, section 6.2, is
listed below beside the arrivals that ``make clock-arrival`` measured in run
023, with both levels timed flat on their extracted parasitics. All figures
are in ps and count from the block's ``core_clk`` pin, except the slice
segments, which count from the slice clock pin. The target and its window
hold at SS. Each measured figure is a range of arrivals midway between early
and late, with the mean in parentheses; the slice clock pins are given by
the range of their four means.

==============================  ==========  ==================  ===================  ===================  ===================
Segment                         Target      Window or limit     SS                   TT                   FF
==============================  ==========  ==================  ===================  ===================  ===================
Block pin to slice clock pin    280         272.5 to 287.5,     227.2 to 240.2       185.1 to 198.0       163.1 to 175.9
                                            all four within 15
Slice pin to slice flops        260         230 to 290          (278.6 in slice 0)   (219.1 in slice 0)   (187.6 in slice 0)
Slice pin to SRAM clock pins    230 to 260  up to 30 ahead of   (283.1 in slice 0)   (219.1 in slice 0)   (184.6 in slice 0)
                                            nearby flops
Block pin to any slice sink     540         502.5 to 577.5      491.9 to 550.7       389.9 to 439.3       335.5 to 384.6
                                                                (514.1)              (411.9)              (358.1)
Block pin to top registers      540         within 22.5 of the  488.4 to 518.4       385.0 to 409.4       329.5 to 353.6
                                            slices' mean        (501.1)              (396.5)              (341.1)
Latest late arrival, any sink               650                 589.2                469.2                410.4
Skew across the block                       120                 62.3                 54.3                 55.1
Skew within each slice                      60                  46.3                 36.8                 36.6
==============================  ==========  ==================  ===================  ===================  ===================

The limits of the requirements are met at every corner. The top's registers
lie 13.0 ps ahead of the slices' mean at SS and 17.0 ps ahead at FF, inside
the 22.5 ps of the plan, and the top's earliest register is the earliest
sink of the block, so the skew across the block runs from it to the latest
flop of slice 0. The clock tree stage sets the number of buffers at the
head of the only branch that reaches no slice, and ahead of each slice clock
pin, from the slices' register mean and its own estimate after the tree,
one buffer at a time on the side that brings the top towards a window of
-4 to +6 ps; a buffer on each side together moves it about 2 ps. Its
estimate put the top 5.5 ps ahead, so it added no buffer, and flat timing of
the routed levels puts it 13.0 ps ahead. The ECO stage of the top's flow
gives pins fed from a port the top's lag at FF as extra hold target, since
flat timing counts the port budgets from the slices' mean. In this release
the top does not lag at FF, so those pins keep the 3 ps target.

Flat timing also holds the top's outputs against a register at the block's
mean inside a slice, which stands later at FF than the register that the
top's own stages take. Since release 1.5 the ECO stage therefore gives every
output of ``core_clk`` the 3 ps target plus an allowance of 28 ps, and puts
a delay cell ahead of each output that it reads under 31 ps, where the
output's setup can spare it. The allowance was measured on one build of the
top and is not derived. In run 023, 18 sideband outputs of rx_out and tx_out
took a cell, and without them flat hold at FF had missed by up to 4.1 ps.

Some windows of the plan are not met, and none of them breaks a limit. The
top tree reaches the slice clock pins 32 to 45 ps earlier than its window at
SS, and the earliest slice flops arrive 10.6 ps before the window for any
slice sink, while the latest stays 60.8 ps under the limit. The four slice
pins' means spread over 13.0 ps, inside 15 ps. The SRAM clock pins of a
slice, behind their clock gates, trail the slice's flops by about 4.5 ps on
average at SS, where the plan lets them lead by up to 30 ps, so they stand
283.1 ps after the slice pin, later than their target of 230 to 260 ps. The
skew within a slice is 46.3 ps at SS against 60 ps. It was 35.2 ps in
release 1.1's first build (run 014), before the clock tree stage began to
move clock buffers off the rows' unfed ends (section 5.3), since the moved
buffers stand up to 5 um from where the tree placed them. The clock slew
limit of 60 ps at the typical corner is judged by each level's sign-off
run.


8 Port budgets
==============

The port budgets of the block, section 1.1 of the Kongur-FEC Block
Specification, are listed below beside the worst slack of each port group.
The block's ports are timed on the flat block, both levels routed with their
parasitics. Setup is timed at SS and hold at FF, both with 5% OCV and the
uncertainties of the requirements. Each budget is read from the external delay
of the worst path of its group, so it shows the constraint that was applied.
All figures are in ps, from ``make budgets`` in run 023.

========================  ===  ==============  ==========  =========
Ports                     Dir  Budget min,     Setup at    Hold at
                               max             SS          FF
========================  ===  ==============  ==========  =========
rx_in_data                in   0, 260          97.8        29.6
rx_in sideband            in   0, 260          132.5       40.4
rx_in_ready               out  0, 260          223.0       9.5
tx_out_data               out  0, 260          29.6        19.1
tx_out sideband           out  0, 260          175.2       8.5
tx_out_ready              in   0, 260          8.8         45.2
tx_in_data                in   0, 330          9.3         30.0
tx_in sideband            in   0, 330          32.6        24.2
tx_in_ready               out  0, 330          178.0       12.7
rx_out_data               out  0, 330          33.3        28.9
rx_out sideband           out  0, 330          114.7       4.5
rx_out_ready              in   0, 330          8.1         36.0
APB inputs                in   0, 5000         4205.2      10.9
APB outputs               out  0, 5000         4711.8      43.2
========================  ===  ==============  ==========  =========

Every group of the block meets its budget. The chip may therefore use the
whole 260 ps towards the MAC and 330 ps towards the transport engine, counted
from the mean clock arrival at the block's registers (section 3.1).

The slice's own budgets (the Kongur-FEC Block Specification, section 9.2) are
listed below in the same way, from the slice timed alone on its parasitics.
The slice is unchanged, and every figure equals that of runs 021 and 022.

========================  ===  ==============  ==========  =========
Ports                     Dir  Budget min,     Setup at    Hold at
                               max             SS          FF
========================  ===  ==============  ==========  =========
cmd_*, core_rst_n         in   -15, 450        19.7        2.4
rx_in_data                in   -15, 300        168.7       9.9
tx_out_data               out  -15, 300        41.4        15.1
tx_in_data                in   -15, 375        68.8        12.9
rx_out_data               out  -15, 375        55.1        20.5
rx_out_ready              in   30, 585         8.7         14.5
tx_out_ready              in   30, 515         47.5        15.5
========================  ===  ==============  ==========  =========

The scan ports are not in the table, because ``scan_en`` holds them constant
in functional mode. Their budget is half of the period in either mode, and
the shift mode was not timed by this target. Hold at SS is not in the table.


9 Scan chains
=============

The block has six scan chains of muxed scan flops. Each chain stays inside one
level and one clock domain and has its own bit of ``scan_in`` and
``scan_out``. The chains are listed below, with the lengths that the clock
tree stage of each level reported in run 023.

=====  ==============  ========  ================
Bit    Chain           Clock     Flops
=====  ==============  ========  ================
0      slice 0         core_clk  28,777
1      slice 1         core_clk  28,777
2      slice 2         core_clk  28,777
3      slice 3         core_clk  28,777
4      top core        core_clk  7,180
5      top APB         apb_clk   476
=====  ==============  ========  ================

Shift runs at 10 ns (100 MHz) on both clocks. The slice chains are the
longest, so one load of every chain takes 28,777 shift cycles, 287.77 us, and
unloading the previous pattern overlaps the next load. The shift constraints
give every input, ``scan_in`` among them, and every output half of the
period outside the block, counted from the mean clock arrival. The scan shift
simulation through every chain passed on the netlists of run 023.

The scan stage stitches each chain over a rough placement, and the clock
tree stage stitches it again down the built tree, so that each hop stays
under one leaf of the tree or runs from a later leaf to an earlier one. The
chain order therefore follows the tree and not the floorplan, and a test
program must take it from the netlist (run 012).

There is no separate test-mode pin. ``scan_en`` = 1 shifts the chains and is
also the test enable of every clock gate, so every gated clock runs during
shift. ``scan_en`` = 0 captures with the functional clocks, and holds every
``scan_out`` bit at 0. The reset synchronizers and the first stage of every
synchronizer are not on a chain, so both reset pins must be held high during
shift and capture. The kit's scan flop has an inverting output, so the data in
a chain inverts from one flop to the next, and patterns must account for that.


10 Known weaknesses and open items
==================================

10.1 Open items
---------------

The release run of commit 4b8cd4c (run 023) signed off release 1.5: SIGNOFF
PASS at both levels (28 and 29 checks), every project check passed, both
levels route without a router marker, flat timing closes with +8.10 ps of
setup at SS and +4.14 ps of hold at FF, and the clock targets are met at SS,
TT and FF. The release runs of release 1.0 (commit 87045a4), release 1.1
(commit f932aec, run 019), release 1.3 (commit 13aae4f, run 021) and
release 1.4 (commit f5e646d, run 022) signed off both levels; release 1.2
(the counter clear ECO, run 020) passed its whole sign-off runs but had no
release run.
Release 1.1's first release run (commit 2d6cb9d, run 017) signed off too and
left flat setup
2.19 ps under release 1.0's until run 018 mended it. The first build of
release 1.1 (commit e4fcffe, run 014) had failed the slice's ``ir`` check
(1.02% on VDD and 1.04% on VSS against its 1% share); the clock tree stage
now keeps clock buffers off the rows' unfed ends (section 5.3). The items
below concern the chip around the block, each with its figure and what the
chip must allow for.

==========================  ========================================  ==========================================
Item                        Figure and run                            Effect on the chip
==========================  ========================================  ==========================================
MAC registers               the MAC's 206 sideband and ready pins     no chip signal may cross the outline, so
                            lie in the middle of the south edge       these wires run round an end of the block,
                            (section 2.2), at least 504.7 um from     at least about 726 um from the pin to the
                            either end of the 220.9 um high block     north edge. Each 100 um of repeated wire
                                                                      costs about 45 ps, so that length alone
                                                                      takes about 327 ps, more than the 260 ps
                                                                      budget, and the chip needs a register
                                                                      stage on the way or a longer budget agreed
                                                                      with the MAC
Control pin order           466 pins not in bit order, with the       the neighbours' pin plans follow the LEF,
                            groups interleaved, those beyond the      and their wires cross outside the block
                            gap between the data quarters of
                            slices 1 and 2 among their data pins
SRAM timing and power       typical-only views with a 10% derate,     every figure that rests on them is an
                            since the kit's SRAM models have one      estimate
                            corner
DRC and LVS                 DRC on drawn windows of the GDS, LVS by   the chip's own checks of the merged GDS
                            tracing metal to the pins, since the      stand without a full check of the block
                            kit has no LVS deck
==========================  ========================================  ==========================================

10.2 Known weaknesses
---------------------

The weaknesses below are known and kept, each with its reason.

===================================  ==========================================================
Weakness                             Reason
===================================  ==========================================================
Stale word on the data ports after   the output stages' data registers have no reset, so from
a core reset                         a core reset until the first beat of the stream the data
                                     ports show a word without meaning, while valid is low, as
                                     the interface allows
Output stage select reset unseen     a push into an empty stage loads whichever head register
                                     is shown, so the select's reset value never reaches the
                                     ports
``a_no_overflow`` also flags a push  the assertion compares pointers before the pop, and the
into a full stage with a pop in the  top's credit count never issues such a push
same cycle
Bypass entries 2 to 5 unreachable    with the three-cycle loop only entries 0 and 1 can
                                     supply a word, and the Kongur-FEC Block Specification
                                     fixes six entries as margin for a loop of up to six
                                     cycles, so the mutants that survive there stay listed
Seven unread beat_bad flags in       every packet has 32 beats, so its last beat always takes
``fec_rx_header``                    entry 7 of the eight and only that flag is read
Narrow window on the slice's         the ready budgets (Kongur-FEC Block Specification, section
``rx_out_ready``                     9.1) leave the read pointer a window of about 23 ps: +8.7 ps
                                     of setup at SS and +14.5 ps of hold at FF in runs 021 to
                                     023, and a shorter slice tree moves it
Port paths between the levels        each level alone reads its ports otherwise than flat
                                     timing: the top counts the budgets from its own registers'
                                     mean, and a slice leaves out the top's clock tree and its
                                     derates. The route stages take the top's input budgets
                                     8 ps and the slices' output budgets 35 ps longer for setup
                                     repair, so that both readings are met (run 018), and the
                                     ECO stage gives the top's outputs 28 ps more hold target
                                     (run 023, section 7). The allowances are settings, measured
                                     on one build, not derived
Route-stage parasitics               the router's own extraction gives the vias no resistance,
                                     and setting the cut layers' resistance does not change it:
                                     the top's route stage read the ready path into slice 3
                                     6.7 ps better than the sign-off kind of parasitics. The
                                     ECO stage and every report read the sign-off kind. The
                                     slice's route stages also count their port budgets from a
                                     register chosen before there were wires, since counting
                                     again changed the slice's repairs for the worse (run 018)
Top clock offset estimate            the clock tree stage's estimate of the top's offset against
                                     the slices differed from flat timing of the routed levels
                                     by -5 to +7.5 ps over five builds up to release 1.1's first
                                     release run, by 7.3 ps in run 021 (+2.0 ps estimated,
                                     +9.3 ps in flat timing), by 8.2 ps in run 022 (-2.7 ps
                                     estimated, +5.5 ps) and by 7.5 ps in run 023 (+5.5 ps
                                     estimated, +13.0 ps), so the top lands where flat clock
                                     arrival shows and not where the stage aimed. The top's own
                                     setup and flat setup trade against it: with the flow's
                                     final reading of the top 4.6 ps behind they were +8.9 and
                                     +10.8 ps, 1.6 ps behind +21.8 and +15.2 ps (run 018)
Skew within a slice                  46.3 ps at SS against 60 ps, since moving clock buffers off
                                     the rows' unfed ends lengthens some leaf wires (section 7)
===================================  ==========================================================

11 Release history
==================

Release 1.5 mends one fault of release 1.4 in the top's claim path (run
023). An entry can wait on a wait cycle through a chain without lying on it.
Release 1.4 marked every entry passed over in the round that closed, so the
claim in mode NONE that ends the cycle could go to such an entry. Its packet
then left rx_out ahead of the packet whose claim its equation waits on and
did not join its other equation, although no packet was lost. The claim
path now walks along the other contexts from the lowest entry passed over,
for more steps than any chain into a cycle can have, and marks only the
entry where the walk ends and that entry's other context. Both lie on the
cycle, so the claim that ends it does too (the Kongur-FEC Block
Specification, section 4.7, and the Kongur-FEC Interface Specification,
section 7.1). The slice's RTL is unchanged and its final DEF was rebuilt
byte for byte, so only the top was laid out again, by a new run of the same
flow. Its ECO stage now also puts a delay cell ahead of each output of
``core_clk`` whose hold it reads under the target plus 28 ps, which placed
18 cells on sideband outputs (section 7). The top's hold cells rose from
2.91% to 4.96% of its cell area (4,244 cells), because the clock tree stage
left the top's registers 5.5 ps ahead of the slices' mean by its estimate,
where release 1.4 had them 2.7 ps behind, and hold repair then delayed the
inputs that run from the ports into the slices and SRAMs. Flat timing
closes with +8.10 ps of setup at SS, where release 1.4 had +24.92 ps, and
+4.14 ps of hold at FF, as before. The outline, the slice positions and the
data and supply pins are those of release 1.4, and the pin placement step
has placed the control pins afresh within the same span (section 2.2).

Release 1.4 mends one fault of release 1.3 in the top's claim path (run
022). Groups 32,768 apart each count as older than the other, so two
equations of such groups, each with its parity and one missing member and
each in the other context of the other's missing packet, waited for each
other's claim. Neither lost packet was rebuilt, and with ``DEC_TIMEOUT`` = 0
the receive stream stopped. A round of the claim path that ends on such a
cycle, which four groups 16,384 apart can also close, now claims one of its
entries without updating its other equation (mode NONE), and a peel in mode
NONE no longer writes a record, so every packet of the cycle is recovered
with any ``DEC_TIMEOUT`` (the Kongur-FEC Block Specification, sections 2.4,
4.7 and 4.8, and the Kongur-FEC Interface Specification, section 7.1). The
slice's RTL is unchanged and its final DEF was rebuilt byte for byte, so
only the top was laid out again, by a new run of the same flow. The outline,
the slice positions and the data and supply pins are those of release 1.3,
and the pin placement step has placed the control pins afresh within the
same span (section 2.2).

Release 1.3 is a new layout of both levels from the RTL. The RTL takes the
counter clear of release 1.2 as it was signed off, so the top is no longer
built by an ECO on release 1.1's routed database, and it mends four faults
of release 1.2 (run 021):

* A lost packet whose equation holds its parity and one missing member is
  now rebuilt when the next group's first packet, a newer epoch or a newer
  group's claim follows at once, because such an entry holds them off until
  its own claim (the Kongur-FEC Interface Specification, sections 5 and 7.1).
* The output stages keep the last word taken on ``rx_out_data`` and
  ``tx_out_data`` while valid is low, where release 1.2 could show an old
  entry of the stage.
* ``snap_hold_valid`` reaches the APB side through a two-stage synchronizer,
  so a core reset can no longer leave a counter register holding bits of two
  snapshots.
* The MAC's 206 sideband and ready pins have moved from the middle of the
  north edge to the middle of the south edge, where the requirements place
  them, among the transport engine's, APB, reset and scan pins (section
  2.2).

The outline, the slice positions and the data pins are those of release 1.1.
Release 1.2's ECO stage, with its RTL patch, layout stage and checks,
stays in ``eco/counter_clear/`` outside the build and runs at commit
0e59c8c.

Release 1.2 differs from release 1.1 only in the top's counter clear. The
change was made on the routed database of release 1.1's top by one scripted
ECO stage, so that the rest of the top keeps its placement, its clock tree
and its wires. The slices are release 1.1's.

The ECO added and removed the cells below. Fill cells are not counted.

===========================================  =====  ======================================
Cells                                        Count  Purpose
===========================================  =====  ======================================
Scan flops                                   7      CLEAR request, pending and wait flags,
                                                    the clear number and the core's record
                                                    of it, each on its twin's clock leaf
Gates of the loop and the STATUS read        about  configuration loop, CLEAR_BUSY, copy
                                             40     enable
Twin reset buffers                           22     the counters' reset nets that give
                                                    pins up to the clear
Gates and group buffers ahead of counter     220    clear of the counter registers whose
registers                                           last gate does not take the reset
Removed                                      2      the inverter of the old copy enable and
                                                    a reset buffer left without a load
===========================================  =====  ======================================

Sign-off's frozen check of the ECO against release 1.1's routed top read
301 cells added, 2 removed, none resized or moved, and 590 nets rerouted: the
588 nets whose pins changed and the two nets of the removed cells. Ports, pins, pin order, outline, the placement of
every other cell and the clock tree are as in release 1.1, apart from the
seven new sinks. The ECO's whole sign-off run passed, and read setup
+23.1 ps at SS and hold +30.5 ps at SS and +9.5 ps at FF, against +21.8,
+30.6 and +9.5 ps in release 1.1, and block power 449.53 mW against
449.5 mW (run 020). The top's chains grew to 7,098 and 475 flops.
