.. ===========================================================================
.. interface.rst : ports, packets, registers and ordering rules
.. ===========================================================================

==================================
Kongur-FEC Interface Specification
==================================


1 Design
========

``fec_top`` sits between the MAC to the north and the transport engine to the
south. The receive stream comes in from the MAC on rx_in and leaves for the
transport engine on rx_out, with lost packets rebuilt and parity packets
removed. The transmit stream comes in from the transport engine on tx_in and
leaves for the MAC on tx_out, with parity packets added. Each stream is a
1024-bit valid/ready interface with sideband, timed to ``core_clk``. The
registers are reached over APB on ``apb_clk``, which is asynchronous to
``core_clk``. The code, the decoder's decisions and the encoder's order are
defined in the Kongur-FEC Block Specification, sections 2 and 4. This
document gives what is seen at the ports.


2 Ports
=======

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

============  ===  ====  ====================================================
Port          Dir  Bits  Description
============  ===  ====  ====================================================
core_clk      in   1     core clock, 741 ps
core_rst_n    in   1     core reset, active low, asserted asynchronously and
                         released through a synchronizer
apb_clk       in   1     APB clock, 10 ns, asynchronous to core_clk
apb_rst_n     in   1     APB reset, active low, handled like core_rst_n
============  ===  ====  ====================================================

2.2 Receive input
-----------------

The receive input comes from the MAC. Its ports are timed to ``core_clk`` with
an external delay of 260 ps.

=============  ===  ====  ===================================================
Port           Dir  Bits  Description
=============  ===  ====  ===================================================
rx_in_valid    in   1     beat valid
rx_in_ready    out  1     beat accepted when high, registered
rx_in_sop      in   1     first beat of a packet
rx_in_eop      in   1     last beat of a packet
rx_in_kind     in   2     0 data, 1 row parity, 2 diagonal parity, 3 reserved
rx_in_group    in   16    group g
rx_in_slot     in   3     slot s of a data packet, row index s or diagonal
                          index d of a parity packet
rx_in_path     in   3     path p of a data packet
rx_in_length   in   7     group length L of a parity packet, 1 to 64
rx_in_epoch    in   4     epoch of the sender
rx_in_record   in   64    record of the packet
rx_in_data     in   1024  payload beat
=============  ===  ====  ===================================================

2.3 Receive output
------------------

The receive output goes to the transport engine. Its ports are timed to
``core_clk`` with an external delay of 330 ps.

================  ===  ====  ================================================
Port              Dir  Bits  Description
================  ===  ====  ================================================
rx_out_valid      out  1     beat valid
rx_out_ready      in   1     beat taken when high
rx_out_sop        out  1     first beat of a packet
rx_out_eop        out  1     last beat of a packet
rx_out_recovered  out  1     1 for a packet rebuilt by the decoder
rx_out_group      out  16    group g
rx_out_slot       out  3     slot s
rx_out_path       out  3     path p
rx_out_epoch      out  4     epoch of the packet
rx_out_record     out  64    record of the packet
rx_out_data       out  1024  payload beat
================  ===  ====  ================================================

2.4 Transmit input
------------------

The transmit input comes from the transport engine. Its ports are timed to
``core_clk`` with an external delay of 330 ps.

=============  ===  ====  ===================================================
Port           Dir  Bits  Description
=============  ===  ====  ===================================================
tx_in_valid    in   1     beat valid
tx_in_ready    out  1     beat accepted when high, registered
tx_in_sop      in   1     first beat of a packet
tx_in_eop      in   1     last beat of a packet
tx_in_record   in   64    record of the packet
tx_in_data     in   1024  payload beat
=============  ===  ====  ===================================================

2.5 Transmit output
-------------------

The transmit output goes to the MAC. Its ports are timed to ``core_clk`` with
an external delay of 260 ps.

