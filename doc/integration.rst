.. ===========================================================================
.. integration.rst : notes for placing and configuring the block
.. ===========================================================================

============================
Kongur-FEC Integration Notes
============================


1 Design
========

Kongur-FEC is delivered as one hard block, ``fec_top``, that contains four
hardened slices and the top logic. It abuts the MAC on its north edge and the
transport engine on its south edge, and it is configured over APB. Its ports,
registers and behaviour are given in the Kongur-FEC Interface Specification,
and its internals and budgets in the Kongur-FEC Block Specification. These
notes cover what the chip around it must provide.


2 Clocks and resets
===================

``core_clk`` enters at the middle of the north edge and ``apb_clk`` on the
south edge. The two clocks are asynchronous to each other, and every crossing
between them is inside the block. Scan shift runs both at 10 ns.

Inside the block the clock reaches every flop and SRAM clock pin between 502.5
and 577.5 ps after the block's clock pin at SS (the Kongur-FEC Block
Specification, section 6.2). The port budgets of 260 ps towards the MAC and
330 ps towards the transport engine count from the mean arrival at the
block's registers, about 540 ps after the pin. The chip's clock tree must
therefore deliver the MAC's and the transport engine's registers about 540 ps
later than ``core_clk`` reaches the block pin, or the chip must account for the
difference in those budgets. The timing views carry the block's own latency.

Each domain has one active-low reset, asserted asynchronously and released
through a synchronizer. The resets must meet the minimum lengths below, with
both clocks running.

==========  ===================  ===============================================
Reset       Minimum              Note
==========  ===================  ===============================================
core_rst_n  8 core_clk cycles    the streams stop at once and resume once the
                                 core has taken a configuration with its new
                                 epoch
apb_rst_n   4 apb_clk cycles     APB accesses get wait states until the release
                                 has passed the synchronizer
==========  ===================  ===============================================

Either reset can be applied alone. A core reset alone truncates any packet in
progress on rx_out and tx_out, so the MAC and the transport engine must drop a
packet that ends without eop.


3 Configuration order
=====================

The configuration travels from the APB registers to the core in a handshake
loop that runs continuously and takes at most about 86 ns. After a core
reset the streams stay stopped until a loop has brought the core its
configuration and a new epoch, which can take two loops. The recommended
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
epoch went back (section 5).


5 Epochs
========

Every packet carries the 4-bit epoch of its sender. The encoder advances its
epoch by one at every core reset of the block, and its group numbers restart
at 0. When both domains of the block are reset, its epoch starts again at 1.

The decoder adopts the epoch of the first packet after its own core reset. A
packet of a newer epoch (1 to 7 ahead) empties the decoder's window, after
any running peel has ended, and is then decided normally. A packet of an older
epoch is forwarded without protection, and a parity packet of an older epoch
is dropped. When no packet of the decoder's epoch has arrived for 4 timeout
ticks, a packet of any other epoch counts as newer. A peer whose epoch went
back, for example after a reset of both its domains, is therefore followed
again about one ``DEC_TIMEOUT`` after its old stream stopped. Until then its
packets pass unprotected and RX_STALE counts them.

A peer reset more than 7 times while its stream cannot reach the decoder looks
older in the same way and is followed by the same rule.


6 Hand-off views
================

The Makefile builds every view from a clean checkout of the repository
(``make handoff``), and gathers them in ``build/handoff/`` with a checksum
list. The views are listed below.

=============  ===============================================================
View           Content
=============  ===============================================================
GDS            fec_top with the four slices and all macros merged, and
               fec_slice on its own
LEF            abstracts of fec_top and fec_slice, with pins, obstructions on
               M1 to M7 and the supply straps
Liberty        timing views of fec_top and fec_slice at SS, TT and FF, each
               written in a session with its corner alone
Netlist        routed Verilog of each level, with scan chains and clock tree
SPEF           parasitics of each level; the kit has one set of extraction
               rules, so one file serves every corner
SDC            constraints of each level in the modes func and shift, as
               committed; they source the sign-off command's helper for the
               port budgets against the mean clock arrival
=============  ===============================================================

The SRAM views are typical only and carry a 10% derate. Every figure that rests
on them, the timing views among them, is an estimate. The clock arrival report
by sink class (``make clock-arrival``) and the flat timing of both levels at
both corners (``make flat-timing``) are summarized in runs/ beside the other
run records.


7 Floorplan abutment
====================

The block is a rectangle of about 5:1, 1,086.048 um by 220.86 um as built. The pins are
placed as listed below.

=========================  ===================================================
Pins                       Position
=========================  ===================================================
rx_in_data, tx_out_data    north edge, quarter i over slice i, the receive
                           quarter in the west half of the slice and the
                           transmit quarter in the east half, each in the
                           MAC's byte-lane order with the lowest lane west
rx_out_data, tx_in_data    south edge, in the same order under each slice
core_clk                   middle of the north edge
sideband, APB, scan,       south edge under the 42 um centre region
core_rst_n, apb_clk,
apb_rst_n
=========================  ===================================================

Data pins lie on M5, one every 0.49 um or so. The pins under the centre region
lie on M5 and M7. The MAC's and the transport engine's pins should face the
block's pins in the same order, so that the wires between them run straight.
The block routes signals on M1 to M7 and uses M8 and M9 for its supply. The
chip must route no signal over the block.


8 Power
=======

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its
pins are the supply straps of its M8 and M9 grid, which the chip's supply
reaches from above or at the block's edges. The block's static IR-drop budget
of 3% (18.9 mV) counts from these pins to any cell, 2% in the top grid and 1%
in the slices, so the chip's own drop up to the pins comes on top of it. The
macros draw 147 mW in all (48 macros of 3 mW and 2 of 1.5 mW). The logic's
power is estimated from the activity of the testbench's workload run.


9 Scan and test mode
====================

The block has six scan chains of muxed scan flops, one in each slice, one on
the top's core_clk flops and one on its apb_clk flops. Each chain has its own
bit of ``scan_in`` and ``scan_out`` (bits 0 to 3 for slices 0 to 3, bit 4 for
the top's core chain, bit 5 for its APB chain). The scan stage of the flow
reports the length of every chain.

There is no separate test-mode pin. ``scan_en`` = 1 shifts the chains and is
also the test enable of every clock gate, so every gated clock runs during
shift. ``scan_en`` = 0 captures with the functional clocks. Shift runs at
10 ns on both clocks, with ``scan_in`` sampled and ``scan_out`` driven within
half of that period. The reset synchronizers are not on any chain, so both
reset pins must be held high during shift and capture. The kit's scan flop
has an inverting output, so the data in a chain inverts from one flop to the
next, and patterns must account for that.
