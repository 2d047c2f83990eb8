Clock arrival and flat timing excerpts
======================================

The lines below are copied from ``make signoff`` run from a clean checkout
of commit ``2d6cb9d``, the release run of release 1.1 (run 017).
Both levels are timed flat with the parasitics that the flow extracts in
OpenROAD from their final DEFs, in functional mode.

1 Clock arrival
---------------

From ``make clock-arrival``. Arrivals are in ps after the block's
``core_clk`` pin::

       clock SS core_clk  top       flop    7098 sinks  min   504.8  mean   512.2  max   526.0  late   562.5 ps
       clock SS core_clk  top       sram       2 sinks  min   500.6  mean   501.6  max   502.5  late   537.7 ps
       clock SS core_clk  u_slice0  flop   28777 sinks  min   502.1  mean   517.9  max   556.3  late   594.8 ps
       clock SS core_clk  u_slice0  sram      12 sinks  min   508.0  mean   516.2  max   522.5  late   557.7 ps
       clock SS u_slice0 clock pin   254.5 ps (237.8 to 271.2)
       clock SS u_slice1 clock pin   248.4 ps (231.9 to 264.9)
       clock SS u_slice2 clock pin   254.7 ps (238.2 to 271.2)
       clock SS u_slice3 clock pin   258.1 ps (241.1 to 275.2)
  PASS clock SS insertion: latest 598.7 ps at core_clk u_slice3 flop (at most 650)
  PASS clock SS block skew: 63.9 ps, 496.0 to 559.9 (at most 120)
  PASS clock SS u_slice0 skew: 54.2 ps, 502.1 to 556.3 (at most 60)
       clock FF core_clk  top       flop    7098 sinks  min   341.4  mean   350.5  max   360.5  late   384.5 ps
       clock FF core_clk  u_slice0  flop   28777 sinks  min   342.2  mean   354.0  max   386.6  late   412.5 ps
  PASS clock FF insertion: latest 418.0 ps at core_clk u_slice3 flop (at most 650)
  PASS clock FF block skew: 55.9 ps, 335.8 to 391.7 (at most 120)
  PASS clock FF u_slice0 skew: 44.4 ps, 342.2 to 386.6 (at most 60)
  PASS clock arrival: insertion and skew met at SS, TT, FF

2 Flat timing
-------------

From ``make flat-timing``. The slice inputs and outputs lines give the worst
slack of the paths that cross between the top and each slice, and the
command bus lines those of the lockstep command bus into each slice::

  PASS flat func_SS setup: worst 5.25 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS hold: worst 19.34 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS command bus setup: worst u_slice0 33.95, u_slice1 155.31, u_slice2 155.33, u_slice3 46.80 ps, spread 121.38 ps
  PASS flat func_SS command bus hold: worst u_slice0 348.65, u_slice1 191.95, u_slice2 160.32, u_slice3 321.68 ps, spread 188.33 ps
       flat func_SS slice inputs setup: u_slice0 16.16, u_slice1 81.70, u_slice2 29.51, u_slice3 5.25 ps
       flat func_SS slice inputs hold: u_slice0 62.01, u_slice1 51.54, u_slice2 64.00, u_slice3 77.78 ps
       flat func_SS slice outputs setup: u_slice0 20.45, u_slice1 33.56, u_slice2 7.59, u_slice3 5.89 ps
       flat func_SS slice outputs hold: u_slice0 75.30, u_slice1 86.38, u_slice2 64.01, u_slice3 66.85 ps
       flat func_SS unconstrained endpoints: 8
  PASS flat func_FF setup: worst 123.91 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF hold: worst 3.49 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF command bus setup: worst u_slice0 271.75, u_slice1 382.84, u_slice2 371.69, u_slice3 274.05 ps, spread 111.09 ps
  PASS flat func_FF command bus hold: worst u_slice0 197.40, u_slice1 95.70, u_slice2 82.10, u_slice3 179.76 ps, spread 115.30 ps
       flat func_FF slice inputs setup: u_slice0 125.87, u_slice1 180.41, u_slice2 180.98, u_slice3 123.91 ps
       flat func_FF slice inputs hold: u_slice0 20.33, u_slice1 20.79, u_slice2 27.38, u_slice3 27.17 ps
       flat func_FF slice outputs setup: u_slice0 183.96, u_slice1 178.47, u_slice2 166.62, u_slice3 157.28 ps
       flat func_FF slice outputs hold: u_slice0 53.83, u_slice1 25.06, u_slice2 19.22, u_slice3 27.09 ps
       flat func_FF unconstrained endpoints: 8
  PASS flat timing: setup and hold met in func_SS, func_FF, shift_SS, shift_FF

3 Worst paths
-------------

The five worst paths of the core clock at each corner, from the path
reports of the same run (``build/flat/timing_func_SS_paths.rpt`` and
``timing_func_FF_paths.rpt``), with the levels they start and end in. Slack
in ps::

  setup at SS
        5.2  port -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.gen_head[0].select_q$_DFF_P_
        5.9  u_slice3 -> port  u_slice3/u_rx_out_stage.gen_head[0].select_q$_DFF_P_ -> rx_out_data[790]
        6.4  u_slice3 -> port  u_slice3/u_rx_out_stage.gen_head[0].select_q$_DFF_P_ -> rx_out_data[886]
        6.4  u_slice3 -> port  u_slice3/u_tx_out_stage.gen_head[0].select_q$_DFF_P_ -> tx_out_data[905]
        6.9  u_slice3 -> port  u_slice3/u_rx_out_stage.gen_head[0].select_q$_DFF_P_ -> rx_out_data[842]
  hold at FF
        3.5  u_slice0 -> u_slice0  u_slice0/gen_bank[2].u_bank.result[136]$_DFF_P_ -> u_slice0/gen_bank[2].u_bank.u_sram_high.u_macro
        3.5  u_slice1 -> u_slice1  u_slice1/gen_bank[2].u_bank.result[136]$_DFF_P_ -> u_slice1/gen_bank[2].u_bank.u_sram_high.u_macro
        3.5  u_slice2 -> u_slice2  u_slice2/gen_bank[2].u_bank.result[136]$_DFF_P_ -> u_slice2/gen_bank[2].u_bank.u_sram_high.u_macro
        3.5  u_slice3 -> u_slice3  u_slice3/gen_bank[2].u_bank.result[136]$_DFF_P_ -> u_slice3/gen_bank[2].u_bank.u_sram_high.u_macro
        3.6  u_slice3 -> u_slice3  u_slice3/u_rx_out_stage.u_store.gen_entry[7].word[61]$_DFF_P_ -> u_slice3/u_rx_out_stage.u_store.gen_entry[0].word[100]$_DFF_P_

The setup paths run from the block's ``rx_out_ready`` input across the top
into a ready register of slice 3, and from the output selects of slice 3 to
``rx_out_data`` and ``tx_out_data``. The hold paths are short hops inside
each slice, into a bank's SRAM and inside the receive output store.
