Run 005: slice ready paths and the first routed top
===================================================

1 Slice ready paths (DR-9)
--------------------------

Run 003 left seven read-pointer endpoints behind ``rx_out_ready`` at -7.9 ps
of setup at SS and -17.3 ps of hold at FF. The sum of the two slacks is the
width of the window that the ready budget leaves, less what OCV takes.
Reading the paths showed where the window goes:

==============================================  ===========
Part of the window                              ps
==============================================  ===========
Period less budget [-15, 585] and uncertainty   119
Setup and hold times                            -35
OCV at SS (early capture, late reference)       -36
OCV at FF (late capture, early reference)       -30
Path delay spread between SS (70) and FF (38)   -32
Read pointers' offset from the mean             -11
Sum of setup and hold slack                     -25
==============================================  ===========

No placement of the gates can close this. Two changes followed, both
written into the specification (sections 6.2 and 9.1):

* The ready inputs' minimum now counts the top's shortest ready path, at
  least 45 ps at FF from the block pin to slice 1 or 2, so the slice budget
  became [+0.030, 0.585] for ``rx_out_ready`` and [+0.030, 0.515] for
  ``tx_out_ready``, +30 ps in shift mode. The top's sign-off holds the top
  to it through the hold checks of the slice's timing views.
* An ECO step on the routed slice (``eco/fec_slice/10_ready_skew.tcl``)
  puts one clock buffer ahead of the read pointers' clock pins wherever
  they arrive ahead of the flops' mean. It found three leaves and buffered
  all three, which moves the pointers about 20 ps behind the mean at SS.

The router's own final report reads the output-data paths of the read
pointers at -16.7 ps after the change, because it picks another register as
the mean reference. Sign-off, which is the judge, reads them as met. The
results of ``signoff run --only slack,electrical,clocks`` before and after
are listed below.

=========================  ==================  ==================
Figure                     Run 003             Run 005
=========================  ==================  ==================
Setup WNS at SS            -7.9 ps (7 ends)    +8.8 ps
Hold WNS at FF             -17.3 ps (4 ends)   +0.3 ps
Hold WNS in shift mode     -2.3 ps             +0.3 ps
Electrical checks          13 of 13            13 of 13
Clock checks               10 of 10            10 of 10
=========================  ==================  ==================

The worst setup path is still a ready path (``read_pointer[1]``), and the
worst hold path now lies in the transmit FIFO. The pending rows of the
slice's slack were removed.

2 First routed top
------------------

The top was taken from the routed slice's views (LEF and one timing view a
corner, each written in a session of its own) through the clock tree,
routing and GDS. Three faults of the first pass were found in the reports
and fixed before the next:

* The port step put the buffers of the 4,096 data ports wherever there was
  room, which was the centre region, so each data net ran from a slice pin
  to the centre and back. Global routing overflowed by 8,929 tracks.
  Leaving those ports unbuffered failed sign-off's port-buffer check,
  because the top sees the slice as a macro. Each data port now gets its
  buffer a third of the way from the block pin to the slice pin. The north
  band grew from 2.16 um to 5.4 um, so that eight rows stand above the
  slices' halo.
* The slices' scan inputs were timed at the core period in functional mode,
  because the slice's timing view keeps its scan arcs. With ``scan_en`` held
  at 0 a scan input reaches no register's data, so their setup paths count
  in shift mode alone (a written exception in ``fec_top_func.sdc``).
* The tree balanced the top's registers against the slices' latest
  insertion. One buffer ahead of each slice clock pin brings the slices'
  mean nearer the top's registers.

=============================  ==================  ==================
Figure                         First pass          Second pass
=============================  ==================  ==================
Global route overflow          8,929 tracks        501 tracks
Router DRC after detailed      0                   0
Sign-off port buffers          4,096 ports bare    passed
Sign-off setup WNS at SS       -33.8 ps (43 ends)  -6.5 ps (3 ends)
Sign-off hold WNS at FF        met                 +2.1 ps
=============================  ==================  ==================

The three remaining setup endpoints are ``rx_out_ready`` into slice 3. The
top's ready path to slice 3 takes 204 ps of the 240 ps allotted, and the
top's registers lie about 20 ps after the slices' mean at SS.

3 Not checked
-------------

Flat timing, the whole sign-off runs and IR drop of these layouts are in
later records.
