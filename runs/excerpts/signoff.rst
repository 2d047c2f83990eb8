Sign-off report excerpts
========================

The lines below are copied from the output of ``make signoff`` run once from
a clean checkout of commit ``e4fcffe``, the release run of release 1.1 (run
014). The checkout stood beside the project, so the command's ``lock`` check
compared it with the locked limits and testbench. Both runs' figures stand
in ``runs/signoff.csv``. Release 1.0's runs are described in run 009.

1 Slice, whole run
------------------

``signoff run signoff/fec_slice.toml -j 4 --record``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 47 s
  PASS  placement    4 of 4 items passed, 50 s
  PASS  structure    6 of 6 items passed, 56 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  crossings    2 of 2 items passed, 149 s
  PASS  lvs          7 of 7 items passed, 277 s
  PASS  equiv        6 of 6 items passed, 1097 s
  PASS  rtl          6 of 6 items passed, 1182 s
  PASS  electrical   13 of 13 items passed, 1312 s
  PASS  parasitics   3 of 3 items passed, 1313 s
  PASS  slack        36 of 36 items passed, 1318 s
  PASS  corners      11 of 11 items passed, 1318 s
  PASS  coverage     3 of 3 items passed, 1492 s
  PASS  macros       7 of 7 items passed, 1725 s
  PASS  bench        11 of 11 items passed, 1757 s
  PASS  routing      6 of 6 items passed, 1848 s
  PASS  power        3 of 3 items passed, 2214 s
  FAIL  ir           0 of 2 items passed, 2695 s
          fail drop/VDD: 1.0184 % (at most 1), 7.13 mV at clkbuf_leaf_5_core_clk (165.402, 40.23)
          fail drop/VSS: 1.0373 % (at most 1), 7.26 mV at clkbuf_leaf_5_core_clk (165.402, 40.5)
  PASS  exceptions   3 of 3 items passed, 2808 s
  PASS  constrained  19 of 19 items passed, 2810 s
  PASS  clocks       10 of 10 items passed, 2810 s
  PASS  sdc          20 of 20 items passed, 2810 s
  PASS  gatesim      16 of 16 items passed, 3124 s
  PASS  drc          3 of 3 items passed, 3656 s
  PASS  mutants      2 of 2 items passed, 3712 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fec_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes of that run that limit what it shows:

* DRC ran the deck on sampled windows of the die, and the markers in rules
  that stock blocks break too are not judged by the command.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs have no layout and are
  taken as their LEF pins.
* Paths that touch the SRAMs, and their power and IR drop, rest on
  typical-only views and are estimates.
* IR drop is static, with VDD and VSS fed over their 36 pin shapes on M6.
  It fails the slice's 1% share, which stands in ``tb/pending`` (run 015).

Figures of the run: setup slack +9.4 ps, hold slack +10.1 ps at SS and
+3.1 ps at FF, power 107.8 mW, 62,367 synthesized cells, 14,962 um2 of cell
area, 907,615 um of wire, mutants 26 of 30 and 17 of 20, coverage 100% of
the slice's lines and branches.

2 Top, whole run
----------------

``signoff run signoff/fec_top.toml -j 4 --record``, after the slice's run,
with each slice at the power of that run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 36 s
  PASS  placement    4 of 4 items passed, 38 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 69 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  crossings    6 of 6 items passed, 468 s
  PASS  bench        12 of 12 items passed, 722 s
  PASS  lvs          7 of 7 items passed, 845 s
  PASS  parasitics   3 of 3 items passed, 958 s
  PASS  electrical   13 of 13 items passed, 959 s
  PASS  slack        42 of 42 items passed, 960 s
  PASS  corners      11 of 11 items passed, 960 s
  PASS  power        4 of 4 items passed, 1097 s
  PASS  coverage     3 of 3 items passed, 1123 s
  PASS  routing      6 of 6 items passed, 1263 s
  PASS  rtl          6 of 6 items passed, 1416 s
  PASS  macros       11 of 11 items passed, 1416 s
  PASS  ir           2 of 2 items passed, 1416 s
  PASS  gatesim      16 of 16 items passed, 1780 s
  PASS  clocks       16 of 16 items passed, 2593 s
  PASS  exceptions   3 of 3 items passed, 2593 s
  PASS  constrained  19 of 19 items passed, 2594 s
  PASS  sdc          21 of 21 items passed, 2598 s
  PASS  mutants      2 of 2 items passed, 3458 s
  PASS  drc          3 of 3 items passed, 5555 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail fec_slice: build/signoff/fec_slice/report.json says FAIL
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fec_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` fails because the slice's report says FAIL. Notes of the run
that limit what it shows: DRC ran the deck on sampled windows; the kit has
no LVS deck, so metal and vias were traced to the pins, and the slices were
traced to their pins and not checked inside; SRAM paths, power and IR drop
rest on typical-only views; the IR drop is static, fed over the 51 M9 pin
shapes of each net (0.85% on VDD and 0.86% on VSS against 2%).

Figures of the run: setup slack +6.3 ps at SS, hold slack +7.7 ps at FF,
block power 448.4 mW, 24,637 synthesized cells, 5,308 um2 of cell area,
mutants 29 of 30 and 20 of 20.
