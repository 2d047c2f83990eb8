.. ===========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ===========================================================================

==============================
Kongur-FEC Block Specification
==============================

1 Design overview
=================

Kongur-FEC repairs packet loss for one 400G port of a scale-out AI NIC. The
encoder on the transmit stream XORs every 4 KB data packet into a row parity
and a diagonal parity and sends both as parity packets. The decoder on the
receive stream XORs every arrival into its row and diagonal accumulators. When
an equation misses exactly one member and its parity has arrived, the
accumulator holds the lost packet, which is sent on and XORed into its other
equation. That can solve further equations in turn. The block is built in
ASAP7 for a core clock of 1.35 GHz.

The 1024-bit data path is cut into four identical hardened slices, one for
each 256-bit quarter of the bus. The top level holds all control. It decides
every memory access once and drives the same command to all four slices in the
same cycle, so the slices never exchange data with each other and never return
data to the top.

The two levels are listed below.

===============  ==========  ==================  ==============  =========================
Level            Module      Instances           Planned cells   Memories
===============  ==========  ==================  ==============  =========================
Slice partition  fec_slice   u_slice0 (west) to  60,000 each     twelve fakeram_256x128
                             u_slice3 (east)
Top              fec_top     one                 25,000          two fakeram7_128x64
===============  ==========  ==================  ==============  =========================

The planned cell counts are the synthesized sizes measured at ``DEC_BANKS`` =
4. They replace the first estimates of 72,000 for a slice and 30,000 for the
top, which the first synthesis did not reach. Sign-off accepts up to 1.5 times
the planned count. The sizing parameter ``DEC_BANKS`` is the number of decoder banks in
a slice. It is planned at 4 and accepted from 2 to 4. It is a constant of the
design package ``fec_pkg`` and not a module parameter, because a hardened
block is instantiated without parameter overrides. At 2 banks the decoder
holds half the contexts at the same beat rate.

1.1 Targets
-----------

The targets of the Kongur-FEC requirements are collected below. The later
sections derive the budgets from them.

=========================  =====================================================
Item                       Target
=========================  =====================================================
Core clock                 741 ps (1.35 GHz), setup at SS (0.63 V, 100 C) with
                           5% OCV, hold at SS and FF
APB clock                  10 ns, asynchronous to the core clock
Scan shift clock           10 ns
Clock uncertainty          22 ps for setup, 8 ps for hold
Port delays                260 ps to the MAC, 330 ps to the transport engine,
                           5 ns on APB
Clock insertion            at most 650 ps to any flop or SRAM clock pin
Clock skew                 at most 120 ps across the block, 60 ps within a slice
Hold buffers               under 7% of cell area
Vt mix                     LVT unrestricted, SLVT at most 35% of cells
Slice utilization          63%
Outline                    about 5:1, slice at most 50,000 um2 (49,502 built),
                           block at most 245,000 um2
Channels between slices    at most 12 um
Routing layers             slices M1 to M6, top M1 to M7, M8 and M9 for power
Static IR drop             at most 3% per rail, shared as 1% slice and 2% top
Receive throughput         one 1024-bit beat every 2 cycles
=========================  =====================================================


2 Code
======

2.1 Groups, rows and diagonals
------------------------------

The encoder numbers its data packets with a sequence number n, which starts at
0 after a core reset. Packet n belongs to group g = n / 64, takes slot
s = (n / 8) mod 8 and path p = n mod 8, and has position q = 8s + p within its
group. Path p is the fabric path on which the NIC sends the packet. The group
number has 16 bits and wraps.

Row R(g,s) contains the eight packets of slot s, one on each path. Diagonal
G(g,d) contains the packet of path p at slot (d + p) mod 8 for every p, so the
diagonal of packet (s,p) is d = (s - p) mod 8. Every data packet is a member of
exactly one row and one diagonal, and every row meets every diagonal in exactly
one packet. A full group has 64 data packets and 16 parity packets.

2.2 Packets and records
-----------------------

A packet is 4 KB, which is 32 beats of 1024 bits, with sop on beat 0 and eop on
beat 31. Every data packet carries a 64-bit record in its sideband. A parity
packet carries the XOR of its members' payloads and the XOR of their records,
so a lost record is rebuilt in the same way as a lost payload.

2.3 Short groups
----------------

A group closed early by the idle timeout or by a flush has a length L of 1 to
63 data packets. A full group has L = 64, and every parity packet carries L.
Positions at or beyond L do not exist. Both sides count them as present packets
whose payload and record are zero, and neither side ever reads a record store
at such a position (DR-6).

2.4 Group and epoch order
-------------------------

Group numbers are compared in serial arithmetic. Group a is newer than group b
when (a - b) mod 65536 lies in 1 to 32767. Group b is older than group a when
it is neither a nor newer than a, so a group 32,768 away counts as older.
Older is therefore not an order. Two groups 32,768 apart are each older than
the other, and each of four groups 16,384 apart is older than the one after
it round the circle, so waits that follow this relation can close a cycle
(section 4.7).
Every packet also carries the 4-bit epoch of its sender, which advances by one
at every core reset of the sender. An epoch e is newer than the decoder's
epoch E when (e - E) mod 16 lies in 1 to 7, and older when it lies in 8 to
15.


3 Slice partition
=================

3.1 Units
---------

Every slice instance is identical and contains the units below.

=================  ==========================================================
Unit               Content
=================  ==========================================================
Decoder banks      ``DEC_BANKS`` banks of two 256x128 macros side by side,
                   one 256-bit word at address {context[2:0], beat[4:0]},
                   so 8 one-packet contexts a bank
Encoder banks      E0 with the 8 row contexts and E1 with the 8 diagonal
                   contexts of the open group, two 256x128 macros each
Bank pipelines     one read-XOR-write pipeline a bank with a 6-entry hazard
                   bypass
Bank crossbar      operand select of each decoder bank in its pair's channel,
                   and the sources of the recovered FIFO and output stages
Receive path       capture and two delay registers on rx_in_data, receive
                   FIFO and recovered FIFO
Transmit path      capture and two delay registers on tx_in_data, transmit
                   FIFO
Output stages      8-entry stages on rx_out_data and tx_out_data, each with
                   two head registers and a select
=================  ==========================================================

The FIFOs and output stages are 256 bits wide and built of flops. Their write
enables act through clock gates.

3.2 Bank map
------------

Bank index b names decoder bank Db for b below ``DEC_BANKS``. Index
``DEC_BANKS`` is E0 and ``DEC_BANKS`` + 1 is E1, so a slice has
NB = ``DEC_BANKS`` + 2 banks. A decoder bank holds row contexts when b is even
and diagonal contexts when b is odd. Row R(g,s) lives in bank
2 (g mod ceil(``DEC_BANKS``/2)), context s. Diagonal G(g,d) lives in bank
2 (g mod floor(``DEC_BANKS``/2)) + 1, context d. The row and the diagonal of a
packet therefore always lie in different banks.

A peel moves the read data of one decoder bank into its partner, which takes
it as operand with ``cmd_src`` = 1. The window and the partners at each legal
size are listed below.

=========  ============  ===============  ========================================
DEC_BANKS  Row groups    Diagonal groups  Partners
=========  ============  ===============  ========================================
4          2 (D0, D2)    2 (D1, D3)       b and b XOR 1
3          2 (D0, D2)    1 (D1)           D0 and D1, D2 and D1. D1 takes the OR
                                          of the read data of D0 and D2, of which
                                          only one reads in any cycle
2          1 (D0)        1 (D1)           D0 and D1
=========  ============  ===============  ========================================

At 4 banks the rows and diagonals of group g sit in banks 2 (g mod 2) and
2 (g mod 2) + 1, so a peel moves data only within one pair.

3.3 Bank operations
-------------------

A bank accepts the four operations below from the arbiter.

====  =========  =================  =============================================
Code  Operation  SRAM use           Result
====  =========  =================  =============================================
0     NOP        none
1     READ       read               word to the recovered FIFO (decoder) or the
                                    tx_out stage (encoder), and to the partner
2     XOR        read, write later  word XOR operand, written back
3     WRITE      write              operand, written
====  =========  =================  =============================================

No context is ever cleared. Every stream into a context that is empty or
tagged with another group is a WRITE stream that retags the context, whether it
comes from an arrival or from a peel (DR-1).

3.4 Command bus
---------------

The top drives one command bus from its arbiter register, bit for bit the same
into every slice. Its fields are listed below.

================  ============  ==============================================
Port              Width         Content
================  ============  ==============================================
cmd_op            2 NB          operation of bank b at bits 2b+1 to 2b, decoder
                                banks lowest, then E0 and E1
cmd_addr          8 NB          address {context, beat} of bank b at bits
                                8b+7 to 8b