=============  ===  ====  ===================================================
Port           Dir  Bits  Description
=============  ===  ====  ===================================================
tx_out_valid   out  1     beat valid
tx_out_ready   in   1     beat taken when high
tx_out_sop     out  1     first beat of a packet
tx_out_eop     out  1     last beat of a packet
tx_out_kind    out  2     0 data, 1 row parity, 2 diagonal parity
tx_out_group   out  16    group g
tx_out_slot    out  3     slot s of a data packet, row or diagonal index of a
                          parity packet
tx_out_path    out  3     path p of a data packet, 0 for a parity packet
tx_out_length  out  7     0 for a data packet, L for a parity packet
tx_out_epoch   out  4     epoch of the encoder
tx_out_record  out  64    record of the packet
tx_out_data    out  1024  payload beat
=============  ===  ====  ===================================================

2.6 APB
-------

The APB ports are timed to ``apb_clk`` with an external delay of 5 ns.

=============  ===  ====  ===================================================
Port           Dir  Bits  Description
=============  ===  ====  ===================================================
apb_psel       in   1     select
apb_penable    in   1     access phase
apb_pwrite     in   1     1 for a write
apb_paddr      in   12    byte address
apb_pwdata     in   32    write data
apb_prdata     out  32    read data
apb_pready     out  1     1 outside reset, so every access has no wait state
apb_pslverr    out  1     1 for an access to an unmapped address
=============  ===  ====  ===================================================

2.7 Scan
--------

The scan ports are listed below. Bits 0 to 3 belong to the chains of slices
0 to 3, bit 4 to the top's core_clk chain and bit 5 to its apb_clk chain.

=========  ===  ====  =======================================================
Port       Dir  Bits  Description
=========  ===  ====  =======================================================
scan_en    in   1     shift enable and test enable of every clock gate, 0 in
                      functional mode
scan_in    in   6     chain inputs
scan_out   out  6     chain outputs
=========  ===  ====  =======================================================


3 Stream protocol
=================

The four streams follow one set of rules.

* A beat transfers at a rising edge of ``core_clk`` where valid and ready are
  both 1.
* valid never depends combinationally on ready.
* A source holds valid and every field stable from the cycle in which it
  raises valid until the beat transfers. The block's outputs obey this rule,
  and the block expects it of its inputs.
* A packet is exactly 32 beats, with sop on beat 0 and eop on beat 31. valid
  may be low between beats of a packet on every stream.
* On rx_in and tx_in the fields other than sop, eop and data are sampled on
  the sop beat. On rx_out and tx_out every field except sop, eop and data is
  held constant over all 32 beats of a packet.
* rx_out and tx_out each carry one packet at a time and never interleave two.
* Outside a core reset, ``rx_out_data`` and ``tx_out_data`` hold their value
  while the valid of their stream is low. After a core reset they hold a value
  that carries no meaning until the first beat of the stream.
* ``rx_in_ready`` and ``tx_in_ready`` are registered. The block acts on
  ``rx_out_ready`` and ``tx_out_ready`` in the cycle in which they are high.
* Quarter i of a data port (bits 256i+255 to 256i) belongs to slice i. A
  forwarded packet leaves with exactly the data beats with which it arrived.

A beat on rx_in or tx_in that arrives with no packet in progress and no sop is
dropped and counted as a framing error. A packet always takes 32 beats by
count, whatever its sop and eop bits say. Several framing errors on one beat
count once. On rx_in, a packet whose error is found after its sop beat is
still accumulated, and the contexts that it wrote and that still hold its
group become DEAD at its last beat (the Kongur-FEC Block Specification,
section 4.2).

The input ready outputs rise on the conditions listed below. Both are
registered and fall at once when ``core_rst_n`` is asserted.

=============  ===============================================================
Port           High in the cycle after a clock edge at which
=============  ===============================================================
rx_in_ready    cfg_valid is set, and the beats in the receive queue, plus the
               beat accepted in the cycle before, plus one when rx_in_ready
               is already high, number at most 7 of its 8 entries
tx_in_ready    cfg_valid is set, and the beats accepted and not yet issued
               from the transmit FIFO, after that edge's accept and issue,
               number fewer than its 8 entries
=============  ===============================================================



4 Packet formats
================

4.1 Receive input
-----------------

