Sign-off report excerpts
========================

1 Excerpts
----------

The lines below are copied from the sign-off command's output. The early and
function runs come from the CI run of commit 5872c51 on a clean clone, where
the lock check has no locked folder beside it and reads "not applicable". The
slack run comes from run 003 of the slice (commit 52f0200).

Slice, early run on the placed DEF (``make early-slice``)::

  PASS  placement    2 of 2 items passed, 7 s
  PASS  exceptions   3 of 3 items passed, 160 s
  PASS  constrained  19 of 19 items passed, 160 s
  PASS  sdc          20 of 20 items passed, 161 s
  SIGNOFF PARTIAL fec_slice (not signed off): 4 passed

Top, early run on the placed DEF (``make early-top``)::

  PASS  placement    2 of 2 items passed, 5 s
  PASS  constrained  19 of 19 items passed, 104 s
  PASS  exceptions   3 of 3 items passed, 104 s
  PASS  sdc          21 of 21 items passed, 106 s
  SIGNOFF PARTIAL fec_top (not signed off): 4 passed

Top, function checks (``make function-top``)::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        12 of 12 items passed, 62 s
  OPEN  mutants      1 of 2 items passed, 519 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  figures: bench_rx_cycles_per_beat=1.998

Slice, routed, ``--only slack,electrical,clocks`` (verdict FAIL on slack),
figures from its report:

=========================  ==========  ==========  ==========
Figure                     SS          TT          FF
=========================  ==========  ==========  ==========
Setup slack, func          -7.9 ps     +30.2 ps    +46.6 ps
Hold slack, func           -9.3 ps     -15.4 ps    -17.3 ps
Hold slack, shift          +5.7 ps     -0.4 ps     -2.3 ps
Mean clock arrival         238.9 ps    184.5 ps    155.7 ps
=========================  ==========  ==========  ==========

Clock skew was 30.2 ps and port skew 16.9 ps. The electrical (13 of 13) and
clock (10 of 10) checks passed.