cmd_src           DEC_BANKS     operand of decoder bank b, 0 for the receive
                                FIFO head and 1 for the partner's result.
                                Encoder banks always take the transmit FIFO head
cmd_rx_push       1             write rx_d2 into the receive FIFO
cmd_rx_pop        1             advance the receive FIFO head after this cycle
cmd_tx_push       1             write tx_d2 into the transmit FIFO
cmd_tx_pop        1             advance the transmit FIFO head after this cycle
cmd_rxo_push      1             push into the rx_out stage
cmd_rxo_src       1             source of that push, 0 for the receive FIFO
                                head and 1 for the recovered FIFO head, which is
                                then popped
cmd_txo_push      1             push the transmit FIFO head into the tx_out
                                stage
================  ============  ==============================================

At ``DEC_BANKS`` = 4 the bus has 71 bits. The slice also takes its
synchronous reset from a top register (section 6.3).

3.5 Bank pipeline and bypass
----------------------------

The cycles of one command are counted from cycle t, in which it sits in the
arbiter register C0. It reaches the slice's command input register S in t+1
and the bank's B0 register in t+2. This is the same for every bank of every
slice. The Kongur-FEC requirements allow 3 cycles from the arbiter to the
bank, and the spare cycle is kept for a repeater register in case the layout
needs one. The stages are listed below.

=====  =====  ===============================================================
Cycle  Stage  Work
=====  =====  ===============================================================
t      C0     Command in the arbiter register, reservation table updated
t+1    S      Command in the slice input register. At its end B0 takes the
              operation and address, the operand register takes the selected
              source, and FIFO pushes and pops take effect
t+2    B0     SRAM enable and address driven, read for READ and XOR
t+3    B1     SRAM read data registered beside the macro pins
t+4    B2     Address compared with the six bypass entries, newest match
              replaces the read data, result register loaded with data XOR
              operand (XOR), operand (WRITE) or data (READ)
t+5    B3     SRAM write for XOR and WRITE. A READ result is pushed into the
              recovered FIFO or the tx_out stage at the end of the cycle. A
              partner command issued in t+4 takes the result as operand
t+6           A READ beat is readable at the tx_out stage output or at the
              recovered FIFO head
=====  =====  ===============================================================

Bypass entry 0 is the result register while its operation in B3 is an XOR or a
WRITE. The entries shift every cycle, so entry i holds the result written i
cycles earlier, each with a valid bit, its address and its data. An operation
in B2 therefore sees the result of every XOR or WRITE to its bank issued 1 to
6 cycles before it, and the newest match wins (DR-3). Compare and select finish
within B2. The read-to-write loop is 3 cycles in this plan (read in t+2, write
in t+5), and the bypass covers the 6 cycles that the Kongur-FEC requirements
allow as the longest loop.

The single-port macros take one access a cycle. The arbiter keeps a
reservation table for every bank in issue-time cycles. An operation issued in
t holds slot t, and one that writes (XOR, WRITE) also slot t+3. No two
operations may hold one slot of one bank. A second operation to one word at a
spacing of 3 cycles is excluded by this rule. At spacings of 1 and 2 the word
comes from bypass entries 0 and 1, which are the only entries that ever supply
a value the SRAM read missed at the 3-cycle loop. Entry 2 would match only a
write in the read's own SRAM cycle, which the table forbids, and from a
spacing of 4 the SRAM already holds the word, so entries 3 to 5 agree with
it. Entries 2 to 5 are margin for a loop stretched up to the 6-cycle limit,
and all six are kept as the plan states.

3.6 Data timing
---------------

``rx_in_data`` is registered in every cycle (rx_cap) and passes two further
registers (rx_d1, rx_d2). A beat at the pins in cycle P is in rx_d2 in cycle
P+3. The top sets ``cmd_rx_push`` in its arbiter register in P+2, so the beat
is written into the receive FIFO at the end of P+3. Transmit data takes the
same path through tx_cap, tx_d1 and tx_d2 with ``cmd_tx_push``. The FIFO heads
are read at the read pointer during S, and pops take effect at the end of S.

``cmd_rxo_push`` writes the selected head at the tail of the rx_out stage at
the end of S. ``cmd_txo_push`` writes the transmit FIFO head into the tx_out
stage in the same way, and an encoder READ writes its result at the end of
t+5. The top never lets two pushes reach one stage in the same cycle.

Each output stage drives the entry at its read pointer. The read pointer
advances at a rising edge where ready is 1 and the stage is not empty. The
top's sideband stage sees the same pushes and the same ready, so the top's
valid equals the slice's "stage not empty".

The data port does not read the stage through the pointer. Two head registers
take turns holding the entry at the read pointer, and a select register names
the one on the port. In every cycle the other head register loads the entry
behind the head, or the word pushed in that cycle if it lands there. When
nothing lies behind the head and nothing is pushed there, it loads the head's
own word, so the last word taken stays on the port while the stage is empty.
A ready then only flips the select, and the port shows the next word one edge
later with no new read. With the stage empty, a push writes the head's own
entry, and the shown head register takes the pushed word as well. So the
ready meets only the select and the read pointer, five registers, and each
data port bit leaves through one 2:1 select behind registers. The select's
load of 768 pins is buffered on the path to the port, which has over 300 ps
to spare. A push into a full stage would overwrite the head's entry, and the
top's credit count never issues one (the RTL asserts both rules, and that an
empty stage keeps the word on its port). The read pointers, selects and
counts are the only slice registers that depend on a ready input in the same
cycle (DR-9, R4-1).

3.7 FIFO and stage depths
-------------------------

Every FIFO and stage has 8 entries. The arbiter holds a credit for every entry
and issues no command unless the stage or FIFO that will take its data has a
credit free. A stage therefore never overflows, whatever its ready does (DR-2).
The depth only sets the rate. The credit loops below are counted in cycles
from the issue of a command to the first issue that can reuse its credit.

Output stages. A beat of the longest command, an encoder READ issued in t, is
readable at the stage output in t+6 (section 3.5). With ready high it leaves
at the end of t+6, and the top's credit counter takes the credit back at that
edge. The arbiter sees the credit in t+7 and can issue against it in t+8. Each
credit thus serves one beat every 8 cycles, so 8 entries keep one beat a cycle
flowing while ready stays high. Pushes by ``cmd_rxo_push`` and ``cmd_txo_push``
land in t+1 and hold their credit 4 cycles less.

Recovered FIFO. A peel READ issued in t writes the recovered FIFO at the end of
t+5. A ``cmd_rxo_push`` issued in t+5 moves the head into the rx_out stage in
t+6 and returns the credit, so a new READ can use it in t+6. The loop is 6
cycles. Peels in NONE mode issue one beat a cycle, so 6 entries are needed
and 8 leave 2 spare.

Receive and transmit FIFOs. A beat accepted at the pins in cycle P takes a
credit. It is written at the end of P+3, and the earliest command to pop it is
in the arbiter register in P+3, which returns the credit. The registered ready
can rise on that credit in P+4, so the loop is 4 cycles and 4 entries would
sustain one beat a cycle. That rate is reached only when beats are popped
without bank work (duplicates and stale packets). The other 4 entries hold
arrivals while a peel takes the banks. The transmit FIFO fills during each
32-cycle parity readout, and ``tx_in_ready`` is then low until the readout
ends (section 5).

The top's receive header queue has 8 entries as well and stays aligned with
the receive FIFO.

3.8 Slice reset
---------------

The slice's ``core_rst_n`` input is a synchronous active-low reset driven by a
top register, one cycle behind the top's synchronized reset. It clears the
FIFO and stage pointers and counts, the valid bits of B0 to B3 and the valid
bits of the bypass. Data registers, FIFO and stage entries and the macros have
no reset. The first command issued by the top after its reset reaches the
slice input register in the first cycle after the slice's reset ends, so the
one-cycle lag loses no command.


4 Top level
===========

4.1 Units
---------

The top contains the units below.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
Receive header path    registers the rx_in sideband, checks framing, classifies
                       each packet and keeps the 8-entry header queue
Equation tracker       one entry for each decoder context (section 4.3)
Peel scheduler         claims solvable equations and runs one peel at a time
Bank arbiter           chooses one operation a bank a cycle, keeps the
                       reservation tables and credits, drives the command bus
Record stores          u_rx_records holds the records of the decoder's groups
                       at {g[0], s, p}, u_tx_records those of the two latest
                       encoder groups
Encoder control        sequence counter, parity completion and readout, idle
                       timeout and flush
Output sideband        sideband stages of rx_out and tx_out, in step with the
                       slices' data stages
APB registers          control, timeouts, status and counters in the APB
                       domain, with the configuration crossing (section 6.4)
Reset synchronizers    one for each domain, and the slices' reset register
=====================  =======================================================

4.2 Receive header path
-----------------------