The fields of each kind of packet on rx_in are listed below. Positions at or
beyond L count as present zero packets in a parity (the Kongur-FEC Block
Specification, section 2.3).

=========  ============  =====  ======  ======  ==========================
Kind       slot          path   length  epoch   record and data
=========  ============  =====  ======  ======  ==========================
0 data     s             p      any     sender  the packet's own
1 row      row index s   any    L       sender  XOR over the members of
                                                R(g,s) below position L
2 diag.    diagonal d    any    L       sender  XOR over the members of
                                                G(g,d) below position L
=========  ============  =====  ======  ======  ==========================

Kind 3, and a parity length of 0 or above 64, are framing errors.

4.2 Receive output
------------------

rx_out carries only data packets. Their fields are listed below.

=============  =========  ==============  ==============  ======================
Packet         recovered  group, slot,    epoch           record and data
                          path
=============  =========  ==============  ==============  ======================
forwarded      0          as received     as received     as received
recovered      1          of the lost     decoder's E     rebuilt, equal to the
                          packet                          original
=============  =========  ==============  ==============  ======================

4.3 Transmit input and output
-----------------------------

tx_in carries the record and the payload of each data packet. The encoder
gives each packet its group, slot and path from its sequence number, which
starts at 0 after a core reset. The fields on tx_out are listed below.

=========  ====  ===========  ====  ======  =======  ===========================
Packet     kind  slot         path  length  epoch    record and data
=========  ====  ===========  ====  ======  =======  ===========================
data       0     s            p     0       encoder  as taken on tx_in
row        1     row index    0     L       encoder  XOR over the members below
                                                     position L
diagonal   2     diagonal d   0     L       encoder  XOR over the members below
                                                     position L
=========  ====  ===========  ====  ======  =======  ===========================

Every data packet leaves on tx_out in the order in which it was taken. After
the last beat of packet (s,p) the row R(g,s) follows when p = 7 and the
diagonal G(g,(7 - p) mod 8) when s = 7, the row first when both apply. Every
parity of group g leaves before the first packet of group g+1. A group is
closed early by the idle timeout or by FLUSH. Its remaining parities then
leave in this order: the partial row floor(L/8) when L mod 8 is not 0, then
every diagonal not yet sent that has a member below position L, in ascending
order of d. A parity carries length 64, except one sent by an early close,
which carries L.


5 Receive outcomes
==================

The decoder decides each packet at its sop beat as the Kongur-FEC Block
Specification, sections 4.2 to 4.10, sets out. What each outcome shows at the
ports is listed below.

=======================================  =============  ========================
Packet                                   rx_out         Counters
=======================================  =============  ========================
data packet, first copy in its group     forwarded      RX_DATA
data packet, a copy of one present or    dropped        RX_DATA, RX_DUPLICATE
claimed in a context that holds its
group
data packet, not a copy as above, with   forwarded      RX_DATA, RX_STALE
a context that holds a newer group, or
of an older epoch
parity packet, first copy                not sent       RX_PARITY
parity packet, a second copy             not sent       RX_PARITY, RX_DUPLICATE
parity packet, a newer group in its      not sent       RX_PARITY, RX_STALE
context, or an older epoch
lost data packet whose equation          recovered      RX_RECOVERED
becomes solvable
equation abandoned with its parity and   none           RX_UNRECOVERED
a missing member
packet with a framing error              data only,     RX_FRAME_ERR, and the
                                         forwarded      counters above
=======================================  =============  ========================

The duplicate check is taken before the newer-group check, so a copy is
dropped even when its other context has moved on to a newer group. An epoch 8
to 15 behind the decoder's is older only while fewer than 4 timeout ticks
have passed since a packet of the decoder's epoch was last decided. After that
a packet of any other epoch is taken as newer and empties the window.

