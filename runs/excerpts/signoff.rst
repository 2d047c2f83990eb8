Sign-off report excerpts
========================

The lines below are copied from the output of ``make signoff`` run from a
clean checkout of commit ``2d6cb9d``, the release run of release 1.1 (run
017, its second invocation in that checkout; run 017 says why). The
checkout stood beside the project, so the command's ``lock`` check compared
it with the locked limits and testbench. Both runs' figures stand
in ``runs/signoff.csv``. Release 1.0's runs are described in run 009.

1 Slice, whole run
------------------

``signoff run signoff/fec_slice.toml -j 4 --record``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 46 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  structure    6 of 6 items passed, 55 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  design       14 of 14 items passed, 121 s
  PASS  crossings    2 of 2 items passed, 161 s
  PASS  lvs          7 of 7 items passed, 278 s
  PASS  rtl          6 of 6 items passed, 871 s
  PASS  electrical   13 of 13 items passed, 903 s
  PASS  parasitics   3 of 3 items passed, 906 s
  PASS  slack        36 of 36 items passed, 911 s
  PASS  corners      11 of 11 items passed, 911 s
  PASS  macros       7 of 7 items passed, 913 s
  PASS  equiv        6 of 6 items passed, 958 s
  PASS  routing      6 of 6 items passed, 1482 s
  PASS  bench        11 of 11 items passed, 1885 s
  PASS  exceptions   3 of 3 items passed, 2231 s
  PASS  clocks       10 of 10 items passed, 2232 s
  PASS  constrained  19 of 19 items passed, 2233 s
  PASS  sdc          20 of 20 items passed, 2233 s
  PASS  coverage     3 of 3 items passed, 2436 s
  PASS  power        3 of 3 items passed, 2533 s
  PASS  ir           2 of 2 items passed, 2684 s
  PASS  gatesim      16 of 16 items passed, 3096 s
  PASS  drc          3 of 3 items passed, 3587 s
  PASS  mutants      2 of 2 items passed, 3669 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes of that run that limit what it shows:

* DRC ran the deck on sampled windows of the die, and the markers in rules
  that stock blocks break too are not judged by the command.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs have no layout and are
  taken as their LEF pins.
* Paths that touch the SRAMs, and their power and IR drop, rest on
  typical-only views and are estimates.
* IR drop is static, with VDD and VSS fed over their 36 pin shapes on M6:
  0.46% on VDD and 0.39% on VSS against the slice's 1% share.

Figures of the run: setup slack +10.2 ps, hold slack +10.1 ps at SS and
+2.0 ps at FF, power 107.9 mW, 62,367 synthesized cells, 14,977 um2 of cell
area, 910,363 um of wire, mutants 26 of 30 and 17 of 20, coverage 100% of
the slice's lines and branches.

2 Top, whole run
----------------

``signoff run signoff/fec_top.toml -j 4 --record``, after the slice's run,
with each slice at the power of that run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 33 s
  PASS  placement    4 of 4 items passed, 33 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  grid         7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  parasitics   3 of 3 items passed, 475 s
  PASS  electrical   13 of 13 items passed, 477 s
  PASS  slack        42 of 42 items passed, 484 s
  PASS  corners      11 of 11 items passed, 490 s
  PASS  crossings    6 of 6 items passed, 493 s
  PASS  lvs          7 of 7 items passed, 818 s
  PASS  macros       11 of 11 items passed, 905 s
  PASS  rtl          6 of 6 items passed, 1022 s
  PASS  bench        12 of 12 items passed, 1049 s
  PASS  coverage     3 of 3 items passed, 1112 s
  PASS  power        4 of 4 items passed, 1262 s
  PASS  ir           2 of 2 items passed, 1427 s
  PASS  routing      6 of 6 items passed, 1618 s
  PASS  gatesim      16 of 16 items passed, 1916 s
  PASS  clocks       16 of 16 items passed, 2438 s
  PASS  exceptions   3 of 3 items passed, 2438 s
  PASS  constrained  19 of 19 items passed, 2438 s
  PASS  sdc          21 of 21 items passed, 2448 s
  PASS  mutants      2 of 2 items passed, 3380 s
  PASS  drc          3 of 3 items passed, 5423 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` passes on the slice's report above. Notes of the run that limit
what it shows: DRC ran the deck on sampled windows; the kit has
no LVS deck, so metal and vias were traced to the pins, and the slices were
traced to their pins and not checked inside; SRAM paths, power and IR drop
rest on typical-only views; the IR drop is static, fed over the 51 M9 pin
shapes of each net (0.86% on VDD and 0.86% on VSS against 2%).

Figures of the run: setup slack +13.2 ps at SS, hold slack +9.0 ps at FF,
block power 449.0 mW, 24,637 synthesized cells, 5,311 um2 of cell area,
mutants 29 of 30 and 20 of 20.