The header path registers the sideband of every accepted beat. A beat counter
checks framing. A packet starts at a beat with sop and always takes 32 beats
by count. Each of these events adds one to RX_FRAME_ERR:

* an eop on a beat other than beat 31,
* a sop on beats 1 to 31, which is then taken as an ordinary beat,
* a beat with no packet in progress and no sop, which is dropped,
* a packet of kind 3,
* a parity packet whose length is 0 or above 64.

These are the only framing errors, and a beat 31 without eop is not one.
Several of these events on one beat add one. A packet with a framing error is
still taken as 32 beats. A kind 3 packet is dropped and touches no equation.
Any other packet is decided as in sections 4.5 and 4.6, and a data packet is
still forwarded. When the error is found on the sop beat, the packet issues no
bank stream. Each context that would have taken a stream becomes DEAD instead,
retagged to the packet's group where a WRITE stream would have retagged it.
The member bit of a damaged data packet is set, and a parity damaged on its
sop beat sets no parity_seen. When the error is found on a later beat, the
stream has already started. It runs to its last beat, and every context that
it wrote and that still holds its group becomes DEAD at that beat. In both
cases an equation of the packet's group that becomes DEAD is not counted in
RX_UNRECOVERED.

4.3 Tracker entry
-----------------

The tracker is direct mapped, with one entry for each of the
8 x ``DEC_BANKS`` decoder contexts. The fields of an entry are listed below.

================  =====  =======================================================
Field             Bits   Meaning
================  =====  =======================================================
tag               16     group of the equation held
state             3      EMPTY, OPEN, SOLVABLE, PEELING or DEAD
members           8      bit p for the member on path p (for a diagonal, the
                         member at slot (d + p) mod 8)
parity_seen       1      the parity packet has been accumulated
length            7      group length, 64 until a parity says otherwise
parity_record     64     record carried by the parity packet
arrival_busy      1      target of the arrival stream now issuing
peel_target       1      target of a claimed or running peel
lock              1      a WRITE stream into the context has not issued its
                         last beat
age               3      timeout ticks since the last arrival of its group
claim             3      the missing path, once SOLVABLE
================  =====  =======================================================

Member p is present when its bit is set or its position is at or beyond the
length. An entry is protected when it is SOLVABLE or PEELING, or has
peel_target, lock or arrival_busy set. A protected entry is never abandoned,
retagged or aged out (DR-4, R2-5).

An entry awaits its claim when it is OPEN, has its parity and misses exactly
one member. It turns SOLVABLE only after the last beat of every stream into
it and the claim path that follows (section 4.7), and until then it is not
protected. An entry that awaits its claim is never retagged by an arrival or
a claim of another group, and the window is never emptied while one exists
(sections 4.4 to 4.7). Every such entry is claimed with any ``DEC_TIMEOUT``,
because no set of entries waits on one another for ever (section 4.7). It
can still become DEAD, by the timeout of section
4.9, by a framing error in a packet accumulated into it (section 4.2) or by a
stale packet of its own group (section 4.5, step 2).

4.4 Epoch
---------

The decoder keeps an epoch E and a flag E_valid, which a core reset clears.
Every packet's epoch e is looked at when its sop beat is decided.

* With E_valid clear, E takes e.
* With e equal to E, the packet is decided as in sections 4.5 and 4.6.
* With e newer than E, the packet waits until no peel is queued or running,
  no stream is in flight and no entry awaits its claim. Every entry is then
  set EMPTY, and none is counted in RX_UNRECOVERED. E takes e, and the packet is decided normally.
* With e older than E, a data packet is forwarded and accumulated nowhere, a
  parity packet is dropped, and RX_STALE counts either.

A kind 3 packet takes no part in these rules and never sets or changes E.

The decoder also counts the timeout ticks (section 4.9) since a packet was
last decided in epoch E, saturating at 4. Every packet decided in epoch E
clears the count, the packet that sets or changes E included. A packet of an
older epoch and a packet of kind 3 leave it unchanged. Once the count has
reached 4, a packet of any epoch other than E counts as newer. This lets the
decoder follow a sender that was reset in both domains and whose epoch has
restarted at 1 (section 6.4). With ``DEC_TIMEOUT`` = 0 no tick is made, so the
epoch never goes back.

4.5 Data packet decision
------------------------

A data packet (g, s, p) of epoch E is decided once, at its sop beat, in one
tracker step. Cr is its row context and Cd its diagonal context. The steps are
taken in order.

1. Duplicate. If Cr holds g with member bit p set, or Cd holds g with the bit
   of path p set, the packet is dropped. It is neither forwarded nor
   accumulated, and RX_DUPLICATE counts it. A claim sets the member bit, so a
   late copy of a claimed packet is a duplicate. The check comes first, so a
   late copy whose other context already holds a newer group is still dropped
   while one context holds g with the bit set.
2. Stale. If Cr or Cd holds a group newer than g, the packet is forwarded and
   accumulated nowhere, and RX_STALE counts it. It waits first while the other
   context is protected, or holds another group and awaits its claim. That
   context then becomes DEAD for group g with member bit p set, retagged if it
   held another group or was empty (R3-4). A retag counts the old equation in
   RX_UNRECOVERED as in step 4, and an equation of group g that becomes DEAD
   here is not counted. No later equation can then rebuild the packet, and a
   later copy is a duplicate. The packet is not accumulated into that context,
   because its record-store address may already belong to the newer group.
3. Wait. If Cr or Cd is locked, or holds another group and is protected or
   awaits its claim, nothing of the packet issues and the decision is taken
   again later. The lock and arrival_busy of the arrival stream still issuing
   just ahead of this packet do not count, because arrivals issue strictly in
   order, so every operation of this packet to a word follows that stream's
   operation to the same word (R2-1). An entry that awaits its claim counts
   even while that stream is its own, because it turns SOLVABLE only after the
   stream's last beat and the claim that follows. A context of group g that is
   SOLVABLE or PEELING never reaches this step, because all its members are
   present or claimed.
4. Accumulate. Each context is handled as follows.

   * Holds g and OPEN. An XOR stream is issued, the member bit is set now and
     arrival_busy is set.
   * Holds g and DEAD. No stream is issued. The member bit is set, so that
     copies are still found.
   * EMPTY, DEAD with another group, or OPEN with an older group and not
     awaiting its claim. The old equation is abandoned, and RX_UNRECOVERED
     counts it if it was OPEN with its parity and at least one missing member.
     The context is retagged to g and set OPEN with members {p}, parity_seen 0
     and length 64. A WRITE stream is issued, with lock and arrival_busy set
     until its last beat issues.

   The packet is forwarded to rx_out beat by beat, each beat in the issue
   cycle of its bank operations, and its record is written into u_rx_records
   at {g[0], s, p}.
5. Finish. When the last beat issues, arrival_busy is cleared in each context
   that the stream wrote and lock in each context that it retagged by WRITE.
   Flags held by a peel or by another stream are left as they are. Every
   entry tagged g gets age 0.

RX_DATA counts every data packet taken on rx_in, whatever its outcome.

4.6 Parity packet decision
--------------------------

A parity packet R(g,s) or G(g,d) with length L has one context C. It is decided
at its sop beat by the first rule below that applies.

=====================================================  ===========================================
Context C                                              Action
=====================================================  ===========================================
holds a newer group                                    dropped, RX_STALE
holds g with parity_seen                               dropped, RX_DUPLICATE
holds g and DEAD                                       dropped
locked, or holds an older group and is protected or    waits, with the exemption of section 4.5,
awaits its claim                                       so a parity waits while a peel holds the
                                                       fill lock
holds g and OPEN                                       XOR stream, parity_seen 1, length L,
                                                       parity_record taken, arrival_busy
EMPTY, DEAD with another group, or OPEN with an        abandoned and counted as in section 4.5,
older group and not awaiting its claim                 retagged to g, OPEN, no members,
                                                       parity_seen 1, length L, parity_record
                                                       taken, WRITE stream with lock
=====================================================  ===========================================

Parity packets are never forwarded. RX_PARITY counts every parity packet
taken on rx_in.

4.7 Solvable equations and claims
---------------------------------

An entry can become SOLVABLE when it is OPEN, has its parity, has arrival_busy,
lock and peel_target clear, and misses exactly one path m. Let X be the packet
at path m and Co the context of X's other equation, which is the diagonal of X
for a row and the row of X for a diagonal. The entry becomes SOLVABLE in one
tracker step, with claim m and member bit m set, only as the table below
allows.