Every data packet of the current epoch is delivered on rx_out at most once
while its row or diagonal context holds its group, either as it arrived or
recovered. A lost packet is recovered when one of its equations has its
parity and misses only that packet before its contexts are reused or time
out. A context that holds such an equation is not reused by a later group,
and the window is not emptied for a newer epoch, until the equation has been
claimed or has timed out (the Kongur-FEC Block Specification, sections 4.3
and 4.7). Such equations never wait on one another's claims for ever, even
for groups 32,768 apart, so each of them is claimed with any ``DEC_TIMEOUT``.
A packet that arrives after its group has left the decoder's window
is forwarded without protection, so a late copy of a packet delivered
earlier is then delivered again.


6 APB registers
===============

6.1 Access
----------

Accesses follow APB with no wait states. A transfer completes at the edge that
ends its access phase (``apb_psel`` and ``apb_penable`` high, ``apb_pready``
high). ``apb_prdata`` is valid in the access phase of a read. An access to an
address above 0x034, or to an address whose bits 1 and 0 are not both 0,
reads 0, ignores its write data and completes with ``apb_pslverr`` = 1. A
write to a read-only register is ignored and completes without an error. Bits
not listed read 0 and ignore writes.

6.2 Register map
----------------

The registers are listed below. The counters live in the core domain and are
read from the latest snapshot (section 6.4).

=======  ==============  ======  ==========  =================================
Offset   Name            Access  Reset       Content
=======  ==============  ======  ==========  =================================
0x000    CTRL            RW      0x00000000  FLUSH, FREEZE and CLEAR
0x004    ENC_TIMEOUT     RW      0x00001000  encoder idle timeout
0x008    DEC_TIMEOUT     RW      0x00010000  decoder timeout
0x00C    STATUS          RO      0x00000000  epochs, configuration and clear
                                             state
0x010    RX_DATA         RO      0x00000000  data packets taken on rx_in
0x014    RX_PARITY       RO      0x00000000  parity packets taken on rx_in
0x018    RX_RECOVERED    RO      0x00000000  packets rebuilt and delivered
0x01C    RX_DUPLICATE    RO      0x00000000  copies dropped
0x020    RX_STALE        RO      0x00000000  packets older than a context
                                             or of an older epoch
0x024    RX_UNRECOVERED  RO      0x00000000  equations abandoned with their
                                             parity and a missing member
0x028    RX_FRAME_ERR    RO      0x00000000  framing errors on rx_in
0x02C    TX_DATA         RO      0x00000000  data packets sent on tx_out
0x030    TX_PARITY       RO      0x00000000  parity packets sent on tx_out
0x034    TX_FRAME_ERR    RO      0x00000000  framing errors on tx_in
=======  ==============  ======  ==========  =================================

The counters are 32 bits wide and wrap. A core reset clears them, and so does
CLEAR (section 6.4).

6.3 Fields
----------

The fields of CTRL, the timeouts and STATUS are listed below.

=============  =====  ======  =====  =========================================
Register       Bits   Access  Reset  Field
=============  =====  ======  =====  =========================================
CTRL           0      W1      0      FLUSH. Writing 1 requests that the open
                                     encoder group be closed. Reads 0
CTRL           1      RW      0      FREEZE. While 1 the counter registers
                                     hold their values
CTRL           2      W1      0      CLEAR. Writing 1 requests that the ten
                                     counters be cleared in the core. Reads 0
ENC_TIMEOUT    23:0   RW      4096   core cycles after the last data
                                     packet's sop before the open group is
                                     closed, 0 off
