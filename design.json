{
  "top": "kyanite_me",
  "files": [
    "rtl/kme_clock_gate.sv",
    "rtl/kme_sync.sv",
    "rtl/kme_reset_sync.sv",
    "rtl/kme_sram_256x64.sv",
    "rtl/kme_sram_128x64.sv",
    "rtl/kme_reg_bridge.sv",
    "rtl/kme_regs.sv",
    "rtl/kme_project.sv",
    "rtl/kme_select.sv",
    "rtl/kme_fetch.sv",
    "rtl/kme_cur_intake.sv",
    "rtl/kme_seq.sv",
    "rtl/kme_sad_array.sv",
    "rtl/kme_result.sv",
    "rtl/kyanite_me.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kyanite_me_tb",
    "files": ["sim/fakeram_256x64.v", "sim/fakeram7_128x64.v", "tb/kme_axi_memory.sv", "tb/kyanite_me_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=regs_next_frame",
      "+test=left_displace",
      "+test=no_temporal +then=left_drops",
      "+test=projection",
      "+test=edges_w256",
      "+test=edges_small +then=row_past_height",
      "+test=read_error +then=drop_error",
      "+test=short_band +paced"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kme_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kyanite_me_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