==================================================  ===========================================  =====
Context Co                                          Action at the claim                          Mode
==================================================  ===========================================  =====
holds g, OPEN, lock and peel_target clear           member bit of X and peel_target set          XOR
holds g, DEAD                                       member bit of X set                          NONE
holds g, SOLVABLE or PEELING                        not solvable yet
holds g, with lock or peel_target set               not solvable yet
EMPTY, DEAD with another group, or OPEN with an     abandoned and counted as in section 4.5,     WRITE
older group, not protected and not awaiting its     retagged to g, OPEN, members {X}, length
claim                                               64, lock and peel_target set
holds a newer group                                 none                                         NONE
OPEN with an older group and awaiting its claim,    not solvable yet, passed over by the pick
not both marked on a wait cycle
OPEN with an older group and awaiting its claim,    none                                         NONE
both entries marked on a wait cycle
protected and holding another group                 not solvable yet
==================================================  ===========================================  =====

In mode XOR an arrival XOR stream of group g may run into Co during the peel,
and the order of the two streams is free. In mode NONE the recovered packet is
delivered and its other equation is not updated (R2-4). A context is the
target of at most one claim at a time. Otherwise, after the first of two
peels into one context ends, that context could turn SOLVABLE while the second
peel has not yet added its packet.

The claim path looks at one entry that can become SOLVABLE at a time. An
entry that is not solvable yet because Co awaits its claim with an older
group is passed over until the next claim is granted, or until no other
entry can be looked at, so that the older entry is claimed first. A round of
the pick ends when no entry is left to be looked at.

Because older is not an order (section 2.4), entries that each wait on an
older group's entry awaiting its claim can close a cycle, for example two
groups 32,768 apart whose missing packets' other contexts hold each other's
entry. Other entries can wait on the cycle through a chain without lying on
it. A round that ends with no claim granted and with every entry that awaits
its claim passed over can only end on such a cycle, since each of those
entries waits on another one. The claim path then walks from the lowest
entry passed over in that round to its Co, one entry a cycle, for 31 steps
at three and four banks and 15 at two. No chain into the cycle is that long,
so the walk ends on an entry of the cycle, and that entry and its Co are
marked until the next claim is granted. A walk that reaches an entry no
longer awaiting its claim stops without a mark, and the next round that
closes walks again. The first marked entry that is looked at and whose Co is
marked is claimed in mode NONE, so the claim that ends the cycle lies on it.
Its packet is recovered and Co keeps its own equation. The entry that waited
on the claimed one is claimed once that peel has ended, and the others
follow back round the cycle. Each entry of a chain is claimed after the
entry it waits on, in the mode that the table gives for what its Co then
holds, so every packet of the cycle and of its chains is recovered.

An entry never awaits its claim for ever, and so a packet that waits on it
never does either. While the packet waits no later packet is decided, because
arrivals are decided in order, so only the streams already issuing can still
reach the entry. Once they have ended the entry is claimed, or the timeout of
section 4.9 makes it DEAD. Its claim can be held off only by a peel or a
stream that is already running, or by an older group's entry in Co that
awaits its claim. A newer group in Co never holds off a claim, because the
claim then takes mode NONE, and a cycle of entries that wait on one another
is ended by a claim in mode NONE as above. Every set of such entries
therefore holds one that is claimed. The claim alone ends the wait, so the
rule also holds with ``DEC_TIMEOUT`` = 0.

An OPEN entry with its parity and no missing member is complete. It needs no
action and can be retagged like any other OPEN entry.

4.8 Peels
---------

One peel runs at a time, and any SOLVABLE entry may be chosen next. The
entry turns PEELING and the peel runs in two phases.

* Record phase. The records of the present members with a position below the
  length, other than m, are read from u_rx_records (at most 7 reads) and XORed
  with parity_record. In mode XOR or WRITE the result is written into
  u_rx_records at X's address. In mode NONE it is not written, because X
  joins no other equation.
* Data phase. 32 beats are issued, each a READ of the solved context into the
  recovered FIFO and, in mode XOR or WRITE, the same operation into Co issued
  exactly 4 cycles later with ``cmd_src`` = 1.

The recovered packet leaves on rx_out with group g, the slot and path of X,
the recovered record, epoch E and ``rx_out_recovered`` = 1. After the last
beat's operations issue, the solved entry returns to OPEN with every member
present, and Co has peel_target and lock cleared. RX_RECOVERED counts the peel.

The record store needs no extra protection. A record that a peel of group g
reads or writes can only be overwritten by a packet of a newer group at the
same slot and path. That packet's equation of the same kind lies in the
solved context, which is protected, so the packet waits for the peel to end.
A peel that ends a wait cycle (section 4.7) writes no record, so the
equation left in Co still reads its own members' records, even where its
group shares X's record address.

4.9 Timeout and DEAD entries
----------------------------

``DEC_TIMEOUT`` is a count of core cycles, and 0 turns the timeout off. A
prescaler makes a tick every max(1, floor(``DEC_TIMEOUT``/4)) cycles. At every
tick each entry that is not EMPTY ages by one, saturating at 7. An entry gets
age 0 when it is retagged and at the last beat of any arrival of its group
that is neither of kind 3 nor counted in RX_STALE. An OPEN entry that is not
protected and has age 4 or more becomes DEAD, and RX_UNRECOVERED counts it if
it had its parity and a missing member. A DEAD entry that is not protected
and has age 7 becomes EMPTY.

Because the first tick can come right after an arrival, an OPEN entry is
abandoned between 3 and 4 tick periods after the last arrival of its group,
that is after at least 0.75 ``DEC_TIMEOUT`` cycles. The setting rule that
follows from this is given in the Kongur-FEC Integration Notes, section 4.

4.10 Receive output
-------------------

rx_out carries one packet at a time and never interleaves two. Its source,
either a forwarded arrival or the recovered FIFO, is chosen at packet
boundaries. An arrival that must be forwarded waits while a recovered packet
holds rx_out, and the reverse. Credits of the rx_out stage and the recovered
FIFO (section 3.7) gate every command that moves data into them.

4.11 Bank arbiter
-----------------

The arbiter chooses at most one operation for each bank in each cycle among
arrivals, peels and parity readout, and loads it into C0. Peels have priority
over arrivals on the decoder banks. A peel beat issued in t holds the READ
slot t of the solved bank and, 4 cycles later, the slots of its partner
operation, slot t+4 and write slot t+7. Slot t+4 is held for a WRITE too,
because the partner operation takes the bank's command slot in that cycle.
An arrival beat issues all it needs in one cycle: its row operation, its
diagonal operation, the forward push against an rx_out credit and the receive
FIFO pop.
A beat that needs no bank work, such as one of a duplicate or a stale parity,
only pops. A lossless stream of back-to-back packets issues one beat every 2
cycles with no bubble at packet boundaries.

4.12 Encoder
------------

The encoder owns E0, E1, the transmit FIFO, the tx_out stage and u_tx_records,
and never arbitrates with the decoder. tx_in framing is checked as on rx_in.
Errors add to TX_FRAME_ERR and the packet is still taken as 32 beats.

For each data packet at the head of the transmit FIFO, at position q = 8s + p,
each of its 32 beats issues in one cycle:

* on E0, context s, a WRITE when p = 0 and an XOR otherwise,
* on E1, context d = (s - p) mod 8, a WRITE when s = 0 and an XOR otherwise,
* ``cmd_txo_push`` against a tx_out credit and ``cmd_tx_pop``.

Its record is written into u_tx_records at {g[0], s, p}. It leaves on tx_out
with kind 0, group g, slot s, path p, length 0, the epoch and its record, and
TX_DATA counts it.

After the last beat of a packet, row R(g,s) is read out when p = 7 and
diagonal G(g,(7 - p) mod 8) when s = 7. When both apply, the row goes first. A
readout first forms the parity record, the XOR of the records of the members
below position L read from u_tx_records. It then issues 32 READs of the
context, each against a tx_out credit, whose data reach the tx_out stage in
t+5. The parity leaves with kind 1 (row) or 2 (diagonal), slot set to the row
or diagonal index, path 0, the epoch and the parity record. Its length is 64,
except for a parity sent by an early close, which carries L. TX_PARITY
counts it. No other push into the tx_out stage lands in the cycle of a READ's
push.

A group closes normally after the readouts of slot 7. It closes early with L
packets in two cases. The idle timeout closes it when ``ENC_TIMEOUT`` cycles
have passed since the sop of its last data packet issued, the group is not
empty, no packet is in progress on tx_in and the transmit FIFO is empty. A
flush closes it at the next boundary between packets on the issue side, once
no readout is running. A flush has no effect when the group is empty, or when
it arrives while a group closes, from the issue of the first beat of its 64th
packet, or from its early close, until g advances. An early close reads out
the partial row floor(L/8) when L mod 8 is not 0, then every diagonal not yet
sent that has a member below position L, in ascending order of d, each with
length L. Diagonal d's lowest position is (8 - d) mod 8. Then g advances and
s and p return to 0. Every parity of group g therefore leaves before the
first packet of group g+1.


5 Throughput
============

