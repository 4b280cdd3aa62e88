{
  "top": "denc_shard",
  "files": [
    "rtl/denc_hash_pkg.sv",
    "rtl/denc_clock_gate.sv",
    "rtl/denc_hash.sv",
    "rtl/denc_local_cache.sv",
    "rtl/denc_pmt.sv",
    "rtl/denc_rob.sv",
    "rtl/denc_lane.sv",
    "rtl/denc_reply_arbiter.sv",
    "rtl/denc_sram_way.sv",
    "rtl/denc_late_select.sv",
    "rtl/denc_shard_table.sv",
    "rtl/denc_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "springbok_denc_tb",
    "files": [
      "rtl/denc_sync.sv",
      "rtl/denc_reset_sync.sv",
      "rtl/denc_apb_regs.sv",
      "rtl/denc_clear_ctrl.sv",
      "rtl/denc_counters.sv",
      "rtl/denc_ingress.sv",
      "rtl/denc_egress.sv",
      "rtl/denc_request_xbar.sv",
      "rtl/denc_reply_xbar.sv",
      "rtl/springbok_denc.sv",
      "tb/denc_tb_scoreboard.sv",
      "tb/springbok_denc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=merge",
      "+test=inserts",
      "+test=burst",
      "+test=overflow",
      "+test=clear",
      "+test=registers",
      "+test=resets",
      "+test=starve",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/denc_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": ["tb/fakeram_256x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/denc_shard/setup.tcl", "sdc": ["constraints/denc_shard_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Speeding up the reuse buffer in parallel pre-execution"]}
}
