--timescale 1ns/1ps
rtl/pme_pkg.sv
rtl/pme_host_match.sv
rtl/pme_host_tap.sv
rtl/pme_sched_completion.sv
rtl/pme_sched_gate_enable.sv
rtl/pme_sched_lane_choice.sv
rtl/pme_sched_overlap.sv
rtl/pme_scheduler.sv
rtl/pme_lane.sv
rtl/pme_lane_bank.sv
rtl/pme_lane_find_first.sv
rtl/pme_lane_free_list.sv
rtl/pme_lane_line_update.sv
rtl/pme_lane_lock_table.sv
rtl/pme_lane_merge_back.sv
rtl/pme_lane_r_buffer.sv
rtl/pme_lane_slot_table.sv
rtl/pme_lane_walker.sv
rtl/pme_lane_write_out.sv
rtl/pme_ram_128x64.sv
rtl/pme_regfile_128x64.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_128x64.sv
tests/release_race_scheduler/release_race_scheduler_tb.sv