A receive data beat needs one XOR in its row bank and one in its diagonal
bank. A bank does one XOR every 2 cycles, with its reads in even and its writes
in odd slots, so the receive stream sustains one beat every 2 cycles. That is
675 million beats a second, or 691 Gb/s. A full group of 64 data and 16 parity packets
then takes 5,120 cycles (3.79 us), which carries 553 Gb/s of data against the
port's 400 Gb/s. A parity beat uses one bank.

A peel beat needs a READ in the solved bank and an operation in Co. Peels of
the current group take bank cycles from arrivals, while peels of an older group
at 4 banks run in the other pair. A peel in mode XOR or WRITE issues one beat
every 2 cycles, because its partner operation holds slots t+4 and t+7 of its
bank (section 4.11), and takes about 64 cycles plus its record phase of about
10. In mode NONE it issues one beat a cycle.

The transmit stream needs one XOR in E0 and one in E1 for every data beat, so
it also runs at one beat every 2 cycles. It pauses while each parity is read
out, for about 10 cycles of records and 32 cycles of READs. A full group takes
4,096 cycles of data and 16 readouts of about 42 cycles, at most 4,770 cycles
in all with tx_out_ready high, which carries at least 590 Gb/s of data.

The workload run of the testbench prints ``FIGURE rx_cycles_per_beat`` over a
sustained lossless receive stream, and it must be at most 2.0.


6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two clocks and two modes, listed below.

=====  ==========  =========================  ==============
Mode   core_clk    apb_clk                    Setting
=====  ==========  =========================  ==============
func   741 ps      10 ns, asynchronous        scan_en = 0
shift  10 ns       10 ns                      scan_en = 1
=====  ==========  =========================  ==============

Setup is signed off at SS and hold at SS and FF, with 5% OCV on cells and nets
and the uncertainties of section 1.1. The SRAM views are typical only, so they
carry a 10% derate, and every figure that rests on them is an estimate.

6.2 Clock latency budget
------------------------

The clock enters at the middle of the north edge. The top tree runs down the
centre region to the south channel, then east and west to a clock pin at the
middle of each slice's south edge. Every figure below counts from the block's
clock pin, at SS.

==================================  ========  =================  =============
Segment                             Target    Window             Limit
==================================  ========  =================  =============
Block pin to slice clock pin        280 ps    272.5 to 287.5 ps  all four
                                                                 within 15 ps
Slice pin to slice flops            260 ps    230 to 290 ps      60 ps skew
Slice pin to SRAM clock pins        230 to    up to 30 ps ahead  60 ps skew
                                    260 ps    of nearby flops
Block pin to any slice sink         540 ps    502.5 to 577.5 ps  650 ps
Block pin to top registers          540 ps    within 22.5 ps of  650 ps
                                              the slices' mean
==================================  ========  =================  =============

The slew at every clock pin must be at most 60 ps at the typical corner.

The 280 ps follow from the distance to the end slices. With the first outline
of section 8, the path from the block pin to slice 0's clock pin runs about 207
um down the centre, 404 um west and 10 um up, about 620 um in all. A repeated
M6 or M7 wire at SS covers 100 um in about 45 ps (12 ohm and 0.18 fF a micron
on M6, BUFx8 repeaters every 200 um), which gives 280 ps. Slices 1 and 2 lie
about 360 um from the pin and get about 120 ps of added delay to match.

The 260 ps inside a slice cover about 315 um of wire from the south-centre pin
to the far corners of the north band (about 140 ps) and about 120 ps of
fanout levels and clock gates for about 26,000 sinks. The window of plus or
minus 30 ps is the 60 ps skew limit of the slice.

A block sink then lies between 502.5 and 577.5 ps. The largest insertion is
72.5 ps under the 650 ps limit, which leaves room for the 5% late derate
(about 29 ps). The spread of 75 ps is 45 ps under the block skew limit of
120 ps, which covers OCV on the unshared branches and the top's own
registers. The top's registers are balanced to the slices' mean arrival, taken
from the slice's timing view, within 22.5 ps, so that a top register and a
slice's mean differ by at most 30 ps (section 9).

The SRAM clock pins may lead the flops around them by up to 30 ps. They
stand behind their clock gates (section 7) and the tree's buffer after each
gate, inside the same window. The
macros need 50 ps of hold on every input (55 ps with the 10% derate), and
their drivers sit beside the macro pins with a clock-to-output of about 28 ps
at FF. With the 8 ps hold uncertainty an input needs 35 ps of delay when the
clocks are equal. A lead of 30 ps covers all but about 5 ps, and delay cells
cover the rest. Without it, each of the 6,624 macro inputs of the block
(138 on each of 48 macros) would need about two delay cells, a large part of
the 7% hold-buffer allowance. The lead costs the flop-to-macro paths 30 ps of
setup, which they have to spare, and it helps the macro-to-flop paths.

The registers that a ready input feeds (read pointers and selects) are
the only ones with a deliberate offset. They stand beside the slice's clock
pin, where the tree's leaves come about 30 ps ahead of the mean, and the ready
inputs' setup window at SS has no room for that. The clock tree stage
therefore puts up to three clock buffers ahead of each of their leaves, until
they are at least 15 ps behind the flops' mean at SS. The ready inputs' hold
window at FF absorbs this (section 9.1). No other register gets an offset, and
no later stage changes it.

6.3 Resets
----------

Each domain has one active-low reset pin, ``core_rst_n`` and ``apb_rst_n``. The
pin clears a two-stage synchronizer asynchronously. The synchronized reset is
therefore asserted at once and released on the second clock edge after the pin
rises. The synchronizer flops are the only flops with an asynchronous reset and
are not scanned. Every other flop takes the synchronized reset as a synchronous
reset. The slices take theirs from a top register, one cycle later. Each ready
output is the AND of its register and the synchronized reset, so it falls as
soon as the pin is asserted. ``apb_pready`` is held low the same way while the
APB domain is in reset.

Both clocks must run during a reset. The minimum lengths are derived below.

Core reset, at least 8 core_clk cycles. The first edge after the pin falls can
meet the asynchronously asserted reset inside its setup window, so it is not
counted. At the second edge the top's registers are cleared and the slices'
reset register falls. A command already in the arbiter register then needs 6
cycles to reach its last SRAM write or stage push (section 3.5). Holding the
reset for 1 + 1 + 6 = 8 cycles lets any command issued just before the reset
end inside it, whichever stage it had reached, even where that stage holds no
valid bit of its own.

APB reset, at least 4 apb_clk cycles. The first edge is not counted, for the
same reason. The APB registers are cleared at the second. The two stages of
the APB side's synchronizer on the handshake request carry no reset, and they
need two more edges to hold the core's current level before the APB side acts
on it. That makes 1 + 1 + 2 = 4 cycles.

The configuration loop of section 6.4 recovers from a reset of any length.
The minimum lengths are what the testbench applies in its resets run.

6.4 Configuration and snapshot crossing
---------------------------------------

Configuration crosses from APB to the core, and counters cross back as a
snapshot, on one continuous four-phase handshake. The core drives req, which
resets to 1, and the APB side drives ack, which resets to 0. Each crosses
through a two-flop synchronizer. The core holds its snapshot register stable
while req is 1, and the APB side holds its configuration register stable while
ack is 1. The steps are listed below.

=====================================  =======================================
Side and condition                     Action
=====================================  =======================================
Core, req 1 and ack seen 1             takes the configuration, drops req
Core, req 0 and ack seen 0             reloads the snapshot, sets
                                       snap_hold_valid, raises req
APB, req seen 1 and ack 0              takes the snapshot, forms the epoch and
                                       loads the configuration register,
                                       raises ack
APB, req seen 0 and ack 1              drops ack
=====================================  =======================================

The snapshot holds the ten counters, the encoder epoch, the decoder's E and
E_valid, cfg_valid, restart_pending, the 2-bit number of the last flush the
core took and the 1-bit number of the last clear it took (clear_seen). The
configuration holds ``ENC_TIMEOUT``, ``DEC_TIMEOUT``, a 2-bit flush number, a
1-bit clear number, the epoch and a flag fresh. Both registers have no reset
and change only in the steps above, so a reset of one side never changes a
register that the other side may be sampling. The one exception is
snap_hold_valid, which a core reset clears at once. The APB side therefore
reads it through a two-flop synchronizer of its own (snap_valid_sync), and
every APB-side use of snap_hold_valid in this section, the copy enable
included, reads that one synchronized copy. A sample with it set takes a
valid snapshot.

snap_hold_valid rises at the reload that also raises req, and the two
synchronizers can resolve that edge one apb_clk cycle apart. The first
snapshot after a core reset can therefore be taken as invalid at its sample,
and the next one, a loop later, is then the first valid snapshot. This
delays the first configuration with an epoch, a pending FLUSH or CLEAR, and
the APB side's epoch by one loop. Every later snapshot until the next core
reset is valid, because snap_hold_valid has then been set for a whole loop.

