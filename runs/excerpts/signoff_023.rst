Sign-off report excerpts of run 023
===================================

The lines below are copied from the two whole sign-off runs of the release
run of release 1.5: one ``make signoff`` in a clean clone of commit
``4b8cd4c`` placed beside the project, so that ``lock`` compared it with
the locked limits and testbench, with an empty build folder, from 10:10 to
13:37 (3 h 27 min). Both runs wrote their figures to ``runs/signoff.csv``.

1 Slice, whole run
------------------

``signoff run signoff/fec_slice.toml -j 4 --record``, 88 minutes::

  signoff 1.6d: fec_slice (block, asap7); logs in build/signoff/fec_slice
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  crossings    2 of 2 items passed, 161 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  lvs          7 of 7 items passed, 197 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        6 of 6 items passed, 220 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out
  PASS  rtl          6 of 6 items passed, 793 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out
  PASS  parasitics   3 of 3 items passed, 800 s
  PASS  electrical   13 of 13 items passed, 801 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 803 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 803 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       7 of 7 items passed, 1006 s
          note: fakeram7_128x64 is not placed at this level, so its views were not compared
  PASS  routing      6 of 6 items passed, 1980 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  bench        15 of 15 items passed, 2017 s
          note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
          note: tested through a level above, as fec_tb.dut.u_slice0, fec_tb.dut.u_slice1, fec_tb.dut.u_slice2, fec_tb.dut.u_slice3
  PASS  coverage     3 of 3 items passed, 2024 s
  PASS  power        3 of 3 items passed, 2237 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 2556 s
          note: static, with ideal supplies: VDD over its 36 pin shapes on M6; VSS over its 36 pin shapes on M6
  PASS  exceptions   3 of 3 items passed, 2972 s
  PASS  constrained  19 of 19 items passed, 2974 s
  PASS  clocks       10 of 10 items passed, 2974 s
  PASS  sdc          20 of 20 items passed, 2975 s
  PASS  gatesim      24 of 24 items passed, 4814 s
  PASS  drc          3 of 3 items passed, 4885 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 104 of the die's 520 windows; --seed draws others
          note: 53399 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 5269 s
          note: survivor 2 (all): rtl/slice/fec_bypass.sv:76: '!newer_match' stuck at 1, in the logic of gen_bank[5].u_bank.u_bypass.hit
          note: survivor 14 (all): rtl/slice/fec_bypass.sv:69: gen_bank[0].u_bank.u_bypass.lookup_addr[3] stuck at 0 in 'entry_addr[i] == lookup_addr', in the logic of gen_bank[0].u_bank.u_bypass.match (Yosys's $eq, pin B, bit 3 of 8)
          note: survivor 17 (all): rtl/slice/fec_bypass.sv:69: gen_bank[3].u_bank.u_bypass.entry_valid[2] stuck at 0 in 'entry_valid[i] && (entry_addr[i] == lookup_addr)', in the logic of gen_bank[3].u_bank.u_bypass.match
          note: survivor 20 (all): rtl/slice/fec_bypass.sv:35: gen_bank[5].u_bank.u_bypass.gen_entry[2].valid stuck at 0 in 'valid <= 1'b0;', in the logic of gen_bank[5].u_bank.u_bypass.gen_entry[3].valid
          note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 105 (control): rtl/slice/fec_bypass.sv:33: gen_bank[5].u_bank.u_bypass.gen_entry[2].valid inverted
          note: survivor 107 (control): rtl/slice/fec_slice.sv:53: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of rx_push_q
          note: survivor 109 (control): rtl/slice/fec_bank.sv:72: gen_bank[2].u_bank.b2_busy stuck at 1
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: bench_rx_cycles_per_beat=1.998 synth_cells=62757 die_area_um2=49502 core_area_um2=48537 cell_area_um2=14989 wire_length_um=9.094e+05 power_mw=107.64 period_ns=0.741 setup_slack_ns=0.009539 hold_slack_ns=0.003035 timed_endpoints=1.1966e+05 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Top, whole run
----------------

``signoff run signoff/fec_top.toml -j 4 --record``, 95 minutes. The top's
run reads the slice's power from the slice's run::

  signoff 1.6d: fec_top (block, asap7); logs in build/signoff/fec_top
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 32 s
  PASS  size         2 of 2 items passed, 32 s
          note: cells inside fec_slice are not counted
  PASS  structure    7 of 7 items passed, 38 s
          note: unread inputs that are listed: 8
  PASS  design       14 of 14 items passed, 47 s
  PASS  grid         7 of 7 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 62 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
  PASS  crossings    7 of 7 items passed, 417 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: static/scan_in
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  parasitics   3 of 3 items passed, 482 s
  PASS  electrical   13 of 13 items passed, 482 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        42 of 42 items passed, 484 s
          note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: fec_slice
  PASS  corners      11 of 11 items passed, 485 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  rtl          6 of 6 items passed, 669 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
  PASS  lvs          7 of 7 items passed, 724 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: fec_slice
  PASS  bench        16 of 16 items passed, 1061 s
          note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
  PASS  macros       11 of 11 items passed, 1623 s
          note: fakeram_256x128 is not placed at this level, so its views were not compared
  PASS  power        4 of 4 items passed, 1741 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fec_slice counts with the 107.6 mW of its own run
          note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  routing      6 of 6 items passed, 1946 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  coverage     3 of 3 items passed, 1954 s
          note: 1 points in constant functions, or in code that constants switch off, are not counted
  PASS  ir           2 of 2 items passed, 1987 s
          note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 51 pin shapes on M9
  PASS  clocks       16 of 16 items passed, 2268 s
  PASS  exceptions   3 of 3 items passed, 2268 s
  PASS  constrained  19 of 19 items passed, 2268 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
  PASS  sdc          21 of 21 items passed, 2271 s
  PASS  gatesim      24 of 24 items passed, 2869 s
  PASS  mutants      2 of 2 items passed, 4174 s
          note: survivor 21 (all): rtl/top/fec_rx_header.sv:176: u_decoder.u_rx_header.beat_bad_q[3] stuck at 1 in 'beat_bad_q[beat_write_q] <= packet_bad', in the logic of u_decoder.u_rx_header.beat_bad_q (Yosys's $bwmux, pin A, bit 3 of 8)
          note: survivor 95 (control): rtl/top/fec_dec_claim.sv:248: u_decoder.u_claim.walking_q stuck at 0 as the condition of 'if (!awaiting_claim[walk_q]) begin', in the logic of u_decoder.u_claim.walking_q
  PASS  drc          3 of 3 items passed, 5686 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
          note: the deck ran on 502 of the die's 2507 windows; --seed draws others
          note: 465292 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_rx_cycles_per_beat=1.998 synth_cells=25577 die_area_um2=2.4015e+05 core_area_um2=2.3733e+05 cell_area_um2=5483.1 wire_length_um=4.0209e+05 power_mw=447.54 period_ns=0.741 setup_slack_ns=0.020843 hold_slack_ns=0.008675 timed_endpoints=40256 exceptions=19 excepted_endpoints=1620 max_delays_ns=10.741
  SIGNOFF PASS fec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
