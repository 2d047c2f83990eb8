Sign-off report excerpts
========================

1 Slice, whole run
------------------

The lines below are copied from the sign-off command's output of the whole
run of the slice (``signoff run signoff/fec_slice.toml --record``) on the
layout of commit ``3485026``. Its figures stand in ``runs/signoff.csv``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 47 s
  PASS  structure    6 of 6 items passed, 61 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  design       14 of 14 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 234 s
  PASS  lvs          7 of 7 items passed, 240 s
  PASS  rtl          6 of 6 items passed, 400 s
  PASS  macros       7 of 7 items passed, 470 s
  PASS  coverage     3 of 3 items passed, 574 s
  PASS  parasitics   3 of 3 items passed, 619 s
  PASS  electrical   13 of 13 items passed, 620 s
  PASS  crossings    2 of 2 items passed, 621 s
  PASS  corners      11 of 11 items passed, 621 s
  PASS  slack        36 of 36 items passed, 623 s
  PASS  bench        11 of 11 items passed, 795 s
  PASS  routing      6 of 6 items passed, 1607 s
  PASS  exceptions   3 of 3 items passed, 1652 s
  PASS  constrained  19 of 19 items passed, 1654 s
  PASS  clocks       10 of 10 items passed, 1654 s
  PASS  sdc          20 of 20 items passed, 1655 s
  PASS  power        3 of 3 items passed, 1714 s
  PASS  gatesim      16 of 16 items passed, 1755 s
  PASS  ir           2 of 2 items passed, 1863 s
  PASS  drc          3 of 3 items passed, 1998 s
  PASS  mutants      2 of 2 items passed, 2082 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes of that run that limit what it shows:

* DRC ran the deck on 104 of the die's 520 windows, and the markers in rules
  that stock blocks break too are not judged by the command.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs have no layout and are
  taken as their LEF pins.
* Paths that touch the SRAMs, and their power and IR drop, rest on
  typical-only views and are estimates.
* IR drop is static, with VDD and VSS fed over their 36 pin shapes on M6
  (0.85% against the slice's share of 1%).
* Seven mutants were set aside by the command's rule and redrawn. Five
  survivors lie in the bank bypass (one address bit of the match, the
  newer-match select and the valid bits of entries 2 and 3), which legal
  traffic with the three-cycle loop exercises rarely or never. The others are
  ``rx_push_q`` without its reset and ``b2_busy`` stuck at 1 (listed as
  weaknesses in the README).

Figures of the run: setup slack +8.1 ps, hold slack +0.4 ps, power
127.9 mW, 62,844 synthesized cells, 15,659 um2 of cell area, 830,717 um of
wire, mutants 26 of 30 and 17 of 20, coverage 100% of the slice's lines and
branches.

2 Top, whole run
----------------

The whole run of the top (``signoff run signoff/fec_top.toml --record``) on
the layout of commit ``3485026``, with each slice at the power of its own
run::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 32 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 210 s
  PASS  bench        12 of 12 items passed, 378 s
  PASS  parasitics   3 of 3 items passed, 431 s
  PASS  electrical   13 of 13 items passed, 433 s
  PASS  slack        42 of 42 items passed, 436 s
  PASS  corners      11 of 11 items passed, 438 s
  PASS  crossings    6 of 6 items passed, 444 s
  PASS  routing      6 of 6 items passed, 762 s
  PASS  coverage     3 of 3 items passed, 769 s
  PASS  lvs          7 of 7 items passed, 782 s
  PASS  rtl          6 of 6 items passed, 909 s
  PASS  macros       11 of 11 items passed, 1130 s
  PASS  power        4 of 4 items passed, 1189 s
  FAIL  gatesim      8 of 16 items passed, 1254 s
  PASS  ir           2 of 2 items passed, 1539 s
  PASS  clocks       16 of 16 items passed, 1962 s
  PASS  exceptions   3 of 3 items passed, 1963 s
  PASS  constrained  19 of 19 items passed, 1963 s
  PASS  sdc          21 of 21 items passed, 1966 s
  PASS  mutants      2 of 2 items passed, 2439 s
  PASS  drc          3 of 3 items passed, 3418 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fec_top (not signed off): 27 passed; failed: gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Two checks failed, and both were mended without a change of the layout:

* gatesim: the simulations of the top's synthesized netlist, which start the
  slices' RTL from random register values, fired the output stage's
  ``a_head_follows`` assertion at time 0, before any reset. The eight runs on
  the final netlist passed. The assertions now hold from the first reset on
  (commit ``b9357ec``, bench-only code; the synthesized netlist is byte for
  byte the same), and ``--only bench,gatesim`` on the same layout then passed
  12 of 12 and 16 of 16.
* levels: the slice's report predates that commit, which changed the slice's
  RTL file. The slice's whole run was repeated on the commit (section 3).

The checks that read the changed file were run again on commit ``b9357ec``
and the same layout (``--only lock,design,bench,gatesim,coverage,mutants``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        12 of 12 items passed, 421 s
  PASS  coverage     3 of 3 items passed, 476 s
  PASS  gatesim      16 of 16 items passed, 542 s
  PASS  mutants      2 of 2 items passed, 934 s

Notes of the run that limit what it shows: DRC ran the deck on 502 of the
die's 2,507 windows; the kit has no LVS deck, so metal and vias were traced
to the pins; SRAM paths, power and IR drop rest on typical-only views; the IR
drop is static, fed over the 51 M9 pin shapes of each net (1.01% on VDD and
1.02% on VSS against 2%).

Figures of the run: setup slack +15.6 ps, hold slack +7.4 ps, power
536.6 mW, 24,824 synthesized cells, 5,501 um2 of cell area, 375,680 um of
wire, mutants 28 of 30 and 20 of 20, coverage 99.8% of lines and 99.4% of
branches.

3 Slice, whole run repeated
---------------------------

The whole run of the slice repeated on commit ``b9357ec`` (the same layout,
after the assertion fix)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 33 s
  PASS  placement    4 of 4 items passed, 33 s
  PASS  structure    6 of 6 items passed, 40 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  design       14 of 14 items passed, 109 s
  PASS  crossings    2 of 2 items passed, 127 s
  PASS  lvs          7 of 7 items passed, 260 s
  PASS  equiv        6 of 6 items passed, 550 s
  PASS  macros       7 of 7 items passed, 618 s
  PASS  rtl          6 of 6 items passed, 625 s
  PASS  parasitics   3 of 3 items passed, 744 s
  PASS  electrical   13 of 13 items passed, 745 s
  PASS  corners      11 of 11 items passed, 747 s
  PASS  slack        36 of 36 items passed, 752 s
  PASS  bench        11 of 11 items passed, 880 s
  PASS  coverage     3 of 3 items passed, 1263 s
  PASS  power        3 of 3 items passed, 1468 s
  PASS  routing      6 of 6 items passed, 1629 s
  PASS  ir           2 of 2 items passed, 1694 s
  PASS  gatesim      16 of 16 items passed, 1852 s
  PASS  drc          3 of 3 items passed, 2176 s
  PASS  exceptions   3 of 3 items passed, 2199 s
  PASS  constrained  19 of 19 items passed, 2201 s
  PASS  clocks       10 of 10 items passed, 2201 s
  PASS  sdc          20 of 20 items passed, 2204 s
  PASS  mutants      2 of 2 items passed, 2259 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
