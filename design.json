{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sram_128x64.sv",
    "rtl/bpu_clk_div.sv",
    "rtl/bpu_init.sv",
    "rtl/bpu_axi.sv",
    "rtl/bpu_id_table.sv",
    "rtl/bpu_hash.sv",
    "rtl/bpu_lookup_index.sv",
    "rtl/bpu_shadow_replace.sv",
    "rtl/bpu_shadow_btb.sv",
    "rtl/bpu_shadow_buffer.sv",
    "rtl/bpu_execute.sv",
    "rtl/bpu_commit.sv",
    "rtl/bpu_lookup_compare.sv",
    "rtl/bpu_lookup_select.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/bpu_tb_pkg.sv",
      "model/bpu_model.sv",
      "model/droop_sensor.sv",
      "model/fakeregfile_128x64.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multi_branch",
      "+test=straight",
      "+test=id_stall",
      "+test=flush_race",
      "+test=loop",
      "+test=shadow_full",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=init",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpu_model.sv",
  "macros": ["fakeregfile_128x64", "droop_sensor"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
