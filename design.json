{
  "top": "occlusion_pme",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/occlusion_pme.sv",
    "rtl/pme_always_on.sv",
    "rtl/pme_apb_config.sv",
    "rtl/pme_axi_read.sv",
    "rtl/pme_axi_write.sv",
    "rtl/pme_b_stage.sv",
    "rtl/pme_cdc_receive.sv",
    "rtl/pme_cdc_send.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_desc_queue.sv",
    "rtl/pme_host_match.sv",
    "rtl/pme_host_tap.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_lane_bank.sv",
    "rtl/pme_lane_find_first.sv",
    "rtl/pme_lane_free_list.sv",
    "rtl/pme_lane_line_update.sv",
    "rtl/pme_lane_lock_table.sv",
    "rtl/pme_lane_merge_back.sv",
    "rtl/pme_lane_r_buffer.sv",
    "rtl/pme_lane_slot_table.sv",
    "rtl/pme_lane_walker.sv",
    "rtl/pme_lane_write_out.sv",
    "rtl/pme_ram_128x64.sv",
    "rtl/pme_ram_256x128.sv",
    "rtl/pme_read_bus_stage.sv",
    "rtl/pme_regfile_128x64.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_sched_completion.sv",
    "rtl/pme_sched_gate_enable.sv",
    "rtl/pme_sched_lane_choice.sv",
    "rtl/pme_sched_overlap.sv",
    "rtl/pme_scheduler.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_write_chain_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "occlusion_pme_tb",
    "files": [
      "tb/pme_tb_pkg.sv",
      "tb/pme_ref_model.sv",
      "tb/pme_axi_source.sv",
      "tb/pme_axi_destination.sv",
      "tb/pme_host_driver.sv",
      "tb/pme_desc_driver.sv",
      "tb/pme_completion_checker.sv",
      "tb/pme_apb_driver.sv",
      "tb/occlusion_pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=contention",
      "+test=lanes",
      "+test=completion",
      "+test=overlap",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=latency",
      "+test=registers",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
