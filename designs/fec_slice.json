{
  "top": "fec_slice",
  "files": [
    "rtl/common/fec_pkg.sv",
    "rtl/common/fec_icg.sv",
    "rtl/common/fec_rst_sync.sv",
    "rtl/common/fec_sram_128x64.sv",
    "rtl/common/fec_sram_256x128.sv",
    "rtl/common/fec_sync.sv",
    "rtl/slice/fec_bank.sv",
    "rtl/slice/fec_bypass.sv",
    "rtl/slice/fec_lane_fifo.sv",
    "rtl/slice/fec_lane_store.sv",
    "rtl/slice/fec_out_stage.sv",
    "rtl/slice/fec_slice.sv",
    "rtl/slice/fec_slice_crossbar.sv",
    "rtl/slice/fec_stage_pointer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_tb",
    "files": [
      "rtl/top/fec_dec_pkg.sv",
      "rtl/top/fec_apb_regs.sv",
      "rtl/top/fec_cfg_cdc.sv",
      "rtl/top/fec_counters.sv",
      "rtl/top/fec_dec_arbiter.sv",
      "rtl/top/fec_dec_claim.sv",
      "rtl/top/fec_dec_decide.sv",
      "rtl/top/fec_dec_timeout.sv",
      "rtl/top/fec_decoder.sv",
      "rtl/top/fec_encoder.sv",
      "rtl/top/fec_peel.sv",
      "rtl/top/fec_rx_header.sv",
      "rtl/top/fec_rx_out.sv",
      "rtl/top/fec_top.sv",
      "rtl/top/fec_tracker.sv",
      "build/bench/tb/fec_tb_pkg.sv",
      "build/bench/tb/fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=loopback +seed=2",
      "+test=short +seed=3",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5",
      "+test=review +seed=6",
      "+test=vectors +seed=7",
      "+test=apb +seed=8",
      "+test=clear +seed=9",
      "+test=clear_resets +seed=10",
      "+test=clear_workload +seed=11",
      "+test=repairs +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x128", "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
