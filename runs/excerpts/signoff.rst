Sign-off report excerpts
========================

The lines below are copied from the output of ``make signoff`` run from a
clean checkout of commit ``f932aec``, the release run of release 1.1 (run
019), from an empty build folder. The checkout stood beside the project,
so the command's ``lock`` check compared it with the locked limits and
testbench. Both runs' figures stand in ``runs/signoff.csv``. Release 1.0's
runs are described in run 009, and release 1.1's first release run of
commit ``2d6cb9d`` in run 017.

1 Slice, whole run
------------------

``signoff run signoff/fec_slice.toml -j 4 --record``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    6 of 6 items passed, 60 s
  PASS  grid         7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  crossings    2 of 2 items passed, 134 s
  PASS  equiv        6 of 6 items passed, 233 s
  PASS  lvs          7 of 7 items passed, 277 s
  PASS  macros       7 of 7 items passed, 389 s
  PASS  rtl          6 of 6 items passed, 749 s
  PASS  routing      6 of 6 items passed, 880 s
  PASS  coverage     3 of 3 items passed, 1061 s
  PASS  parasitics   3 of 3 items passed, 1250 s
  PASS  electrical   13 of 13 items passed, 1250 s
  PASS  slack        36 of 36 items passed, 1254 s
  PASS  corners      11 of 11 items passed, 1254 s
  PASS  bench        11 of 11 items passed, 1495 s
  PASS  power        3 of 3 items passed, 1881 s
  PASS  exceptions   3 of 3 items passed, 2742 s
  PASS  constrained  19 of 19 items passed, 2744 s
  PASS  clocks       10 of 10 items passed, 2744 s
  PASS  sdc          20 of 20 items passed, 2745 s
  PASS  ir           2 of 2 items passed, 2844 s
  PASS  gatesim      16 of 16 items passed, 3028 s
  PASS  drc          3 of 3 items passed, 3483 s
  PASS  mutants      2 of 2 items passed, 3568 s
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
  0.44% on VDD and 0.39% on VSS against the slice's 1% share.

Figures of the run: setup slack +10.9 ps, hold slack +5.8 ps at SS and
+1.9 ps at FF, power 108.1 mW, 62,367 synthesized cells, 15,004 um2 of cell
area, 908,839 um of wire, mutants 26 of 30 and 17 of 20, coverage 100% of
the slice's lines and branches.

2 Top, whole run
----------------

``signoff run signoff/fec_top.toml -j 4 --record``, after the slice's run,
with each slice at the power of that run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 28 s
  PASS  placement    4 of 4 items passed, 29 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  crossings    6 of 6 items passed, 463 s
  PASS  parasitics   3 of 3 items passed, 517 s
  PASS  electrical   13 of 13 items passed, 520 s
  PASS  slack        42 of 42 items passed, 522 s
  PASS  corners      11 of 11 items passed, 524 s
  PASS  lvs          7 of 7 items passed, 795 s
  PASS  macros       11 of 11 items passed, 974 s
  PASS  rtl          6 of 6 items passed, 1002 s
  PASS  bench        12 of 12 items passed, 1214 s
  PASS  power        4 of 4 items passed, 1221 s
  PASS  routing      6 of 6 items passed, 1244 s
  PASS  coverage     3 of 3 items passed, 1246 s
  PASS  ir           2 of 2 items passed, 1455 s
  PASS  gatesim      16 of 16 items passed, 2022 s
  PASS  clocks       16 of 16 items passed, 2406 s
  PASS  exceptions   3 of 3 items passed, 2406 s
  PASS  constrained  19 of 19 items passed, 2406 s
  PASS  sdc          21 of 21 items passed, 2409 s
  PASS  mutants      2 of 2 items passed, 3115 s
  PASS  drc          3 of 3 items passed, 4778 s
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

Figures of the run: setup slack +21.8 ps at SS, hold slack +9.5 ps at FF,
block power 449.5 mW, 24,637 synthesized cells, 5,323 um2 of cell area,
mutants 29 of 30 and 20 of 20.