Because req resets to 1, a core that leaves reset while ack is high takes the
configuration that is waiting, which may have been formed before its reset.
The core therefore takes the epoch only from its own snapshot. It takes the
epoch, clears restart_pending and sets cfg_valid only when fresh is set and
snap_hold_valid shows that it has reloaded its snapshot since its reset. Any
configuration that passes this test was formed from that snapshot.

The APB side forms the epoch and fresh from the snapshot it takes. With
snap_hold_valid and restart_pending both set, it advances its epoch by one and
sends fresh set. With snap_hold_valid set alone, it takes the encoder epoch
from the snapshot and sends fresh clear, which restores its copy after an APB
reset. With snap_hold_valid clear it keeps its epoch and sends fresh clear.
The APB side's epoch resets to 0, so after both domains are reset the
encoder's first epoch is 1.

The flush number sent is the core's last seen number from the snapshot, plus
one while a FLUSH is pending. A FLUSH is pending from its write until it is
sent with a valid snapshot. An APB reset alone clears the pending FLUSH and
therefore causes no flush. In the core, restart_pending resets to 1 and
cfg_valid to 0. At every capture the core takes both timeouts. It performs a
flush when the flush number differs from the last one it took, except at the
first capture after a core reset, which only records the number.

CLEAR (bit 2 of CTRL) clears the ten counters in the core and travels the
same way as a flush. A CTRL write with bit 2 set raises clear_request for one
apb_clk cycle. The request sets clear_pending only when neither clear_pending
nor clear_wait is set. Otherwise it is dropped, so a CLEAR written while a
clear is in flight joins that clear. With snap_hold_valid set, the clear number
sent is clear_seen from the snapshot XOR clear_pending. Without it the number
is 0, as the flush number is, and clear_pending and clear_wait keep their
values. The clear's registers act as listed below, at the handshake steps of
the first table.

=====================================  =======================================
Side and condition                     Action
=====================================  =======================================
APB, clear_request, clear_pending 0    sets clear_pending
and clear_wait 0
APB, req seen 1, ack 0 and             sends the clear number, loads
snap_hold_valid                        clear_wait with clear_pending and clears
                                       clear_pending
Core, req 1 and ack seen 1             sets clear_armed when the clear number
                                       differs from clear_seen, except at the
                                       first capture after a core reset, and
                                       loads clear_seen with the number
Core, req 0 and ack seen 0             reloads the snapshot with the counters
                                       and clear_seen, and when clear_armed is
                                       set clears every counter and
                                       clear_armed at the same edge
=====================================  =======================================

The clear therefore takes effect at the reload that closes the loop in which
it is sent, three steps after the send, and the snapshot taken at that edge
holds every event counted before it. Each counter registers its event pulse
(event_q) and adds it one cycle later. At the clear edge the lower 16-bit half
loads event_q instead of 0, so an event whose increment falls on that edge is
counted once, after the clear. The upper half clears, and its precomputed next
value returns to 1, as at reset. A core reset has priority over a clear and
sets clear_seen and clear_armed to 0. An APB reset sets clear_pending and
clear_wait to 0. After an APB reset the number sent is the core's own, so the
reset itself never causes a clear.

CLEAR_BUSY (bit 5 of STATUS) reads clear_request OR clear_pending OR
clear_wait, so the access after a CLEAR write already reads 1, and CTRL bit 2
always reads 0. The join test of a new request reads only clear_pending and
clear_wait. FREEZE holds only the ten counter copies seen by APB. The
copies are loaded at a sample with snap_hold_valid set when FREEZE is 0 or
clear_wait is set. An APB reset clears them to 0, and the reset term of their
enable only opens the clock gate for that. The snapshot that returns after a
clear was sent therefore loads the counter registers once even while FREEZE is
1, and they hold it while FREEZE stays 1. At that sample clear_wait takes
clear_pending, which outside a core reset is 0 because no request is taken
while clear_wait is set, so CLEAR_BUSY falls. The epoch, the decoder epoch,
E_valid and the configured flag of STATUS are taken from every valid snapshot.

The sample that meets a core reset sees the synchronized snap_hold_valid
either still set, with the snapshot from before the reset, or already clear.
clear_pending, clear_wait and the copy enable all see the same value, so
CLEAR_BUSY falls only at a sample that also loads the counter registers. A
configuration sent with an invalid snapshot carries flush and clear numbers
of 0. When the first snapshot after a core reset is taken as invalid, the
core has recorded the numbers of the configuration that it took first, so at
the next capture it can perform a flush and arm a clear that no write asked
for. Neither has an effect: the encoder's group is empty and the counters
have counted nothing since the reset, because the ready outputs stay low
until the core takes its first configuration with an epoch, one loop later.
The outcomes that software sees, and why they lose or double no event, are
given in the Kongur-FEC Interface Specification, section 7.3.

``rx_in_ready`` and ``tx_in_ready`` stay low until cfg_valid is set (R2-6).
After a reset of either domain alone, both sides agree again within one loop
(DR-5), and after a core reset the encoder restarts with a new epoch.

Each side acts on the third edge of its own clock after the other side's
signal changes, two for the synchronizer and one to act. A loop has two such
steps on each side and takes at most 4 apb_clk and 4 core_clk edges in each
half, 8 of each in all, which is about 86 ns with the nominal clocks. A write
reaches the core within two loops, about 0.2 us. The bounds for a clear
follow from the same steps and are given in the Kongur-FEC Interface
Specification, section 6.4. The first configuration after a core reset
needs up to three loops, because the first capture can come before the core
has reloaded its snapshot and then carries no epoch, and the first snapshot
that it reloads can be taken as invalid. At power-up, with both resets
released together, cfg_valid is set about 117 core_clk cycles after the
release, or one loop later when that snapshot is taken as invalid.


7 Scan and clock gating
=======================

Scan is full scan with muxed scan flops (ASAP7 SDFH), inserted after
synthesis. The flops are swapped after the floorplan and stitched by location
after a first global placement. Chains stay inside each level and inside one
clock domain, and none ends on a synchronizer's first stage. The chains are
listed below.

=========  ================  ======================  ==========================
Bit        Chain             Clock                   Flops
=========  ================  ======================  ==========================
0 to 3     slice 0 to 3      core_clk                every scan flop of the
                                                     slice
4          top core          core_clk                top flops on core_clk
5          top APB           apb_clk                 top flops on apb_clk
=========  ================  ======================  ==========================

In RTL the scan ports exist and ``scan_out`` is tied to 0. The reset
synchronizer flops are not scanned. ``scan_en`` reaches every scan flop through a buffer
tree and is the test enable of every clock gate. ASAP7's SDFHx1 has only an
inverted output, so chains invert along their length, and the shift
simulation accounts for it.

Every clock gate is the kit's ICG behind the wrapper ``fec_icg``. Clock gates
drive the write enables of FIFO entries, stage entries, bypass entries, operand
and result registers and tracker records, and the macro clocks. A macro draws
its clock energy on every edge, whether or not its enable is high, so each
bank's two macros and each record macro of the top take their clock from a
gate enabled by the macro's own enable. Synchronizers sit behind
``fec_sync`` and ``fec_rst_sync``, and the macros behind ``fec_sram_256x128``
and ``fec_sram_128x64``.


8 Floorplan
===========

8.1 Block outline
-----------------

The block is a rectangle of about 5:1 between the MAC to the north and the
transport engine to the south. As built it is 1,087.3 um by 220.9 um
(240,151 um2, against at most 245,000 um2). Its regions, from west to east,
are listed below with their first estimates; the built widths follow the
table.

=============================  ======================  ==========================
Region                         First estimate          Content
=============================  ======================  ==========================
West and east margins          13.5 um each            straps of the top grid
Slice 0 and slice 1            250.3 um by 195 um      upper edge 5.4 um below
                                                       the north edge
Channel between slices 0, 1    8 um (at most 12 um)    routing and power only
Centre region                  42 um by 195 um         top logic, the two 128x64
                                                       macros, clock entry at its
                                                       north end
Slice 2 and slice 3            as slice 0
Channel between slices 2, 3    8 um (at most 12 um)    routing and power only
South channel                  full width by 20 um     top clock trunk, command
                                                       bus and sideband
                                                       repeaters, straight
                                                       crossings of the slices'
                                                       south data pins
=============================  ======================  ==========================

The height is 5.4 um of north band, 195 um of slice and 20 um of south
channel. The north band holds eight rows above the slices' halo, for the
buffers of the rx_in and tx_out pins, and the south channel holds those of
the rx_out and tx_in pins. Each such buffer stands a third of the way from
the block pin to the slice pin, because sign-off wants a buffer at every
block port and the slice's own pin buffer lies inside its view. The width is four slices, two channels, the centre region and the two
margins. As built, the channels are 5.616 um and the centre region 48.816
um, so that the slices stand 12 and 14 M9 pitches apart (section 8.5). All four slices have orientation R0, because a mirrored slice would
reverse the byte-lane order of its pins. The top's logic fills the centre
region and, where it needs more room, the middle of the south channel.

