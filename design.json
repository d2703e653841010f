{
  "top": "hawaiite_bgd",
  "files": [
    "rtl/bgd_sync.sv",
    "rtl/bgd_reset_sync.sv",
    "rtl/bgd_port_flag.sv",
    "rtl/bgd_clock_mux.sv",
    "rtl/bgd_clock_gate.sv",
    "rtl/bgd_sram_256x128.sv",
    "rtl/bgd_sram_256x32.sv",
    "rtl/bgd_rf_128x64.sv",
    "rtl/bgd_carrier_rx.sv",
    "rtl/bgd_async_fifo.sv",
    "rtl/bgd_line_packer.sv",
    "rtl/bgd_write_xbar.sv",
    "rtl/bgd_resequencer.sv",
    "rtl/bgd_decompressor.sv",
    "rtl/bgd_egress.sv",
    "rtl/bgd_ahb_slave.sv",
    "rtl/bgd_csr.sv",
    "rtl/hawaiite_bgd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "bb_clk", "period_ns": 2.0345, "target_ns": 2.0345},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "bb_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hawaiite_bgd_tb",
    "files": ["model/bgd_ref_model.sv", "tb/hawaiite_bgd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=reorder",
      "+test=loss",
      "+test=overrun",
      "+test=errors",
      "+test=stalls",
      "+test=host",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+6",
      "+test=mixed",
      "+test=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bgd_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_drain_beats_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
