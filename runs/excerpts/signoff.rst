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

3 Top, whole run
----------------

The whole run of the top (``signoff run signoff/fec_top.toml --record``) on
commit ``bf8d27f``. The crossing entry for the slices' scan inputs was added
after it, and ``--only crossings`` then passed; the IR drop stands in
``signoff/pending``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 31 s
  PASS  placement    4 of 4 items passed, 32 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  design       14 of 14 items passed, 61 s
  PASS  parasitics   3 of 3 items passed, 378 s
  PASS  bench        12 of 12 items passed, 401 s
  PASS  electrical   13 of 13 items passed, 402 s
  PASS  slack        42 of 42 items passed, 403 s
  PASS  corners      11 of 11 items passed, 406 s
  FAIL  crossings    4 of 5 items passed, 408 s
  PASS  equiv        6 of 6 items passed, 449 s
  PASS  lvs          7 of 7 items passed, 770 s
  PASS  routing      6 of 6 items passed, 790 s
  PASS  macros       11 of 11 items passed, 884 s
  PASS  rtl          6 of 6 items passed, 942 s
  PASS  power        4 of 4 items passed, 1029 s
  PASS  coverage     3 of 3 items passed, 1162 s
  FAIL  ir           0 of 2 items passed, 1240 s
          fail drop/VDD: 4.5916 % (at most 2), 32.1 mV at u_slice2 (690.984, 116.727)
          fail drop/VSS: 4 % (at most 2), 28 mV at u_slice2 (690.984, 116.343)
  PASS  gatesim      16 of 16 items passed, 1385 s
  PASS  clocks       16 of 16 items passed, 1917 s
  PASS  exceptions   3 of 3 items passed, 1917 s
  PASS  constrained  19 of 19 items passed, 1918 s
  PASS  sdc          21 of 21 items passed, 1921 s
  PASS  mutants      2 of 2 items passed, 2306 s
  PASS  drc          3 of 3 items passed, 3490 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fec_top (not signed off): 27 passed; failed: crossings, ir; not applicable: frozen, antenna, rebu