8.2 Slice outline
-----------------

A slice's twelve macros (16.72 um by 84 um, pins on their west edge on M4)
stand in three mirrored pairs of columns, each column two macros high
(168 um). The west column of a pair is mirrored (MY), so the pins of both
columns face a 20 um channel between them that holds the pipelines of the
pair's two banks. From west to east a slice holds the pair for D0 and D1, the
spine with the receive and recovered FIFOs, the pair for D2 and D3, and the
encoder pair at the east edge. The receive data therefore stays in the west
half and the transmit data in the east half, under their own pins.

The width is three pairs of 16.72 + 20 + 16.72 um and a 90 um spine, 250.3 um
in all. The height is the 168 um column, 2 um of halo at each end, a north
band of 8 um and a south band of 15 um, 195 um in all. Two banks need about
2,100 um\ :sup:`2` of cells (about 2,360 flops each), so a 20 um channel of
168 um is filled to about 63%. The bands hold the following:

* the north band holds the rx_in capture register and the tx_out stage
  (about 2,300 flops),
* the south band holds the rx_out stage, the transmit FIFO beside the encoder
  pair, the tx_in capture and delay registers, the command input registers,
  the ready pointers and the clock pin (about 4,950 flops).

The outline follows from the synthesized area at 63% utilization. The height
stays at 195 um, set by the columns and bands, and the spine width is set from
the area. At 250.3 um by 195 um the slice holds about 20,100 um\ :sup:`2` of
standard cells at 63%. At ``DEC_BANKS`` below 4 the pair for D2 and D3 loses
its unused columns.

8.3 Column crossings
--------------------

Over a macro only M6 runs east to west in a slice. A 168 um column offers
2,625 M6 tracks at the 64 nm pitch, about 1,600 after the supply straps and
the router's derating. Each pair's channel holds its own operand select, so
only the receive FIFO head (256 wires) and the pair's merged read bus (256
wires) cross the inner column of each decoder pair, 512 wires in all, about a
third of the usable tracks. The floorplan keeps every column crossing under
half of the M6 tracks (DR-8). A crossbar in the spine fed by every decoder
bank would need 2,048 wires over one column, which do not fit.

8.4 Pins
--------

Every slice pin lies directly under or over its block pin, so the top joins
them by straight wires on one vertical layer. The rules are listed below.

=========================  ===================================  ==============
Pins                       Edge and order                       Count
=========================  ===================================  ==============
rx_in_data quarter         north, west half of the slice,       256 a slice
                           lowest byte lane west
tx_out_data quarter        north, east half, lowest lane west   256 a slice
rx_out_data quarter        south, west half, lowest lane west   256 a slice
tx_in_data quarter         south, east half, lowest lane west   256 a slice
Slice command, rx_out      middle of the slice's south edge     77 a slice
ready, clock, reset, scan
Slice tx_out_ready         north, between tx_out lanes 127 and  1 a slice
                           128
core_clk                   middle of the block's north edge     1
Sideband and ready of all  middle of the block's south edge,    466
four streams, APB, scan,   within 140 um
resets
=========================  ===================================  ==============

Quarter i of a 1024-bit port (bits 256i+255 to 256i) sits over or under slice
i. The slice's signal pins are on M5. A slice edge of 250 um carries 512 data
pins, one every 0.49 um, which is about ten M5 tracks a pin. The sideband and
ready pins of all four streams stand in the middle of the south edge with the
APB, scan and reset pins, below the centre region, on M5 and M7. Their 466
pins share about 5,100 M5 and M7 tracks, some eleven tracks a pin. Each
output stage's ready pin on a slice stands beside its stage and its data
lanes, so tx_out_ready enters the slice on the north edge and rx_out_ready on
the south edge. The block's tx_out_ready net therefore climbs the centre
region from the south edge and runs along the north band to the four slices.

8.5 Layers and power grid
-------------------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
The slice grid has M1 rails along the cell rows and M5 and M6 straps, and it
ends on M6, where its supply pins are. The M6 pins run the width of the slice,
VDD and VSS alternating every 2.7 um. The top's grid has straps on M7, M8 and
M9, reaches the slices' M6 pins through M7, and feeds the centre region's rows
in the same way as a slice. Its supply pins are the M9 straps.

The static IR-drop limit of 3% of the supply applies to each rail. Since the
drops of the two levels add, it is shared as 1% inside a slice, from its M6
pins to any cell, and 2% in the top grid, from the block's M9 pins to the
slices' pins. The top takes the larger share because its grid carries the
current of all four slices. Sign-off takes the drop at the typical corner, as
a share of its 0.7 V supply, so the top's share is 14 mV. The macros draw 3 mW
for each 256x128 and 1.5 mW for each 128x64, so 36 mW (51 mA) in each slice
and 3 mW (4 mA) in the top. The logic's power comes from the activity of the
workload run. A slice draws 123 mW in all, 176 mA, and the block 518 mW.

The top grid is sized from that current. The sign-off analysis feeds each
slice's current into the middle of each of its 36 M6 pins of a rail, 4.9 mA
a pin, so the 14 mV of the top's share allow about 2.9 ohm from a block pin to
the middle of any slice pin. An M6 pin of 0.288 um at 0.38 ohm a square has
1.3 ohm for each um, so the current must rise from the pin within about a
micron of the slice's centre line. The grid therefore stacks its straps there:

* A VDD and a VSS M7 strap of 0.544 um stand either side of each slice's
  centre line, 0.4 um from it, so each pin meets its M7 strap 0.13 to 0.67 um
  from its middle, and the via array between them has about 20 cuts
  (0.4 ohm).
* The M8 straps, 1.6 um wide at a pitch of 5.4 um, lie over the slices' M6
  pins of the same rail, so that each pin's current rises through M7 to M8 in
  one place. M8 and M9 carry power only, which leaves room for 59% of M8.
* A VDD and a VSS M9 strap of 1.6 um stand either side of each centre line,
  so M8 carries the current less than 2 um to a block pin.
* The slices stand 259.2 um apart across a channel and 302.4 um across the
  centre region, 12 and 14 times the M9 pitch of 21.6 um, so one M7 and one M9
  pitch serve all four slices. The channels are 5.6 um and the centre region
  48.8 um wide.

Along this path the estimate is about 0.3 ohm of M6, 0.4 ohm of V6, and under
0.3 ohm of M7, V7, M8 and V8 together, about 1 ohm, or 5 mV at 4.9 mA. The
other M7 straps, every 10.8 um, take a share of each pin's current. The slices'
own drop from their M6 pins is checked by each slice's sign-off with the pins
as ideal sources.


9 Partition I/O budgets
=======================

9.1 Method
----------

Port budgets count from the mean clock arrival at the registers of the level
that is timed. The top's own ports take the block budgets of section 1.1
unchanged, since they are the block's ports. A slice input's budget is the
delay outside the slice, counted from the slice's own mean. It is the sum of
three parts:

* the block budget of the port or, for a port fed by a top register, that
  register's clock-to-output (70 ps at SS),
* the top's wire and buffers between the block pin or register and the slice
  pin, at SS,
* the clock latency difference between the reference outside and the slice's
  mean.

All slices are the same hardened layout, so their means differ only by the
spread of their clock pins, 15 ps. The block's mean lies within that spread,
so the difference is 15 ps for ports that come from block pins. For the
command bus it is 30 ps, because a top register lies within 22.5 ps of the
slices' mean and a slice's mean within 7.5 ps of it. An output's budget is
formed in the same way. Repeated wire is taken at 45 ps for 100 um
(section 6.2), and a port buffer of the top at 25 ps.

Each minimum is the difference alone with no credit for any top delay, which
gives -15 ps on every port. The command bus would allow -2 ps with the top
register's 28 ps clock-to-output at FF, and takes the same -15 ps.

The two ready inputs are the exception. Their window inside the slice is
too narrow to take both a minimum of -15 ps and a maximum that leaves about
100 ps, because 5% OCV on about 240 ps of slice latency costs some 35 ps at
SS and 30 ps at FF. Their minimum therefore counts the top's shortest ready
path, which runs at least 120 um from the block pin to the ready pin of
slice 1 or 2 behind the pin buffer, 45 ps at FF. Less the 15 ps of clock
difference, that gives a minimum of +30 ps in both modes. The top's own
sign-off holds this, because it times the ready paths against the hold
checks of the slice's timing views, and flat timing confirms it.