DEC_TIMEOUT    23:0   RW      65536  core cycles of the decoder timeout, 0 off
STATUS         3:0    RO      0      encoder epoch (the APB side's copy)
STATUS         4      RO      0      core configured (cfg_valid in the latest
                                     snapshot)
STATUS         5      RO      0      CLEAR_BUSY. 1 from the next access
                                     after a CLEAR write until the snapshot
                                     taken at the clear edge has loaded the
                                     counter registers. For a CLEAR that
                                     joins, until the snapshot of the clear
                                     it joined has loaded, which can come
                                     before that access
STATUS         11:8   RO      0      decoder epoch E
STATUS         12     RO      0      E_valid
=============  =====  ======  =====  =========================================

Every CTRL write sets FREEZE from bit 1, and one write may set FLUSH, FREEZE
and CLEAR together. Because FLUSH and CLEAR read 0, a read-modify-write of
CTRL never requests a flush or a clear. CLEAR and CLEAR_BUSY are new in
release 1.2. In release 1.1 CTRL bit 2 ignores writes and STATUS bit 5 reads
0.

The rule for setting ``DEC_TIMEOUT`` against the peer's ``ENC_TIMEOUT`` is
given in the Kongur-FEC Integration Notes, section 4.

6.4 Snapshots
-------------

A new snapshot of the core's counters and status reaches the APB side once
every handshake loop, at most 8 apb_clk and 8 core_clk cycles (about 86 ns).
STATUS, apart from CLEAR_BUSY, always shows the latest valid snapshot. The
counter registers show it too, except while FREEZE is 1, which holds only the
ten counters. A write to ENC_TIMEOUT, DEC_TIMEOUT, FLUSH or CLEAR reaches the
core within two loops.

A snapshot is valid when the APB side sees snap_hold_valid set at the sample
that takes it. The APB side reads snap_hold_valid through a synchronizer,
and the first snapshot after a core reset can be taken as invalid, because
the synchronized bit can arrive one apb_clk cycle after req. The next
snapshot, one loop later, is then the first valid one. Only valid snapshots
load STATUS and the counter registers, clear a pending FLUSH or CLEAR, or
bring the core an epoch, so each of these can come one loop later after a
core reset. Every later snapshot until the next core reset is valid.

A CLEAR is sent with the configuration that the APB side forms at the next
valid snapshot after the write. The core clears the counters at the core_clk
edge at which it next reloads its snapshot (the Kongur-FEC Block
Specification, section 6.4). That clear edge comes within the loop in which
the clear was sent, six core_clk and three apb_clk edges after the send (about
35 ns). The snapshot taken at the clear edge holds every event counted before
it. It loads the counter registers at the next sample, even while FREEZE is 1,
and CLEAR_BUSY falls at the same sample. The counters count on from the clear
edge.

Outside resets, CLEAR_BUSY falls at most two loops plus one apb_clk cycle
after the write, about 180 ns with the nominal clocks. If CLEAR_BUSY is 1 when
``core_rst_n`` is released, it falls at most four loops after the release.
A CLEAR written after ``core_rst_n`` is released sees CLEAR_BUSY fall at most
four loops plus one apb_clk cycle after the release, or two loops plus one
apb_clk cycle after the write, whichever is later.


7 Where requests meet
=====================

7.1 Inside the decoder
----------------------

The outcome of each case in which two requests meet on one word, context or
port is listed below. Where the order is free, the testbench must accept every
order named.

======================================  ======================================
Case                                    Outcome
======================================  ======================================
Two operations on one bank word issued  They take effect in issue order at
1 to 6 cycles apart                     every spacing. The bypass supplies the
                                        newest result, and the reservation rule
                                        never lets a read and a write of one
                                        bank meet in one cycle
Two XOR streams into one context        Order free. The context holds the XOR
(arrivals of group g, or an arrival     of both, word by word
and a peel in mode XOR)
A WRITE stream and a second operation   The first packet in rx_in order retags
into an empty context                   the context with its WRITE stream.
                                        Later arrivals into the same context
                                        issue right behind it, beat by beat
                                        after the WRITE, because arrivals
                                        issue in order. A claim into the
                                        context waits until the last WRITE
                                        beat has issued
Arrival of a data or parity packet      The arrival waits until the peel's last
into a context that a peel is filling   beat has issued
by WRITE
Arrival of a newer group into a         The arrival waits until the entry is no
SOLVABLE or PEELING entry, or into a    longer protected. Nothing of the packet
peel target                             issues, and rx_in_ready falls once the
                                        receive FIFO is full
Arrival of a newer group's packet into  The arrival waits until that equation
a context whose equation has its        has been claimed and its peel has
parity and one missing member           ended, its missing member has arrived,
                                        or it has timed out. Nothing of the
                                        packet issues, and rx_in_ready falls
                                        once the receive FIFO is full
Peel of group g whose other equation's  The peel takes the older equation over
context holds an older open equation    by WRITE, and RX_UNRECOVERED counts the
that is not protected and does not      old one if it had its parity and a
have its parity with one missing        missing member
member
Peel of group g whose other equation's  The older equation is claimed and
context holds an older equation with    peeled first. The peel of group g
its parity and one missing member       follows, so both packets are recovered
Peels whose equations each wait on      One of the equations on the cycle is
the next one's claim round a cycle      peeled first and leaves the next one
(for example groups 32,768 apart,       untouched. The others follow, so every
each holding the other's other          packet is recovered, with any
equation)                               ``DEC_TIMEOUT``. An equation that waits
                                        on the cycle without lying on it is
                                        peeled after the one it waits on, as
                                        in the row above
Peel of group g whose other equation's  The recovered packet is delivered. The
context holds a newer group             newer equation is left untouched
Two peels whose lost packets share one  The second becomes SOLVABLE only after
other equation                          the first peel has ended
Late copy of a claimed packet           Dropped and counted RX_DUPLICATE
                                        while either context holds its group
                                        with the bit set, whether the recovered
                                        packet has left or not, and even when
                                        the other context holds a newer group.
                                        Otherwise it is decided as a new
                                        packet, so it is forwarded and counted
                                        RX_STALE when a context holds a newer
                                        group
Packet of a newer epoch while a peel    The packet waits until no peel is
runs or is queued, or while an          queued or running and no such equation
equation has its parity and one         is left unclaimed. The recovered
missing member                          packets are delivered before the window
                                        is emptied
Forwarded and recovered packets ready   Order free between packets. Packets are
at one boundary of rx_out               never interleaved
Timeout tick and the last beat of an    Each entry is either kept or
arrival of the same group, while the    abandoned. The entries are abandoned
entries that the tick aged out are      3 cycles apart, so the window lasts up
abandoned one at a time                 to 3 cycles for each entry that the
                                        tick aged out, 96 cycles with all 32
                                        at ``DEC_BANKS`` = 4. Each decision,
                                        last beat of an arrival, claim or end
                                        of a peel in that time adds up to 3
                                        cycles
Timeout of a protected entry            The entry is abandoned only once it is
                                        no longer protected
Timeout tick in the cycle in which a    Order free. The packet is decided with
packet of another epoch is decided      the tick count either before or after
                                        that tick
======================================  ======================================

Forwarded packets leave rx_out in the order in which they arrived. Recovered
packets leave in the order in which their peels run.

7.2 Transmit side
-----------------

The cases on the transmit side are listed below.

======================================  ======================================
Case                                    Outcome
======================================  ======================================
Idle timeout and the sop of a new data  Order free. The packet either joins
packet in one cycle                     the open group or starts the next
FLUSH and the idle timeout together     The group is closed once
FLUSH with an empty group               No effect
tx_out_ready low during a parity        The readout pauses and resumes, and no
readout                                 beat is lost or repeated
======================================  ======================================

7.3 Registers
-------------

The cases on the APB side are listed below.

======================================  ======================================
Case                                    Outcome
======================================  ======================================
APB read and a snapshot arriving at     A read returns the value in its access
the edge that ends its access phase     phase. The new snapshot is seen by the
                                        next read
Several counter reads with FREEZE 0     Each read may come from a different
                                        snapshot
Write of FREEZE = 1 and a snapshot at   Order free. The held counters are those
the same edge                           of either snapshot, all ten from the
                                        same one
Two writes of a timeout, or two FLUSH   Of the writes that one sample sends,
requests, within one loop               only the last value reaches the core,
                                        and two FLUSH requests make one flush.
                                        Writes on either side of a sample are
                                        sent in consecutive loops
Event whose count falls on the clear    Counted after the clear and not in the
edge                                    clear's snapshot. With no later event
                                        its counter reads 1 in the next
                                        snapshot
CLEAR while FREEZE is 1                 The counter registers load the clear's
                                        snapshot once and hold it while FREEZE
                                        stays 1. The first snapshot after
                                        FREEZE returns to 0 shows the counts
                                        since the clear
CLEAR while FREEZE is 0, or FREEZE      The clear's snapshot stays in the
written 0 before CLEAR_BUSY falls       counter registers for one loop only,
                                        until the next valid snapshot
                                        replaces it
CLEAR and FLUSH in one write            Order free. Both travel in one
                                        configuration. The flush takes place
                                        at the capture and the clear at the
                                        reload after it. Each parity packet
                                        that the flush sends is counted in
                                        TX_PARITY exactly once, either in the
                                        clear's snapshot or after the clear
CLEAR written while CLEAR_BUSY is 1     One clear. A CLEAR joins the clear in
                                        flight when clear_pending or
                                        clear_wait is set in the apb_clk cycle
                                        after its access phase, and requests
                                        no clear of its own. The clear edge
                                        may then come before the joining
                                        write, and events between the two are
                                        counted after the clear. A CLEAR whose
                                        access phase ends at or after the edge
                                        at which CLEAR_BUSY falls starts a new
                                        clear, whose snapshot replaces that of
                                        the first
CLEAR written and not yet sent when     The core reset clears the counters.
core_rst_n is asserted                  The reset clears snap_hold_valid at
                                        once, and the sample that meets it
                                        sees its synchronized copy either
                                        still set or already clear, so there
                                        are two outcomes by phase. Either the
                                        CLEAR is sent at that sample with the
                                        snapshot from before the reset, the
                                        first capture after the reset only
                                        records it, and CLEAR_BUSY falls at
                                        the first valid snapshot after the
                                        reset. Or the CLEAR stays pending, is
                                        sent with the first valid snapshot
                                        after the reset and clears the
                                        counters again at the reload that
                                        follows
CLEAR sent and its clear edge not yet   Order free. The clear is either taken
reached when core_rst_n is asserted     before the reset and lost with the
                                        counters, or only recorded by the
                                        first capture after the reset.
                                        CLEAR_BUSY falls at the first valid
                                        snapshot after the reset, which loads
                                        the counter registers, and the
                                        counters count from 0 after the reset.
                                        When a sample meets the reset and
                                        still sees snap_hold_valid set,
                                        CLEAR_BUSY falls there instead, and
                                        the counter registers load the
                                        snapshot that the clear was sent with
core_rst_n asserted after the clear     The clear's snapshot is dropped. The
edge and before the next valid sample   counter registers load the first
                                        snapshot after the reset, which holds
                                        no event, and CLEAR_BUSY falls there.
                                        The counts since the previous clear
                                        are lost, as with any core reset
CLEAR_BUSY is 1 when apb_rst_n is       A clear already sent always completes,
asserted                                because ack stays high for at least
                                        one apb_clk period (10 ns) after the
                                        send and the core captures within
                                        three core_clk edges. A clear not yet
                                        sent is dropped. CLEAR_BUSY reads 0
                                        from the reset on. FREEZE is 0 after
                                        the reset, so the snapshot of a
                                        completed clear stays in the counter
                                        registers for one loop only
CLEAR write in the first apb_clk cycle  The write gets wait states until the
after apb_rst_n rises                   synchronized reset ends, and is then
                                        taken
CLEAR write in the first apb_clk cycle  Sent with the first valid snapshot
after core_rst_n rises                  after the reset, and takes effect at
                                        the reload that follows
CLEAR and STATUS, ENC_TIMEOUT and       A clear leaves them unchanged, apart
DEC_TIMEOUT                             from CLEAR_BUSY, and STATUS follows
                                        every valid snapshot. The encoder
                                        epoch, the decoder window and the
                                        streams are not affected
======================================  ======================================

Capture, reload and ack belong to the configuration loop, which the
Kongur-FEC Block Specification, section 6.4, describes. clear_pending,
clear_wait and the counter copy enable read one synchronized copy of
snap_hold_valid, so in every case above CLEAR_BUSY falls at a sample that
also loads the counter registers, and with FREEZE = 1 they hold that
snapshot. After a core reset the core can perform a flush, or clear its
counters, before its first configuration with an epoch although no write
asked for it (the Kongur-FEC Block Specification, section 6.4). Neither can
be seen, because the ready outputs stay low until that configuration, so the
encoder's group is empty and the counters have counted nothing. No event is
lost or counted twice by the resets, beyond the counts that the core reset
itself clears.

To read a consistent set of counters, software writes FREEZE = 1, reads the
counters and writes FREEZE = 0. To read and clear them, software writes CTRL
with CLEAR = 1 and FREEZE = 1, polls STATUS until CLEAR_BUSY reads 0, reads
the ten counters and writes FREEZE = 0. The counter registers then hold the
snapshot taken at the clear edge. With FREEZE = 0 in the first write, the
next snapshot replaces it one loop later. Between resets, the sums of the
values read over repeated read-and-clear sequences count every event exactly
once.


8 Resets
========

8.1 Behaviour
-------------

Each reset acts on its own domain. Every ready output of a domain is low while
that domain is in reset, so no port accepts a transfer while the logic behind
it is in reset. What each reset does alone is listed below.

===============  =============================================================
Reset            Behaviour
===============  =============================================================
core_rst_n       ``rx_in_ready`` and ``tx_in_ready`` fall as soon as the pin
                 falls and stay low until the core has taken its first
                 configuration after the reset, up to three loops after the
                 reset ends (the Kongur-FEC Block Specification, section
                 6.4). ``rx_out_valid`` and ``tx_out_valid`` fall by the
                 second core_clk edge. A packet in progress on rx_out or tx_out
                 is cut short, and its receiver must discard it. A packet
                 partly taken on rx_in or tx_in is discarded. The
                 decoder's window empties, E_valid clears, and the counters
                 clear. The encoder restarts at group 0 with its epoch advanced
                 by one. The APB side keeps working, and its registers keep
                 their values. A clear in flight has the outcomes of section
                 7.3. Except at the sample that meets the reset, CLEAR_BUSY
                 does not fall while the reset is held, so a clear in flight
                 keeps it at 1 for as long as the reset lasts
apb_rst_n        ``apb_pready`` is low while the APB domain is in reset, so an
                 access completes only after it. The APB registers return to
                 their reset values. The core keeps running on its current
                 configuration until the first loop after the reset, which
                 brings it ENC_TIMEOUT and DEC_TIMEOUT at their reset values
                 and restores the APB copy of the encoder epoch. The streams
                 are not interrupted, and the reset itself causes no flush
                 and no counter clear. The counter registers are cleared to
                 0 and read 0 until the next valid snapshot loads them, while
                 the core's counters keep counting. CLEAR_BUSY reads 0 from
                 the reset on, and a clear in flight has the outcome of
                 section 7.3
both             The core waits for the APB side. An APB reset asserted
                 before the core has taken its first configuration after a
                 core reset gives the encoder epoch 1, one asserted after it
                 the old epoch plus one, and one that meets that capture
                 either
===============  =============================================================

While the core is in reset, the counter registers and STATUS keep the values
of the last snapshot before it. The first snapshot after the reset shows the
counters counting from 0.

Software that needs other timeouts than the reset values writes them while
``core_rst_n`` is still asserted. The first loop after the core reset then
carries them together with the new epoch.

Scan shift leaves both domains in an undefined state, so both resets must be
asserted for at least their minimum lengths (section 8.2) before functional
operation, because shifted values in the clear logic could otherwise clear
the counters or send a clear that was never written.

8.2 Minimum lengths
-------------------

A reset must be asserted for at least the length below with both clocks
running. The derivation is given in the Kongur-FEC Block Specification,
section 6.3.

==========  ===================  ===================================
Reset       Minimum              First access after the release
==========  ===================  ===================================
core_rst_n  8 core_clk cycles    a stream beat waits for its ready,
                                 which rises only once the core is
                                 configured
apb_rst_n   4 apb_clk cycles     an access in the first cycle after
                                 the release gets wait states until
                                 the synchronized reset ends, two
                                 apb_clk edges later
==========  ===================  ===================================
