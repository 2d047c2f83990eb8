Sign-off report excerpts
========================

1 Slice, whole run
------------------

The lines below are copied from the sign-off command's output of the whole
run of the slice (``signoff run signoff/fec_slice.toml --record``) on commit
``851751c``. Its figures stand in ``runs/signoff.csv``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  placement    4 of 4 items passed, 39 s
  PASS  structure    6 of 6 items passed, 55 s
  PASS  grid         7 of 7 items passed, 62 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  lvs          7 of 7 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 394 s
  PASS  parasitics   3 of 3 items passed, 465 s
  PASS  electrical   13 of 13 items passed, 465 s
  PASS  corners      11 of 11 items passed, 469 s
  PASS  slack        36 of 36 items passed, 474 s
  PASS  crossings    2 of 2 items passed, 478 s
  PASS  macros       7 of 7 items passed, 654 s
  PASS  rtl          6 of 6 items passed, 962 s
  PASS  coverage     3 of 3 items passed, 1030 s
  PASS  bench        11 of 11 items passed, 1159 s
  PASS  routing      6 of 6 items passed, 1207 s
  PASS  exceptions   3 of 3 items passed, 1570 s
  PASS  constrained  19 of 19 items passed, 1571 s
  PASS  clocks       10 of 10 items passed, 1572 s
  PASS  sdc          20 of 20 items passed, 1572 s
  PASS  power        3 of 3 items passed, 1620 s
  PASS  gatesim      16 of 16 items passed, 1766 s
  PASS  ir           2 of 2 items passed, 1836 s
  PASS  drc          3 of 3 items passed, 2095 s
  PASS  mutants      2 of 2 items passed, 2137 s
  SIGNOFF PASS fec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Notes of that run that limit what it shows:

* DRC ran the deck on 104 of the die's 520 windows, and 49,362 markers lie in
  12 rules that stock blocks break too, which the command does not judge.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs have no layout and are
  taken as their LEF pins.
* Paths that touch the SRAMs, and their power and IR drop, rest on
  typical-only views and are estimates.
* IR drop is static, with VDD and VSS fed over their 36 pin shapes on M6
  (0.88% against the slice's share of 1%).

Figures of the run: setup slack +11.2 ps, hold slack +0.3 ps, power
123.25 mW, 58,895 synthesized cells, 14,968 um2 of cell area, 789,760 um of
wire.

2 Top, slack and structure
--------------------------

``signoff run signoff/fec_top.toml --only slack,structure`` on the routed top
of commit ``b02f911``, with the slices timed by their views::

  PASS  structure    6 of 6 items passed
  PASS  slack        42 of 42 items passed
  figures: period_ns=0.741 setup_slack_ns=0.008034 hold_slack_ns=0.004413

The whole run of the top is recorded in run 006 where it finished.