Inside the slice the ready registers are clocked behind the mean (section
6.2), so their shortest paths, the input buffer and one gate, have only a few
ps of hold at SS. An ECO step on the routed slice gives the gate that drives
such a register its LVT twin, about 6 ps slower, where the hold slack is under
4 ps and the setup slack over 10 ps. The twin has the same footprint, so no
wire changes.

9.2 Slice budgets
-----------------

The slice budgets and their parts are listed below. The last column holds the
values of the slice's sign-off configuration, as input_ns or output_ns
[min, max]. The period less 22 ps of uncertainty and the budget leaves the time
shown for the path inside the slice.

==========================  ====  =========  =========  =======  ================  =========
Ports                       Dir   Outside    Top path   Clock    Budget [min,      Inside
                                                        diff.    max] (ns)
==========================  ====  =========  =========  =======  ================  =========
rx_in_data                  in    260 ps     25 ps      15 ps    [-0.015, 0.300]   419 ps
tx_out_data                 out   260 ps     25 ps      15 ps    [-0.015, 0.300]   419 ps
rx_out_data                 out   330 ps     30 ps      15 ps    [-0.015, 0.375]   344 ps
tx_in_data                  in    330 ps     30 ps      15 ps    [-0.015, 0.375]   344 ps
rx_out_ready                in    330 ps     240 ps     15 ps    [0.030, 0.585]    134 ps
tx_out_ready                in    260 ps     240 ps     15 ps    [0.030, 0.515]    204 ps
cmd_*, core_rst_n           in    70 ps      350 ps     30 ps    [-0.015, 0.450]   269 ps
==========================  ====  =========  =========  =======  ================  =========

The scan ports (scan_en, scan_in, scan_out) take half of the period in either
mode, as input_pct and output_pct [0, 50], as the block's own scan ports do.
The top's scan wiring uses well under 1 ns of the 5 ns that this leaves in
shift.

The data ports cross only the 5.4 um north band or the 20 um south channel, so
their top path is the port buffer with a few ps of wire. rx_out_ready runs
from the south-centre pins through the south channel to the middle of each
slice's south edge. For slices 0 and 3 that is about 420 um, or 189 ps of
repeated wire, plus the pin buffer and the branch buffers, 240 ps in all.
tx_out_ready enters at the same south-centre pins, climbs the centre region,
about 215 um, and runs along the north band to the middle of each slice's
tx_out lanes (section 8.4). The 134 ps left inside the slice hold the input buffer, one gate and one select
ahead of the read pointer and select registers beside the pin, about 95 ps.
The data outputs leave through one 2:1 select behind those registers, well
inside their 344 ps. The
command bus has about 215 ps of wire and branch buffers to slices 0 and 3.
The top is allotted 350 ps for it, which leaves room for detours in the
south channel, and the slice's 269 ps are ample for an input register beside
the pins.


10 Verification and sign-off
============================

10.1 Reference model and vectors
--------------------------------

The Python reference model of the encoder and decoder follows sections 2 and
4 at packet level, one event at a time in arrival order, each peel completing
before the next arrival. That is the reference order. It generates the
vectors in tests/cases, each a packet list in rx_in order with the set of
packets that rx_out must deliver. Every scenario is chosen so that the
delivered set does not depend on cycle timing.

10.2 Model checking
-------------------

The accumulator update order and the bank pipeline are model-checked in
Murphi ahead of their RTL. The tracker model covers states, member
bits, parity, claims, peels and their cascades, eviction by newer groups,
locks, arrival_busy, protection, DEAD contexts and the newer-group rule for
peels, at the smallest size at which requests collide. A message that a state
does not expect is an error. It checks that no packet is delivered twice, that
every delivered packet equals its original, that no accumulator mixes two
groups, and that no state deadlocks. The bank pipeline model follows B0 to B3,
the six bypass entries and the reservation rule cycle by cycle, with operations
at every spacing, and checks every word and every READ against issue order.
Each counterexample, including those found on deliberately broken variants,
becomes a directed case of the review run. The models' own notes give their sizes, run times,
state counts and what they leave out.

10.3 Testbench runs
-------------------

The self-checking testbench of fec_top is written from this specification and
the Kongur-FEC Interface Specification. Every run checks that each rx_out
packet equals one that was sent, in payload, record and header, that none is
delivered twice, that each packet that must arrive does, and that tx_out
parities equal the XOR of their members. The runs are listed below.

=============  ==============================================================
Run            Content
=============  ==============================================================
workload       sustained lossless receive stream with encoder traffic, prints
               FIGURE rx_cycles_per_beat and gives the activity for power
loopback       encoder output with losses, reordering, duplicates and late
               copies fed back into the decoder, and an encoder-side core
               reset in mid-group
short          short groups closed by the idle timeout and by FLUSH, with
               losses in their last slot, and eight short groups whose
               length falls at a member of diagonal 0, which only that
               diagonal can rebuild
backpressure   rx_out_ready and tx_out_ready toggled through every cycle of a
               parity readout and of a peel, and groups in which every row,
               then every diagonal, of both bank pairs rebuilds one packet
               alone
resets         each reset alone in traffic, accesses in the first cycle after
               each reset, resets at their minimum length alone and together
               at every offset of a configuration transfer
review         directed cases of the design review, R3-2 and R3-4, each Murphi
               counterexample by name, and peels whose partner operations
               meet a streaming parity at every bypass entry
vectors        the scenarios of tests/cases against their expected sets
apb            every register, reset values, pslverr, FREEZE, FLUSH and
               counters, framing errors on beats 30 and 31, complete
               equations abandoned without counting, and counters that read
               the same over eight idle snapshots
=============  ==============================================================

Every run also checks that apb_pready is low at the first apb_clk edge after
apb_rst_n rises and high from the second on.

10.4 Sign-off
-------------

Sign-off runs the installed ``signoff`` command on both levels, with the
configurations ``signoff/fec_slice.toml`` and ``signoff/fec_top.toml``, each
including its locked limits file. The project's own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels at both corners,
the clock arrival report by sink class (flops and SRAM pins, per slice and
top), the hold-buffer share, the Vt mix, and the layout check of utilization,
keep-outs, pin sides, macro orientation, chains, layers and channel widths.
Which tool runs each step is listed in the tools folder's README.

Figures that rest on the typical-only SRAM views, or on a slice's abstract in
place of its layout, are marked as estimates wherever they are reported.

10.5 Four-state simulation
--------------------------

The four-state run starts fec_top with every register and memory word
unknown and every input known. Both resets are asserted at time 0 and held
for their minimum lengths (section 6.3), so the core leaves reset first. A
second run holds core_rst_n for 100 cycles, so the APB side leaves reset
first. Once the input ready outputs rise, one data packet is sent on rx_in
and one on tx_in, four registers are read (one of them unmapped) and FLUSH is
written, so tx_out carries the data packet with its row and diagonal parity.
Each run lasts 1,000 core_clk cycles after the core reset ends.

The outputs are checked as listed below, from the second edge of their clock
after the reset is asserted.

==============================================  ===================================
Outputs                                         Must be known
==============================================  ===================================
rx_in_ready, tx_in_ready                        in every core_clk cycle
valid, sop and eop of rx_out and tx_out         in every core_clk cycle
apb_pready, apb_pslverr                         in every apb_clk cycle
rx_out packet fields and rx_out_data            while rx_out_valid is 1
tx_out packet fields and tx_out_data            while tx_out_valid is 1
apb_prdata                                      at the edge that completes a read
==============================================  ===================================

scan_out is not checked, because it has no function while scan_en is 0. The
run is made on the RTL and on the final netlists of both levels with the
kit's cell models. Each is first made on a copy in which a register behind
rx_out_valid is broken, and that copy must fail. The tx_out packet fields are
unknown between packets after power-up until both header entries of the
encoder have been written once, which the interface allows because
tx_out_valid is low.

10.6 RTL freeze
---------------

The RTL is frozen from this revision on. The last changes before the freeze
were the ones that the routed runs called for: the encoder takes tx_out_ready
as the last select of its output counts, and the stale-packet rule of R3-4.
A later change of the RTL needs a reason from a report, a review or a failing
test, named in its commit and in a run record.

The first change after the freeze made the slice's output stages leave
through two head registers (section 3.6, review case R4-1). Its reason is
the flat timing report of run 006, which missed setup at the read pointers.
Because the change reshapes the slice's timing at the ready and data ports,
both levels were rebuilt from synthesis with it (run 007) rather than
patched as an ECO, and every check of section 10 was run again on it.

The counter clear (CTRL.CLEAR, review cases R6-1 to R6-12) was made in
release 1.2 as an ECO on the routed top of release 1.1 (run 020), with its
RTL change as a patch. Since release 1.3 it is part of the RTL, together
with the mends of review cases R7-1 to R7-3, and both levels are laid out
anew from that RTL with the pin plan of review case R7-4 (run 021).
