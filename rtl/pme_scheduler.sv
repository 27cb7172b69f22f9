// Slot scheduler. The head descriptor is checked against every slot that is
// not free, then loaded into a free slot of the least loaded lane once that
// lane's gate has been on for two cycles. When the lane reports the slot's
// line states cleared, the tap starts matching its page and the lane is told
// to go. Each slot then walks ACTIVE, FENCE, DRAIN and RELEASE, reporting the
// fence request and the release on the completion port.
module pme_scheduler
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        cfg_enable,

  // queue head
  input  logic                                        head_valid,
  input  logic [PAGE_W-1:0]                           head_src_page,
  input  logic [PAGE_W-1:0]                           head_dst_page,
  input  logic [TAG_W-1:0]                            head_tag,
  output logic                                        head_pop,
  input  logic                                        queue_busy,

  // tap page table
  output logic                                        page_write,
  output logic [4:0]                                  page_index,
  output logic                                        match_set,
  output logic                                        match_clear,
  output logic [4:0]                                  match_index,
  input  logic [SLOTS_PER_LANE*LANES-1:0][PAGE_W-1:0] slot_src_page,

  // slot control, common to the lanes apart from the valids
  output logic [LANES-1:0]                            load_valid,
  output logic [2:0]                                  load_slot,
  output logic [PAGE_W-1:0]                           load_src_page,
  output logic [PAGE_W-1:0]                           load_dst_page,
  input  logic [LANES-1:0][SLOTS_PER_LANE-1:0]        slot_ready,
  output logic [LANES-1:0]                            go_valid,
  output logic [2:0]                                  go_slot,
  output logic [LANES-1:0]                            free_valid,
  output logic [2:0]                                  free_slot,
  input  logic [LANES-1:0][SLOTS_PER_LANE-1:0]        slot_copied,
  input  logic [LANES-1:0][SLOTS_PER_LANE-1:0]        slot_idle,
  input  logic [LANES-1:0][SLOTS_PER_LANE-1:0]        slot_rd_err,
  input  logic [LANES-1:0][SLOTS_PER_LANE-1:0]        slot_wr_err,
  input  logic [LANES-1:0]                            lane_busy,

  // clock gate requests
  output logic                                        shared_request,
  output logic [LANES-1:0]                            lane_request,

  // read issue schedule, one lane a cycle
  output logic [LANES-1:0]                            issue_tick,

  // completions
  output logic                                        cpl_valid,
  input  logic                                        cpl_ready,
  output logic [31:0]                                 cpl_data,

  // status
  output logic                                        stat_busy,
  output logic [7:0]                                  stat_slots,
  output logic [31:0]                                 stat_pages,
  output logic [31:0]                                 stat_errors
);

  localparam int SLOTS = SLOTS_PER_LANE * LANES;

  typedef enum logic [2:0] {
    FREE,
    LOADING,
    ACTIVE,
    FENCE,
    DRAIN_FIRST,
    DRAIN_SECOND,
    DRAIN_IDLE,
    RELEASE
  } slot_state_e;

  typedef enum logic [2:0] {
    START_IDLE,
    START_SCAN,
    START_BLOCKED,
    START_READY,
    START_GATE
  } start_state_e;

  typedef enum logic [1:0] {
    ARM_IDLE,
    ARM_INIT,
    ARM_MATCH,
    ARM_GO
  } arm_state_e;

  slot_state_e      slot_state [SLOTS];
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] fence_pending;
  logic [SLOTS-1:0] release_pending;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = slot_state[slot] != FREE;
      fence_pending[slot] = slot_state[slot] == FENCE;
      release_pending[slot] = slot_state[slot] == RELEASE;
    end
  end

  // slot table: destination page and tag
  logic [SLOTS-1:0][PAGE_W-1:0] slot_dst_page;
  logic [SLOTS-1:0][TAG_W-1:0]  slot_tag;

  // completions
  logic       taken;
  logic [4:0] taken_slot;
  logic       taken_release;

  pme_sched_completion #(
    .LANES (LANES)
  ) u_completion (
    .clk             (clk),
    .rst             (rst),
    .fence_pending   (fence_pending),
    .release_pending (release_pending),
    .slot_tag        (slot_tag),
    .slot_rd_err     (slot_rd_err),
    .slot_wr_err     (slot_wr_err),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .taken           (taken),
    .taken_slot      (taken_slot),
    .taken_release   (taken_release),
    .stat_pages      (stat_pages),
    .stat_errors     (stat_errors)
  );

  logic slot_freed;
  logic fence_taken;

  // The tap stops matching a slot's page in the cycle after its fence
  // request is taken. No write can then hit the slot after the idle sample
  // in DRAIN_IDLE, which comes at least ten cycles later, so nothing of the
  // slot is left in its lane when the release frees it.
  assign slot_freed = taken && taken_release;
  assign fence_taken = taken && !taken_release;

  // lane and slot for the next load
  logic       choice_valid;
  logic [1:0] choice_lane;
  logic [2:0] choice_slot;
  logic       fire;
  logic [1:0] target_lane;
  logic [2:0] target_slot;

  pme_sched_lane_choice #(
    .LANES (LANES)
  ) u_lane_choice (
    .clk          (clk),
    .rst          (rst),
    .slot_busy    (slot_busy),
    .advance      (fire),
    .advance_lane (target_lane),
    .choice_valid (choice_valid),
    .choice_lane  (choice_lane),
    .choice_slot  (choice_slot),
    .stat_busy    (stat_busy),
    .stat_slots   (stat_slots)
  );

  // overlap check
  logic scan_start;
  logic scanning;
  logic scan_done;
  logic scan_clear;

  pme_sched_overlap #(
    .LANES (LANES)
  ) u_overlap (
    .clk           (clk),
    .rst           (rst),
    .start         (scan_start),
    .head_src_page (head_src_page),
    .head_dst_page (head_dst_page),
    .slot_src_page (slot_src_page),
    .slot_dst_page (slot_dst_page),
    .slot_busy     (slot_busy),
    .scanning      (scanning),
    .done          (scan_done),
    .clear         (scan_clear)
  );

  // start of the head descriptor
  start_state_e     start_state;
  logic             freed_during_scan;
  logic [LANES-1:0] lane_warm;
  logic             arm_idle;

  // padded to four lanes, so that a lane number past the last is never warm
  logic [3:0] lane_warm_wide;

  assign lane_warm_wide = 4'(lane_warm);
  assign fire = start_state == START_GATE && cfg_enable && lane_warm_wide[target_lane];
  assign head_pop = fire;

  always_comb begin
    scan_start = 1'b0;
    case (start_state)
      START_IDLE: scan_start = head_valid;
      START_SCAN: scan_start = scan_done && !scan_clear && (freed_during_scan || slot_freed);
      START_BLOCKED: scan_start = slot_freed;
      default: scan_start = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_state <= START_IDLE;
      freed_during_scan <= 1'b0;
      target_lane <= '0;
      target_slot <= '0;
    end else begin
      if (scan_start) begin
        freed_during_scan <= 1'b0;
      end else if (slot_freed) begin
        freed_during_scan <= 1'b1;
      end
      case (start_state)
        START_IDLE: begin
          if (scan_start) begin
            start_state <= START_SCAN;
          end
        end
        START_SCAN: begin
          if (scan_done && scan_clear) begin
            start_state <= START_READY;
          end else if (scan_done && !scan_start) begin
            start_state <= START_BLOCKED;
          end
        end
        START_BLOCKED: begin
          if (scan_start) begin
            start_state <= START_SCAN;
          end
        end
        START_READY: begin
          if (cfg_enable && choice_valid && arm_idle) begin
            start_state <= START_GATE;
            target_lane <= choice_lane;
            target_slot <= choice_slot;
          end
        end
        START_GATE: begin
          if (!cfg_enable) begin
            start_state <= START_READY;
          end else if (fire) begin
            start_state <= START_IDLE;
          end
        end
        default: start_state <= START_IDLE;
      endcase
    end
  end

  // load
  logic [4:0] target;

  assign target = {target_lane, target_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= '0;
      page_write <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        load_valid[lane] <= fire && target_lane == 2'(lane);
      end
      page_write <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      load_slot <= target_slot;
      load_src_page <= head_src_page;
      load_dst_page <= head_dst_page;
      page_index <= target;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fire && target == 5'(slot)) begin
        slot_dst_page[slot] <= head_dst_page;
        slot_tag[slot] <= head_tag;
      end
    end
  end

  // arming: wait for the cleared line states, enable matching, then go
  arm_state_e       arm_state;
  logic [4:0]       arm_slot;
  logic [31:0]      slot_ready_flat;
  logic             arm_go;

  // padded to 32 slots, so that a slot number past the last is never ready
  assign slot_ready_flat = 32'(slot_ready);
  assign arm_idle = arm_state == ARM_IDLE;
  assign arm_go = arm_state == ARM_GO;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_state <= ARM_IDLE;
      arm_slot <= '0;
    end else begin
      case (arm_state)
        ARM_IDLE: begin
          if (fire) begin
            arm_state <= ARM_INIT;
            arm_slot <= target;
          end
        end
        ARM_INIT: begin
          if (slot_ready_flat[arm_slot]) begin
            arm_state <= ARM_MATCH;
          end
        end
        // a fence request taken in this cycle has the match port
        ARM_MATCH: begin
          if (!fence_taken) begin
            arm_state <= ARM_GO;
          end
        end
        default: arm_state <= ARM_IDLE;
      endcase
    end
  end

  // match table and lane pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      match_set <= 1'b0;
      match_clear <= 1'b0;
      match_index <= '0;
      go_valid <= '0;
      go_slot <= '0;
      free_valid <= '0;
      free_slot <= '0;
    end else begin
      match_set <= arm_state == ARM_MATCH && !fence_taken;
      match_clear <= fence_taken;
      if (fence_taken) begin
        match_index <= taken_slot;
      end else if (arm_state == ARM_MATCH) begin
        match_index <= arm_slot;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        go_valid[lane] <= arm_go && arm_slot[4:3] == 2'(lane);
        free_valid[lane] <= slot_freed && taken_slot[4:3] == 2'(lane);
      end
      go_slot <= arm_slot[2:0];
      free_slot <= taken_slot[2:0];
    end
  end

  // slot life
  logic [SLOTS-1:0] copied_flat;
  logic [SLOTS-1:0] idle_flat;
  logic [2:0]       drain_timer;
  logic             drain_tick;

  assign copied_flat = slot_copied;
  assign idle_flat = slot_idle;
  assign drain_tick = drain_timer == 3'd7;

  // The fence request is taken at least eight cycles before DRAIN_IDLE is
  // reached, in two ticks of this timer, so every write that the tap
  // accepted before then has reached its lane and shows in slot_idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_timer <= '0;
    end else begin
      drain_timer <= drain_timer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= FREE;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (slot_state[slot])
          FREE: begin
            if (fire && target == 5'(slot)) begin
              slot_state[slot] <= LOADING;
            end
          end
          LOADING: begin
            if (arm_go && arm_slot == 5'(slot)) begin
              slot_state[slot] <= ACTIVE;
            end
          end
          ACTIVE: begin
            if (copied_flat[slot]) begin
              slot_state[slot] <= FENCE;
            end
          end
          FENCE: begin
            if (taken && taken_slot == 5'(slot)) begin
              slot_state[slot] <= DRAIN_FIRST;
            end
          end
          DRAIN_FIRST: begin
            if (drain_tick) begin
              slot_state[slot] <= DRAIN_SECOND;
            end
          end
          DRAIN_SECOND: begin
            if (drain_tick) begin
              slot_state[slot] <= DRAIN_IDLE;
            end
          end
          DRAIN_IDLE: begin
            if (idle_flat[slot]) begin
              slot_state[slot] <= RELEASE;
            end
          end
          RELEASE: begin
            if (taken && taken_slot == 5'(slot)) begin
              slot_state[slot] <= FREE;
            end
          end
          default: slot_state[slot] <= FREE;
        endcase
      end
    end
  end

  // gate requests
  logic [LANES-1:0] lane_loaded;
  logic [LANES-1:0] lane_claim;
  logic             activity;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_loaded[lane] = |slot_busy[lane*SLOTS_PER_LANE +: SLOTS_PER_LANE];
      lane_claim[lane] = start_state == START_GATE && target_lane == 2'(lane);
    end
  end

  assign activity = queue_busy || head_valid || |slot_busy || |lane_busy || cpl_valid
                    || start_state != START_IDLE || !arm_idle;

  pme_sched_gate_enable #(
    .LANES (LANES)
  ) u_gate_enable (
    .clk            (clk),
    .rst            (rst),
    .lane_loaded    (lane_loaded),
    .lane_busy      (lane_busy),
    .lane_claim     (lane_claim),
    .activity       (activity),
    .shared_request (shared_request),
    .lane_request   (lane_request),
    .lane_warm      (lane_warm)
  );

  // Issue schedule. Each lane's walker reads on its own phase of a common
  // five-cycle ring, so that reads issued on time never meet at src_ar.
  // Lanes take phases 0, 2, 4 and 1, so that two or three lanes do not
  // read in neighbouring cycles, which held the rate better in trials.
  logic [ISSUE_INTERVAL-1:0] issue_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_phase <= ISSUE_INTERVAL'(1);
    end else begin
      issue_phase <= {issue_phase[ISSUE_INTERVAL-2:0], issue_phase[ISSUE_INTERVAL-1]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_tick[lane] = issue_phase[(ISSUE_PHASE_STEP * lane) % ISSUE_INTERVAL];
    end
  end

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
  end

  // a slot is never loaded behind the scan's back
  load_outside_scan : assert property (@(posedge clk) disable iff (rst || !reset_applied) fire |-> !scanning);

  // a slot is freed only while its lane reports it idle
  logic [31:0] idle_wide;

  assign idle_wide = 32'(idle_flat);

  free_when_idle : assert property (@(posedge clk) disable iff (rst || !reset_applied)
                                    slot_freed |-> idle_wide[taken_slot]);

endmodule
