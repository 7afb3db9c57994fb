{
  "top": "anther_partition",
  "files": [
    "build/eco_tree/rtl/anther_pkg.sv",
    "build/eco_tree/rtl/anther_clock_gate.sv",
    "build/eco_tree/rtl/anther_rule_sram.sv",
    "build/eco_tree/rtl/anther_record_sram.sv",
    "build/eco_tree/rtl/anther_lane_input.sv",
    "build/eco_tree/rtl/anther_rule_lookup.sv",
    "build/eco_tree/rtl/anther_tag_rewrite.sv",
    "build/eco_tree/rtl/anther_group_limits.sv",
    "build/eco_tree/rtl/anther_pfc_state.sv",
    "build/eco_tree/rtl/anther_pg_counters.sv",
    "build/eco_tree/rtl/anther_pool_counters.sv",
    "build/eco_tree/rtl/anther_admission_lane.sv",
    "build/eco_tree/rtl/anther_admission.sv",
    "build/eco_tree/rtl/anther_record.sv",
    "build/eco_tree/rtl/anther_enqueue.sv",
    "build/eco_tree/rtl/anther_part_regs.sv",
    "build/eco_tree/rtl/anther_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "anther_tb",
    "files": [
      "build/eco_tree/rtl/anther_reset_register.sv",
      "build/eco_tree/rtl/anther_reset_dist.sv",
      "build/eco_tree/rtl/anther_north_ports.sv",
      "build/eco_tree/rtl/anther_south_ports.sv",
      "build/eco_tree/rtl/anther_pool_totals.sv",
      "build/eco_tree/rtl/anther_spine_regs.sv",
      "build/eco_tree/rtl/anther_reg_bridge.sv",
      "build/eco_tree/rtl/anther_axi_slave.sv",
      "build/eco_tree/rtl/anther_mmu.sv",
      "build/eco_tree/models/ICGx1_ASAP7_75t_R.v",
      "build/eco_tree/models/fakeram_256x128.v",
      "build/eco_tree/models/fakeregfile_128x64.v",
      "build/eco_tree/tb/anther_model.sv",
      "build/eco_tree/tb/anther_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_tree/tests/cases/demotion_outcomes.memh"
    ],
    "seconds": 40,
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=rule_access",
      "+test=boundary",
      "+test=overshoot",
      "+test=pfc",
      "+test=release",
      "+test=registers",
      "+test=rel_empty",
      "+test=demotion_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_tree/tb/anther_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "flow/sdc/anther_partition.sdc"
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
