Sign-off report excerpts
========================

The lines below are copied from the output of ``make signoff`` run once from
a clean checkout of commit ``87045a4``, the release run of release 1.0 (run
009). The checkout had no locked limits beside it, so the command's ``lock``
check was not applicable there; ``make lock`` in the repository gives LOCK
PASS. Both runs' figures stand in ``runs/signoff.csv``.

1 Slice, whole run
------------------

``signoff run signoff/fec_slice.toml -j 4 --record``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 47 s
  PASS  placement    4 of 4 items passed, 50 s
  PASS  structure    6 of 6 items passed, 62 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  design       14 of 14 items passed, 139 s
  PASS  lvs          7 of 7 items passed, 321 s
  PASS  equiv        6 of 6 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 432 s
  PASS  crossings    2 of 2 items passed, 519 s
  PASS  macros       7 of 7 items passed, 572 s
  PASS  rtl          6 of 6 items passed, 574 s
  PASS  bench        11 of 11 items passed, 1429 s
  PASS  parasitics   3 of 3 items passed, 1749 s
  PASS  electrical   13 of 13 items passed, 1749 s
  PASS  slack        36 of 36 items passed, 1754 s
  PASS  corners      11 of 11 items passed, 1754 s
  PASS  power        3 of 3 items passed, 1755 s
  PASS  routing      6 of 6 items passed, 2232 s
  PASS  ir           2 of 2 items passed, 2662 s
  PASS  exceptions   3 of 3 items passed, 3022 s
  PASS  clocks       10 of 10 items passed, 3024 s
  PASS  constrained  19 of 19 items passed, 3024 s
  PASS  sdc          20 of 20 items passed, 3024 s
  PASS  gatesim      16 of 16 items passed, 3096 s
  PASS  drc          3 of 3 items passed, 3642 s
  PASS  mutants      2 of 2 items passed, 3784 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Notes of that run that limit what it shows:

* DRC ran the deck on 104 of the die's 520 windows, and the markers in rules
  that stock blocks break too are not judged by the command.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs have no layout and are
  taken as their LEF pins.
* Paths that touch the SRAMs, and their power and IR drop, rest on
  typical-only views and are estimates.
* IR drop is static, with VDD and VSS fed over their 36 pin shapes on M6
  (0.85% on VDD and 0.83% on VSS against the slice's share of 1%).
* Three mutants were set aside by the command's rule and redrawn (one of
  all, two of control). Four of the 30 survive, and three of the 20 control
  mutants; the survivors lie in the bank bypass, ``rx_push_q`` without its
  reset and ``b2_busy`` stuck at 1 (listed as weaknesses in the README).

Figures of the run: setup slack +8.6 ps, hold slack +1.3 ps (SS; +2.6 ps at
FF), power 127.9 mW, 62,844 synthesized cells, 15,686 um2 of cell area,
830,977 um of wire, mutants 26 of 30 and 17 of 20, coverage 100% of the
slice's lines and branches.

2 Top, whole run
----------------

``signoff run signoff/fec_top.toml -j 4 --record``, after the slice's run,
with each slice at the power of that run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  design       14 of 14 items passed, 61 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 239 s
  PASS  crossings    6 of 6 items passed, 482 s
  PASS  parasitics   3 of 3 items passed, 523 s
  PASS  electrical   13 of 13 items passed, 525 s
  PASS  slack        42 of 42 items passed, 527 s
  PASS  corners      11 of 11 items passed, 528 s
  PASS  macros       11 of 11 items passed, 664 s
  PASS  lvs          7 of 7 items passed, 797 s
  PASS  routing      6 of 6 items passed, 1156 s
  PASS  rtl          6 of 6 items passed, 1366 s
  PASS  coverage     3 of 3 items passed, 1385 s
  PASS  bench        12 of 12 items passed, 1480 s
  PASS  power        4 of 4 items passed, 1616 s
  PASS  ir           2 of 2 items passed, 1972 s
  PASS  clocks       16 of 16 items passed, 2116 s
  PASS  exceptions   3 of 3 items passed, 2117 s
  PASS  constrained  19 of 19 items passed, 2117 s
  PASS  gatesim      16 of 16 items passed, 2121 s
  PASS  sdc          21 of 21 items passed, 2122 s
  PASS  mutants      2 of 2 items passed, 3255 s
  PASS  drc          3 of 3 items passed, 5081 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Notes of the run that limit what it shows: DRC ran the deck on 502 of the
die's 2,507 windows; the kit has no LVS deck, so metal and vias were traced
to the pins, and the slices were traced to their pins and not checked inside;
SRAM paths, power and IR drop rest on typical-only views; the IR drop is
static, fed over the 51 M9 pin shapes of each net (1.01% on VDD and 1.02% on
VSS against 2%).

Figures of the run: setup slack +11.1 ps, hold slack +5.7 ps, power
536.4 mW, 24,824 synthesized cells, 5,379 um2 of cell area, 375,652 um of
wire, mutants 28 of 30 and 20 of 20, coverage 99.8% of lines and 99.4% of
branches.
