Clock arrival and flat timing excerpts
======================================

The lines below are copied from ``make signoff`` run once from a clean
checkout of commit ``87045a4``, the release run of release 1.0 (run 009).
Both levels are timed flat with the parasitics that the flow extracts in
OpenROAD from their final DEFs, in functional mode.

1 Clock arrival
---------------

From ``make clock-arrival``. Arrivals are in ps after the block's
``core_clk`` pin::

       clock SS core_clk  top       flop    7098 sinks  min   509.4  mean   517.6  max   533.7  late   572.4 ps
       clock SS core_clk  top       sram       2 sinks  min   506.8  mean   506.8  max   506.9  late   541.0 ps
       clock SS core_clk  u_slice0  flop   28777 sinks  min   507.2  mean   519.8  max   538.3  late   575.7 ps
       clock SS core_clk  u_slice0  sram      12 sinks  min   521.4  mean   525.0  max   529.4  late   565.8 ps
       clock SS u_slice0 clock pin   233.9 ps (218.6 to 249.3)
       clock SS u_slice1 clock pin   244.6 ps (228.5 to 260.8)
       clock SS u_slice2 clock pin   227.9 ps (213.4 to 242.5)
       clock SS u_slice3 clock pin   230.0 ps (215.0 to 245.0)
  PASS clock SS insertion: latest 587.6 ps at core_clk u_slice1 flop (at most 650)
  PASS clock SS block skew: 46.9 ps, 502.6 to 549.5 (at most 120)
  PASS clock SS u_slice0 skew: 31.2 ps, 507.2 to 538.3 (at most 60)
       clock FF core_clk  top       flop    7098 sinks  min   350.9  mean   358.9  max   373.3  late   399.0 ps
       clock FF core_clk  u_slice0  flop   28777 sinks  min   348.0  mean   361.9  max   374.1  late   399.6 ps
  PASS clock FF insertion: latest 409.4 ps at core_clk u_slice1 flop (at most 650)
  PASS clock FF block skew: 43.8 ps, 339.4 to 383.2 (at most 120)
  PASS clock FF u_slice0 skew: 26.1 ps, 348.0 to 374.1 (at most 60)
  PASS clock arrival: insertion and skew met at SS, TT, FF

2 Flat timing
-------------

From ``make flat-timing``. The slice inputs and outputs lines give the worst
slack of the paths that cross between the top and each slice, and the
command bus lines those of the lockstep command bus into each slice::

  PASS flat func_SS setup: worst 7.44 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS hold: worst 7.57 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS command bus setup: worst u_slice0 38.36, u_slice1 193.32, u_slice2 123.76, u_slice3 13.60 ps, spread 179.72 ps
  PASS flat func_SS command bus hold: worst u_slice0 355.60, u_slice1 156.32, u_slice2 194.42, u_slice3 298.01 ps, spread 199.28 ps
       flat func_SS slice inputs setup: u_slice0 26.04, u_slice1 80.49, u_slice2 69.18, u_slice3 7.44 ps
       flat func_SS slice inputs hold: u_slice0 56.34, u_slice1 44.38, u_slice2 52.62, u_slice3 59.56 ps
       flat func_SS slice outputs setup: u_slice0 52.40, u_slice1 23.23, u_slice2 25.79, u_slice3 25.73 ps
       flat func_SS slice outputs hold: u_slice0 86.09, u_slice1 79.47, u_slice2 60.21, u_slice3 59.99 ps
  PASS flat func_FF setup: worst 125.60 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF hold: worst 2.63 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF command bus setup: worst u_slice0 302.52, u_slice1 407.17, u_slice2 369.46, u_slice3 278.33 ps, spread 128.84 ps
  PASS flat func_FF command bus hold: worst u_slice0 210.12, u_slice1 76.29, u_slice2 98.93, u_slice3 168.03 ps, spread 133.83 ps
       flat func_FF slice inputs setup: u_slice0 140.65, u_slice1 207.20, u_slice2 199.46, u_slice3 125.60 ps
       flat func_FF slice inputs hold: u_slice0 17.38, u_slice1 8.90, u_slice2 25.40, u_slice3 22.08 ps
       flat func_FF slice outputs setup: u_slice0 164.90, u_slice1 154.54, u_slice2 182.09, u_slice3 186.93 ps
       flat func_FF slice outputs hold: u_slice0 16.28, u_slice1 24.74, u_slice2 20.42, u_slice3 37.10 ps
  PASS flat timing: setup and hold met in func_SS, func_FF, shift_SS, shift_FF

3 Worst paths
-------------

The five worst paths of the core clock at each corner, from the path
reports of the same run (``build/flat/timing_func_SS_paths.rpt`` and
``timing_func_FF_paths.rpt``), with the levels they start and end in. Slack
in ps::

  setup at SS
        7.4  port   -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.gen_head[0].select_q$_SDFFE_PP0P_
       10.0  port   -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.u_read_pointer.read_pointer[2]$_SDFFE_PP0P_
       11.2  port   -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.u_read_pointer.read_pointer[3]$_SDFFE_PP0P_
       11.4  port   -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.u_read_pointer.read_pointer[1]$_SDFFE_PP0P_
       11.5  port   -> u_slice3  rx_out_ready -> u_slice3/u_rx_out_stage.u_read_pointer.read_pointer[0]$_SDFFE_PP0P_
  hold at FF
        2.6  u_slice0 -> u_slice0  u_slice0/gen_bank[1].u_bank.b0_operand[76]$_DFF_P_ -> u_slice0/gen_bank[1].u_bank.b1_operand[76]$_DFF_P_
        2.6  u_slice1 -> u_slice1  u_slice1/gen_bank[1].u_bank.b0_operand[76]$_DFF_P_ -> u_slice1/gen_bank[1].u_bank.b1_operand[76]$_DFF_P_
        2.6  u_slice2 -> u_slice2  u_slice2/gen_bank[1].u_bank.b0_operand[76]$_DFF_P_ -> u_slice2/gen_bank[1].u_bank.b1_operand[76]$_DFF_P_
        2.6  u_slice3 -> u_slice3  u_slice3/gen_bank[1].u_bank.b0_operand[76]$_DFF_P_ -> u_slice3/gen_bank[1].u_bank.b1_operand[76]$_DFF_P_
        2.7  u_slice0 -> u_slice0  u_slice0/gen_bank[1].u_bank.b1_operand[152]$_DFF_P_ -> u_slice0/gen_bank[1].u_bank.b2_operand[152]$_DFF_P_

The setup paths run from the block's ``rx_out_ready`` input across the top
into the ready registers of slice 3, the slice furthest from the pin. The
hold paths are short register-to-register hops inside each slice's banks.
