Run 004: top placement after the stale-packet rule
==================================================

The decoder's decision for a data packet that meets a newer group was
changed (review case R3-4), and the top was synthesized and placed again on
commit b2fdbe7. The slice was unchanged and kept its run 003 databases.

==========================  ===========  ===========
Figure                      Run 002      Run 004
==========================  ===========  ===========
Top synthesized cells       25,178       25,616
Top registers               7,572        7,572
Top cell area               4,787 um2    4,694 um2 (synthesis)
Top WNS at placement (SS)   +9.1 ps      +21.1 ps
Top TNS at placement        0            0
==========================  ===========  ===========

The synthesis estimate before placement read 22 ps short of 741 ps, and
placement with repair met it. Clocks were ideal, and the top was not routed.
