Sign-off report excerpts of run 020
===================================

The lines below are copied from the two whole sign-off runs of run 020, in
the working build folder of commit ``f90e7c4`` (release 1.1 rebuilt from
an empty build folder, then the counter clear ECO of build 5). They are
not a release run: no ``make signoff`` of a clean clone gave them. The checkout stood beside the project, so ``lock`` compared it with
the locked limits and testbench. Both runs wrote their figures to
``runs/signoff.csv``.

1 Slice, whole run
------------------

``signoff run signoff/fec_slice.toml -j 4 --record``, 60 minutes. The
slice is release 1.1's, and the figures it wrote equal run 019's::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 46 s
  PASS  structure    6 of 6 items passed, 50 s
  PASS  grid         7 of 7 items passed, 69 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  crossings    2 of 2 items passed, 232 s
  PASS  lvs          7 of 7 items passed, 255 s
  PASS  equiv        6 of 6 items passed, 475 s
  PASS  macros       7 of 7 items passed, 541 s
  PASS  coverage     3 of 3 items passed, 915 s
  PASS  routing      6 of 6 items passed, 1028 s
  PASS  rtl          6 of 6 items passed, 1095 s
  PASS  parasitics   3 of 3 items passed, 1288 s
  PASS  electrical   13 of 13 items passed, 1288 s
  PASS  corners      11 of 11 items passed, 1292 s
  PASS  slack        36 of 36 items passed, 1292 s
  PASS  bench        11 of 11 items passed, 1302 s
  PASS  power        3 of 3 items passed, 1984 s
  PASS  ir           2 of 2 items passed, 2594 s
  PASS  exceptions   3 of 3 items passed, 2724 s
  PASS  clocks       10 of 10 items passed, 2727 s
  PASS  constrained  19 of 19 items passed, 2727 s
  PASS  sdc          20 of 20 items passed, 2730 s
  PASS  gatesim      16 of 16 items passed, 2844 s
  PASS  drc          3 of 3 items passed, 3552 s
  PASS  mutants      2 of 2 items passed, 3595 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 ECO's top, whole run
----------------------

``signoff run signoff/fec_top_eco.toml -j 4 --record``, 87 minutes, with
its notes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 38 s
          note: cells inside fec_slice are not counted
  PASS  placement    4 of 4 items passed, 39 s
  PASS  structure    7 of 7 items passed, 41 s
          note: unread inputs that are listed: 8
  PASS  grid         7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 95 s
  PASS  frozen       7 of 7 items passed, 117 s
          note: placement: frozen.except allows 2 changes
          note: clock_tree: frozen.except allows 7 changes
  PASS  equiv        6 of 6 items passed, 737 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
  PASS  crossings    6 of 6 items passed, 760 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: static/scan_in
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  lvs          7 of 7 items passed, 807 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: fec_slice
  PASS  parasitics   3 of 3 items passed, 851 s
  PASS  electrical   13 of 13 items passed, 852 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        42 of 42 items passed, 853 s
          note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: fec_slice
  PASS  corners      11 of 11 items passed, 853 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  rtl          6 of 6 items passed, 1038 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
  PASS  power        4 of 4 items passed, 1167 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fec_slice counts with the 108.1 mW of its own run
          note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  bench        15 of 15 items passed, 1318 s
  PASS  macros       11 of 11 items passed, 1327 s
          note: fakeram_256x128 is not placed at this level, so its views were not compared
  PASS  routing      6 of 6 items passed, 1372 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  coverage     3 of 3 items passed, 1699 s
          note: 1 points in constant functions, or in code that constants switch off, are not counted
  PASS  ir           2 of 2 items passed, 1794 s
          note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 51 pin shapes on M9
  PASS  gatesim      22 of 22 items passed, 2510 s
  PASS  clocks       16 of 16 items passed, 2628 s
  PASS  exceptions   3 of 3 items passed, 2628 s
  PASS  constrained  19 of 19 items passed, 2628 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
  PASS  sdc          21 of 21 items passed, 2632 s
  PASS  mutants      2 of 2 items passed, 3432 s
          note: survivor 21 (all): build/fec_top_eco/src/rtl/top/fec_rx_header.sv:176: u_decoder.u_rx_header.beat_bad_q[3] stuck at 1 in 'beat_bad_q[beat_write_q] <= packet_bad', in the logic of u_decoder.u_rx_header.beat_bad_q (Yosys's $bwmux, pin A, bit 3 of 8)
  PASS  drc          3 of 3 items passed, 5196 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
          note: the deck ran on 502 of the die's 2507 windows; --seed draws others
          note: 463685 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fec_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
