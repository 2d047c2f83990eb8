Clock arrival and flat timing excerpts
======================================

The lines below are copied from ``make signoff`` run from a clean checkout
of commit ``f932aec``, the release run of release 1.1 (run 019).
Both levels are timed flat with the parasitics that the flow extracts in
OpenROAD from their final DEFs, in functional mode.

1 Clock arrival
---------------

From ``make clock-arrival``. Arrivals are in ps after the block's
``core_clk`` pin::

       clock SS core_clk  top       flop    7098 sinks  min   514.9  mean   521.9  max   538.5  late   575.4 ps
       clock SS core_clk  top       sram       2 sinks  min   511.8  mean   514.2  max   516.5  late   552.5 ps
       clock SS core_clk  u_slice0  flop   28777 sinks  min   510.6  mean   526.4  max   561.8  late   600.6 ps
       clock SS core_clk  u_slice0  sram      12 sinks  min   516.3  mean   524.7  max   531.4  late   567.0 ps
       clock SS u_slice0 clock pin   261.0 ps (243.9 to 278.1)
       clock SS u_slice1 clock pin   264.9 ps (247.6 to 282.2)
       clock SS u_slice2 clock pin   250.7 ps (234.5 to 266.9)
       clock SS u_slice3 clock pin   254.2 ps (237.6 to 270.7)
  PASS clock SS insertion: latest 604.7 ps at core_clk u_slice1 flop (at most 650)
  PASS clock SS block skew: 65.3 ps, 500.4 to 565.7 (at most 120)
  PASS clock SS u_slice0 skew: 51.2 ps, 510.6 to 561.8 (at most 60)
       clock FF core_clk  top       flop    7098 sinks  min   354.3  mean   365.0  max   376.4  late   401.3 ps
       clock FF core_clk  u_slice0  flop   28777 sinks  min   346.3  mean   358.0  max   387.9  late   413.9 ps
  PASS clock FF insertion: latest 416.7 ps at core_clk u_slice1 flop (at most 650)
  PASS clock FF block skew: 57.8 ps, 332.7 to 390.6 (at most 120)
  PASS clock FF u_slice0 skew: 41.6 ps, 346.3 to 387.9 (at most 60)
  PASS clock arrival: insertion and skew met at SS, TT, FF

2 Flat timing
-------------

From ``make flat-timing``. The slice inputs and outputs lines give the worst
slack of the paths that cross between the top and each slice, and the
command bus lines those of the lockstep command bus into each slice::

  PASS flat func_SS setup: worst 15.22 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS hold: worst 21.95 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS command bus setup: worst u_slice0 24.50, u_slice1 176.02, u_slice2 151.17, u_slice3 26.30 ps, spread 151.52 ps
  PASS flat func_SS command bus hold: worst u_slice0 293.58, u_slice1 161.40, u_slice2 165.95, u_slice3 323.45 ps, spread 162.05 ps
       flat func_SS slice inputs setup: u_slice0 21.73, u_slice1 62.12, u_slice2 55.73, u_slice3 22.09 ps
       flat func_SS slice inputs hold: u_slice0 48.55, u_slice1 44.52, u_slice2 53.34, u_slice3 57.66 ps
       flat func_SS slice outputs setup: u_slice0 15.22, u_slice1 48.38, u_slice2 15.60, u_slice3 15.82 ps
       flat func_SS slice outputs hold: u_slice0 83.18, u_slice1 98.74, u_slice2 83.63, u_slice3 79.25 ps
       flat func_SS unconstrained endpoints: 8
  PASS flat func_FF setup: worst 134.21 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF hold: worst 3.44 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF command bus setup: worst u_slice0 285.70, u_slice1 400.29, u_slice2 358.02, u_slice3 270.01 ps, spread 130.28 ps
  PASS flat func_FF command bus hold: worst u_slice0 198.61, u_slice1 101.28, u_slice2 103.19, u_slice3 199.13 ps, spread 97.85 ps
       flat func_FF slice inputs setup: u_slice0 134.21, u_slice1 197.45, u_slice2 188.13, u_slice3 134.56 ps
       flat func_FF slice inputs hold: u_slice0 13.00, u_slice1 10.33, u_slice2 24.63, u_slice3 20.29 ps
       flat func_FF slice outputs setup: u_slice0 197.83, u_slice1 179.68, u_slice2 176.57, u_slice3 173.97 ps
       flat func_FF slice outputs hold: u_slice0 46.14, u_slice1 35.26, u_slice2 26.86, u_slice3 30.87 ps
       flat func_FF unconstrained endpoints: 8
  PASS flat timing: setup and hold met in func_SS, func_FF, shift_SS, shift_FF

3 Worst paths
-------------

The five worst paths of the core clock at each corner, from the path
reports of the same run (``build/flat/timing_func_SS_paths.rpt`` and
``timing_func_FF_paths.rpt``), with the levels they start and end in. Slack
in ps::

  setup at SS
       15.2  u_slice0 -> port  u_slice0/u_tx_out_stage.gen_head[0].select_q$_DFF_P_ -> tx_out_data[250]
       15.6  u_slice2 -> port  u_slice2/u_tx_out_stage.gen_head[0].select_q$_DFF_P_ -> tx_out_data[663]
       15.8  u_slice2 -> port  u_slice2/u_tx_out_stage.gen_head[0].select_q$_DFF_P_ -> tx_out_data[623]
       15.8  u_slice3 -> port  u_slice3/u_tx_out_stage.gen_head[0].select_q$_DFF_P_ -> tx_out_data[876]
       16.0  u_slice2 -> port  u_slice2/u_tx_out_stage.gen_head[0].select_q$_DFF_P_ -> tx_out_data[736]
  hold at FF
        3.4  u_slice0 -> u_slice0  u_slice0/gen_bank[4].u_bank.u_bypass.gen_entry[4].data[117]$_DFF_P_ -> u_slice0/gen_bank[4].u_bank.u_bypass.gen_entry[5].data[117]$_DFF_P_
        3.4  u_slice1 -> u_slice1  u_slice1/gen_bank[4].u_bank.u_bypass.gen_entry[4].data[117]$_DFF_P_ -> u_slice1/gen_bank[4].u_bank.u_bypass.gen_entry[5].data[117]$_DFF_P_
        3.4  u_slice2 -> u_slice2  u_slice2/gen_bank[4].u_bank.u_bypass.gen_entry[4].data[117]$_DFF_P_ -> u_slice2/gen_bank[4].u_bank.u_bypass.gen_entry[5].data[117]$_DFF_P_
        3.4  u_slice3 -> u_slice3  u_slice3/gen_bank[4].u_bank.u_bypass.gen_entry[4].data[117]$_DFF_P_ -> u_slice3/gen_bank[4].u_bank.u_bypass.gen_entry[5].data[117]$_DFF_P_
        3.5  u_slice0 -> u_slice0  u_slice0/gen_bank[4].u_bank.u_bypass.gen_entry[1].data[57]$_DFF_P_ -> u_slice0/gen_bank[4].u_bank.u_bypass.gen_entry[2].data[57]$_DFF_P_
