{
  "top": "anther_mmu",
  "files": [
    "rtl/anther_pkg.sv",
    "rtl/anther_clock_gate.sv",
    "rtl/anther_rule_sram.sv",
    "rtl/anther_record_sram.sv",
    "rtl/anther_lane_input.sv",
    "rtl/anther_rule_lookup.sv",
    "rtl/anther_tag_rewrite.sv",
    "rtl/anther_group_limits.sv",
    "rtl/anther_pfc_state.sv",
    "rtl/anther_pg_counters.sv",
    "rtl/anther_pool_counters.sv",
    "rtl/anther_admission_lane.sv",
    "rtl/anther_admission.sv",
    "rtl/anther_record.sv",
    "rtl/anther_enqueue.sv",
    "rtl/anther_part_regs.sv",
    "rtl/anther_partition.sv",
    "rtl/anther_reset_register.sv",
    "rtl/anther_reset_dist.sv",
    "rtl/anther_north_ports.sv",
    "rtl/anther_south_ports.sv",
    "rtl/anther_pool_totals.sv",
    "rtl/anther_spine_regs.sv",
    "rtl/anther_reg_bridge.sv",
    "rtl/anther_axi_slave.sv",
    "rtl/anther_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "anther_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_R.v",
      "models/fakeram_256x128.v",
      "models/fakeregfile_128x64.v",
      "tb/anther_model.sv",
      "tb/anther_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/demotion_outcomes.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset,core_reset_ready",
      "+test=axi_reset,axi_reset_response",
      "+test=rule_access",
      "+test=boundary,wide_counts,reset_totals",
      "+test=overshoot,xoff_fall",
      "+test=pfc,xon_offset_write",
      "+test=release",
      "+test=registers",
      "+test=rel_empty",
      "+test=demotion",
      "+test=demotion_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/anther_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "anther_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/anther_mmu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle_per_partition",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}