Clock arrival and flat timing excerpts
======================================

The lines below are copied from ``make signoff`` run once from a clean
checkout of commit ``e4fcffe``, the release run of release 1.1 (run 014).
Both levels are timed flat with the parasitics that the flow extracts in
OpenROAD from their final DEFs, in functional mode.

1 Clock arrival
---------------

From ``make clock-arrival``. Arrivals are in ps after the block's
``core_clk`` pin::

       clock SS core_clk  top       flop    7098 sinks  min   496.9  mean   505.1  max   517.7  late   553.8 ps
       clock SS core_clk  top       sram       2 sinks  min   488.5  mean   490.7  max   492.9  late   526.4 ps
       clock SS core_clk  u_slice0  flop   28777 sinks  min   493.3  mean   505.7  max   528.5  late   565.2 ps
       clock SS core_clk  u_slice0  sram      12 sinks  min   494.0  mean   501.6  max   508.8  late   543.0 ps
       clock SS u_slice0 clock pin   244.4 ps (228.5 to 260.3)
       clock SS u_slice1 clock pin   232.1 ps (217.0 to 247.2)
       clock SS u_slice2 clock pin   239.3 ps (224.2 to 254.5)
       clock SS u_slice3 clock pin   236.9 ps (221.5 to 252.4)
  PASS clock SS insertion: latest 565.2 ps at core_clk u_slice0 flop (at most 650)
  PASS clock SS block skew: 47.6 ps, 480.9 to 528.5 (at most 120)
  PASS clock SS u_slice0 skew: 35.2 ps, 493.3 to 528.5 (at most 60)
       clock FF core_clk  top       flop    7098 sinks  min   337.6  mean   347.3  max   356.7  late   380.0 ps
       clock FF core_clk  u_slice0  flop   28777 sinks  min   336.5  mean   349.4  max   371.2  late   396.1 ps
  PASS clock FF insertion: latest 396.1 ps at core_clk u_slice0 flop (at most 650)
  PASS clock FF block skew: 46.5 ps, 324.7 to 371.2 (at most 120)
  PASS clock FF u_slice0 skew: 34.7 ps, 336.5 to 371.2 (at most 60)
  PASS clock arrival: insertion and skew met at SS, TT, FF

2 Flat timing
-------------

From ``make flat-timing``. The slice inputs and outputs lines give the worst
slack of the paths that cross between the top and each slice, and the
command bus lines those of the lockstep command bus into each slice::

  PASS flat func_SS setup: worst 11.66 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS hold: worst 22.76 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS command bus setup: worst u_slice0 42.94, u_slice1 162.70, u_slice2 187.05, u_slice3 38.42 ps, spread 148.63 ps
  PASS flat func_SS command bus hold: worst u_slice0 321.14, u_slice1 182.66, u_slice2 179.51, u_slice3 330.22 ps, spread 150.71 ps
       flat func_SS slice inputs setup: u_slice0 38.80, u_slice1 58.22, u_slice2 46.90, u_slice3 11.66 ps
       flat func_SS slice inputs hold: u_slice0 59.08, u_slice1 52.55, u_slice2 66.40, u_slice3 75.19 ps
       flat func_SS slice outputs setup: u_slice0 44.71, u_slice1 22.95, u_slice2 13.81, u_slice3 13.80 ps
       flat func_SS slice outputs hold: u_slice0 98.63, u_slice1 72.42, u_slice2 66.76, u_slice3 64.00 ps
  PASS flat func_FF setup: worst 134.28 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF hold: worst 3.61 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF command bus setup: worst u_slice0 297.12, u_slice1 386.36, u_slice2 385.35, u_slice3 284.37 ps, spread 101.99 ps
  PASS flat func_FF command bus hold: worst u_slice0 179.52, u_slice1 94.10, u_slice2 93.14, u_slice3 187.42 ps, spread 94.28 ps
       flat func_FF slice inputs setup: u_slice0 154.00, u_slice1 204.54, u_slice2 193.13, u_slice3 134.28 ps
       flat func_FF slice inputs hold: u_slice0 15.86, u_slice1 19.94, u_slice2 29.31, u_slice3 26.50 ps
       flat func_FF slice outputs setup: u_slice0 164.19, u_slice1 171.51, u_slice2 192.47, u_slice3 177.09 ps
       flat func_FF slice outputs hold: u_slice0 28.90, u_slice1 17.94, u_slice2 37.20, u_slice3 29.54 ps
  PASS flat timing: setup and hold met in func_SS, func_FF, shift_SS, shift_FF

3 Worst paths
-------------

The five worst paths of the core clock at each corner, from the path
reports of the same run (``build/flat/timing_func_SS_paths.rpt`` and
``timing_func_FF_paths.rpt``), with the levels they start and end in. Slack
in ps::

  setup at SS
       11.7  port -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.u_read_pointer.read_pointer[0]$_DFF_P_
       11.9  port -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.gen_head[0].select_q$_DFF_P_
       13.8  u_slice2 -> port  u_slice2/u_rx_out_stage.gen_head[0].select_q$_DFF_P_ -> rx_out_data[537]
       13.8  u_slice3 -> port  u_slice3/u_rx_out_stage.gen_head[0].select_q$_DFF_P_ -> rx_out_data[776]
       14.5  u_slice2 -> port  u_slice2/u_rx_out_stage.gen_head[0].select_q$_DFF_P_ -> rx_out_data[619]
  hold at FF
        3.6  u_slice0 -> u_slice0  u_slice0/gen_bank[4].u_bank.u_bypass.gen_entry[1].data[56]$_DFF_P_ -> u_slice0/gen_bank[4].u_bank.u_bypass.gen_entry[2].data[56]$_DFF_P_
        3.6  u_slice0 -> u_slice0  u_slice0/gen_bank[5].u_bank.b2_operand[161]$_DFF_P_ -> u_slice0/gen_bank[5].u_bank.result[161]$_DFF_P_
        3.6  u_slice1 -> u_slice1  u_slice1/gen_bank[5].u_bank.b2_operand[161]$_DFF_P_ -> u_slice1/gen_bank[5].u_bank.result[161]$_DFF_P_
        3.6  u_slice2 -> u_slice2  u_slice2/gen_bank[5].u_bank.b2_operand[161]$_DFF_P_ -> u_slice2/gen_bank[5].u_bank.result[161]$_DFF_P_
        3.6  u_slice3 -> u_slice3  u_slice3/gen_bank[5].u_bank.b2_operand[161]$_DFF_P_ -> u_slice3/gen_bank[5].u_bank.result[161]$_DFF_P_

The setup paths run from the block's ``rx_out_ready`` input across the top
into the ready registers of slice 3, and from the output selects of slices 2
and 3 to ``rx_out_data``. The hold paths are short register-to-register hops
inside each slice's banks.
