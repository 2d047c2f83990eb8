Run 007: output stages, top power grid and pin plan
===================================================

1 Flat timing and the output stages
-----------------------------------

Flat timing of commit ``4c39450``, rebuilt on this machine, missed setup at
SS by 3.9 ps on 135 endpoints and hold at FF by 5.2 ps on one. The setup ends
were the slices' ``rx_out_data`` and ``tx_out_data``. Each data port was an 8:1
read of the output stage steered by the read pointer, which the late ready
input writes. The read pointer therefore stood between the ready input's
budget and the data output's budget, and an ECO step clocked it about 20 ps
late to trade one against the other.

The output stage now holds the head word in two registers that take turns
(specification section 3.6, review case R4-1). The hidden one loads the word
behind the head from registers alone, and a ready only flips a select. The
ready meets five registers, and each data bit leaves through one 2:1 select.
The clock-skew ECO step was removed. Four structures were tried at the slice,
each judged at detailed route in the layout flow:

=======================================  ===========  ==========================================
Structure                                Setup (SS)   Cause of the worst path
=======================================  ===========  ==========================================
One head register, clock-gated by        -120.6 ps    the gates' clock pins 100 ps ahead of the
the ready, 8 groups                                   mean, 37 ps gate setup
One head register, ready as the last     -188.1 ps    ready to 257 loads through 5 gates, clock
select of 256 flops                                   43 ps ahead of the mean
Two head registers, 16 select copies     -85.4 ps     ready to 20 loads, clock 47 ps ahead
Two head registers, 1 select, ready      +10.7 ps     kept
registers 15 ps behind the mean
=======================================  ===========  ==========================================

The ready registers stand beside the slice's clock pin, where the tree's
leaves come early. The clock tree stage now puts up to three buffers ahead of
their leaves until they are 15 ps behind the flops' mean (specification
section 6.2). Their shortest paths were then left with 0.1 ps of hold, which
sign-off read as -2.6 ps at SS:

.. code-block:: text

   fail hold/func/SS: -0.002628 ns (at least 0), rx_out_ready to
     u_rx_out_stage.u_read_pointer.read_pointer[0]$_SDFFE_PP0P_/D

An ECO step (``eco/fec_slice/10_ready_hold.tcl``) gives the gate driving such
a register its LVT twin where setup can spare it. A 17 ps buffer, tried first,
took setup to -1.2 ps. The twin costs about 6 ps on both paths.

The slice's ``tx_out_ready`` pin moved to the north edge, amid its lanes and
beside the tx_out stage, since with the pin on the south edge the select ran
200 um to the north data pins and flat setup missed by 7.7 ps on
``tx_out_data`` of slices 0 and 1.

2 Top power grid
----------------

The top's whole sign-off run of run 006 read 4.59% on VDD and 4.0% on VSS
against 2%. Rebuilt on this machine, the drop read 1.38% and 1.83%, because
with no slice sign-off run the analysis had no power for the slices. Given
123.25 mW a slice (``macro_mw``, in a trial configuration), it read 4.59%
again, at each slice's centre. The current files show how the command feeds a
slice: it spreads the slice's 176 mA over its 36 M6 pins of each rail and
injects each share in the middle of the pin. From there the current ran
along 4 to 7 um of 0.288 um M6 to the nearest M7 strap:

=================================  ==========================  ==========================
Figure (VDD, slice 2 or 0)         Before (10.8 um M7 pitch)   After (stacked straps)
=================================  ==========================  ==========================
Worst drop                         4.59% (32.1 mV) at          0.98% (6.83 mV) at
                                   u_slice2 (691.0, 116.7)     u_slice0 (133.3, 119.0)
Worst drop, VSS                    4.00% (28.0 mV)             0.99% (6.90 mV)
M6 current into the centre point   176 mA over 72 segments     176 mA over 72 segments
Largest drop along one M6 segment  22.2 mV (6.7 um)            taken by the M7 pair at the
                                                               centre (151 mA through V6
                                                               within 1.5 um of it)
=================================  ==========================  ==========================

The grid was redesigned from that current (specification section 8.5): an M7
and an M9 pair straddle every slice's centre line, M8 straps lie over the
slices' M6 pins, and the slices stand 12 and 14 M9 pitches apart. The slices'
M6 pins now alternate VDD and VSS every 2.7 um, so that the 1.6 um M8 straps
can cover them. The after figures come from a trial sign-off IR run on the
layout of the first commit of this run with 123.25 mW a slice. The whole
sign-off run in section 5 takes the slices' power from their own run.

3 Pin plan and congestion
-------------------------

The top's global route of run 006 ended with 1,297 overflowed tracks in the
south channel under the centre region, where 466 sideband, APB, scan and
reset pins stood in 120 um. The MAC's sideband and ready pins (206) now stand
on the north edge beside the clock pin, since the MAC lies to the north, and
the transport engine's 260 on the south edge. The centre region is 6.5 um
wider. Global route now ends with 3 to 5 overflowed tracks.

4 Hold cells at the slice
-------------------------

With the new stages, the slice's hold cells rose to 7.2% to 8.3% of its cell
area across layouts (limit 7%). Most sit on the scan inputs. Three attempts:

=================================================  ===============  ============
Attempt                                            Hold cells       Setup (SS)
=================================================  ===============  ============
Tree skew target 15 ps in place of 25              7.6%             -2.9 ps
Hold margin 3 ps on the global routes              9.7%             -12.0 ps
No hold margin after detailed routing              7.2%             +10.7 ps
No hold repair after detailed routing, one delay   6.7%             see below
cell a short endpoint in an ECO step
=================================================  ===============  ============

The repair on detailed routes had inserted about 3,800 delay cells for 430
endpoints that missed by under 4 ps. The ECO step
(``eco/fec_slice/20_hold_cells.tcl``) gives each endpoint under 3 ps one delay
cell, with the router's exact extraction, 2,521 cells in all.

5 Top clock tree
----------------

With the new slices, the top's tree came out in two ways. At a skew limit of
25 ps it held back about 47 ps for what routing adds and balanced the top's
registers against the slices' latest insertion: the registers came out at
620 ps at SS, 100 ps later than before, and sign-off setup missed by 17.5 ps.
At 30 ps the same happened; at 35 and 40 ps the tree came out short, with the
top's registers 26 to 28 ps ahead of the slices' mean, past the 22.5 ps of
specification section 6.2, and flat hold missed by 6.1 ps at the block
outputs that top registers drive. The limit is now 40 ps, the cell ahead of
each slice clock pin is gone, and the clock tree stage puts one buffer at the
head of the one branch that reaches no slice. The top's registers then sit at
520.0 ps mean at SS against 533.8 ps in slice 0.

6 Flat timing before and after
------------------------------

The flat figures of the block (``make flat-timing``, both netlists with their
parasitics) are listed below. Before is commit ``4c39450`` rebuilt on this
machine; after is commit ``3485026``.

===========================  ==============================  ==============================
Figure                       Before                          After
===========================  ==============================  ==============================
Setup at SS                  -3.92 ps, 135 endpoints (read   +20.8 ps, none failing
                             pointers to rx_out_data and
                             tx_out_data)
Hold at SS                   passed                          +7.0 ps
Hold at FF                   -5.24 ps, 1 endpoint            +2.7 ps, none failing
                             (rx_out_ready into the top)
Setup at FF                  passed                          +143.8 ps
===========================  ==============================  ==============================

7 Sign-off
----------

The figures of the final layouts are in the README's targets table and in
runs/signoff.csv, from the whole sign-off runs of the commit that the README
names.
