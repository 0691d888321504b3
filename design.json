{
  "top": "smilax_bie",
  "files": [
    "rtl/bie_pkg.sv",
    "rtl/bie_sram_2048x39.sv",
    "rtl/bie_sram_256x64.sv",
    "rtl/bie_sram_256x32.sv",
    "rtl/bie_sram_256x256.sv",
    "rtl/bie_clock_gate.sv",
    "rtl/bie_sync.sv",
    "rtl/bie_reset_sync.sv",
    "rtl/bie_iso_and.sv",
    "rtl/bie_iso.sv",
    "rtl/bie_desc_in.sv",
    "rtl/bie_flow_lookup.sv",
    "rtl/bie_set_walker.sv",
    "rtl/bie_bift.sv",
    "rtl/bie_lane.sv",
    "rtl/bie_counters.sv",
    "rtl/bie_table_port.sv",
    "rtl/bie_mbist.sv",
    "rtl/bie_pipe.sv",
    "rtl/bie_ahb_slave.sv",
    "rtl/bie_reg_bridge.sv",
    "rtl/bie_regs.sv",
    "rtl/bie_power_ctrl.sv",
    "rtl/smilax_bie.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "smilax_bie_tb",
    "files": ["model/bie_model.sv", "tb/bie_bench_pkg.sv", "tb/smilax_bie_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_b",
      "+test=power",
      "+test=mbist",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bie_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "fakeram7_256x32", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
