Clock arrival and flat timing excerpts
======================================

1 Clock arrival
---------------

The lines below are copied from ``make clock-arrival`` on the build of commit
``3485026`` (the top and the four slices timed flat with their parasitics,
functional mode). Arrivals are in ps after the block's ``core_clk`` pin::

       clock SS core_clk  top       flop    7098 sinks  min   510.4  mean   520.0  max   532.0  late   568.5 ps
       clock SS core_clk  top       sram       2 sinks  min   511.8  mean   512.0  max   512.2  late   547.6 ps
       clock SS core_clk  u_slice0  flop   28777 sinks  min   521.3  mean   533.8  max   553.3  late   591.5 ps
       clock SS core_clk  u_slice0  sram      12 sinks  min   535.6  mean   538.5  max   542.9  late   580.1 ps
       clock SS u_slice0 clock pin   251.4 ps (235.0 to 267.8)
       clock SS u_slice1 clock pin   240.5 ps (224.9 to 256.1)
       clock SS u_slice2 clock pin   231.4 ps (216.8 to 246.0)
       clock SS u_slice3 clock pin   233.8 ps (218.5 to 249.0)
  PASS clock SS insertion: latest 591.5 ps at core_clk u_slice0 flop (at most 650)
  PASS clock SS block skew: 52.0 ps, 501.4 to 553.3 (at most 120)
  PASS clock SS u_slice0 skew: 32.1 ps, 521.3 to 553.3 (at most 60)
       clock FF core_clk  top       flop    7098 sinks  min   349.2  mean   359.4  max   367.2  late   391.4 ps
       clock FF core_clk  u_slice0  flop   28777 sinks  min   358.8  mean   371.2  max   382.5  late   408.7 ps
  PASS clock FF insertion: latest 408.7 ps at core_clk u_slice0 flop (at most 650)
  PASS clock FF block skew: 48.0 ps, 334.5 to 382.5 (at most 120)
  PASS clock FF u_slice0 skew: 23.7 ps, 358.8 to 382.5 (at most 60)
  PASS clock arrival: insertion and skew met at SS, TT, FF

2 Flat timing
-------------

The lines below are copied from ``make flat-timing`` on the same build. The
slice inputs and outputs lines give the worst slack of the paths that cross
between the top and each slice, and the command bus lines those of the
lockstep command bus into each slice::

  PASS flat func_SS setup: worst 20.82 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS hold: worst 6.98 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_SS command bus setup: worst u_slice0 61.21, u_slice1 175.22, u_slice2 151.04, u_slice3 44.61 ps, spread 130.61 ps
  PASS flat func_SS command bus hold: worst u_slice0 334.62, u_slice1 166.52, u_slice2 200.85, u_slice3 275.25 ps, spread 168.10 ps
       flat func_SS slice inputs setup: u_slice0 41.18, u_slice1 70.65, u_slice2 65.02, u_slice3 23.03 ps
       flat func_SS slice inputs hold: u_slice0 53.51, u_slice1 52.52, u_slice2 58.71, u_slice3 75.95 ps
       flat func_SS slice outputs setup: u_slice0 23.44, u_slice1 50.91, u_slice2 20.82, u_slice3 21.60 ps
       flat func_SS slice outputs hold: u_slice0 85.03, u_slice1 90.81, u_slice2 80.21, u_slice3 75.51 ps
  PASS flat func_FF setup: worst 143.80 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF hold: worst 2.70 ps, TNS 0.00 ps, 0 failing endpoints
  PASS flat func_FF command bus setup: worst u_slice0 312.73, u_slice1 404.35, u_slice2 367.83, u_slice3 275.49 ps, spread 128.86 ps
  PASS flat func_FF command bus hold: worst u_slice0 187.50, u_slice1 93.22, u_slice2 111.54, u_slice3 156.79 ps, spread 94.28 ps
       flat func_FF slice inputs setup: u_slice0 160.48, u_slice1 197.92, u_slice2 193.30, u_slice3 143.80 ps
       flat func_FF slice inputs hold: u_slice0 12.40, u_slice1 15.44, u_slice2 34.26, u_slice3 30.62 ps
       flat func_FF slice outputs setup: u_slice0 153.22, u_slice1 164.05, u_slice2 179.47, u_slice3 188.79 ps
       flat func_FF slice outputs hold: u_slice0 28.95, u_slice1 19.10, u_slice2 29.91, u_slice3 49.68 ps
  PASS flat timing: setup and hold met in func_SS, func_FF, shift_SS, shift_FF
