// Host write tap: port register (H0), bank credits and the page match (H1).
// The port register, the credits and the H1 hit register run on the ungated
// clock, so that host_wr_ready depends only on the lanes' bank credits and
// never on the shared gate. The write's data goes down a fixed-delay pipe on
// the shared clock, which always runs while a slot can be hit.
module pme_host_tap
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk_core,
  input  logic                        clk_shared,
  input  logic                        rst,

  // host port
  input  logic                        host_wr_valid,
  output logic                        host_wr_ready,
  // the byte offset within the line is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_W-1:0]           host_wr_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DATA_W-1:0]           host_wr_data,
  input  logic [BE_W-1:0]             host_wr_be,

  // page table from the scheduler
  input  logic                        page_write,
  input  logic [4:0]                  page_index,
  input  logic [PAGE_W-1:0]           page_value,
  input  logic                        match_set,
  input  logic                        match_clear,
  input  logic [4:0]                  match_index,
  output logic [SLOTS_PER_LANE*LANES-1:0][PAGE_W-1:0] slot_page,

  // lanes
  output logic [LANES-1:0]            hit_valid,
  output logic [2:0]                  hit_slot,
  output logic [LINE_W-1:0]           hit_line,
  output logic [DATA_W-1:0]           host_data,
  output logic [BE_W-1:0]             host_be,
  input  logic [LANES-1:0][1:0]       credit_return,
  input  logic [LANES-1:0]            hole_request
);

  localparam int SLOTS = SLOTS_PER_LANE * LANES;
  localparam int CREDIT_W = $clog2(BANK_ENTRIES + 1);

  // H0 port register
  logic              accept;
  logic              h0_valid;
  logic [LANES-1:0][PAGE_W-1:0] h0_page;
  logic [LINE_W-1:0] h0_line;
  logic [DATA_W-1:0] h0_data;
  logic [BE_W-1:0]   h0_be;

  assign accept = host_wr_valid && host_wr_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      h0_valid <= 1'b0;
    end else begin
      h0_valid <= accept;
    end
  end

  // The page is held once for each lane's eight comparators, to keep the
  // fanout of the one-cycle match path low.
  always_ff @(posedge clk_core) begin
    h0_page <= {LANES{host_wr_addr[ADDR_W-1:ADDR_W-PAGE_W]}};
    h0_line <= host_wr_addr[ADDR_W-PAGE_W-1:ADDR_W-PAGE_W-LINE_W];
  end

  // The data is only needed when the write hits a slot, and the shared clock
  // runs whenever a slot can be hit.
  always_ff @(posedge clk_shared) begin
    h0_data <= host_wr_data;
    h0_be <= host_wr_be;
  end

  // page match
  logic [SLOTS-1:0] slot_hit;

  pme_host_match #(
    .LANES (LANES)
  ) u_match (
    .clk          (clk_shared),
    .rst          (rst),
    .page_write   (page_write),
    .page_index   (page_index),
    .page_value   (page_value),
    .match_set    (match_set),
    .match_clear  (match_clear),
    .match_index  (match_index),
    .slot_page    (slot_page),
    .compare_page (h0_page),
    .slot_hit     (slot_hit)
  );

  // H1 hit register
  logic             h1_valid;
  logic [LANES-1:0] lane_hit;
  logic [2:0]       slot_in_lane;

  always_comb begin
    slot_in_lane = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_hit[slot]) begin
        slot_in_lane = slot_in_lane | 3'(slot % SLOTS_PER_LANE);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = |slot_hit[lane*SLOTS_PER_LANE +: SLOTS_PER_LANE];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      h1_valid <= 1'b0;
      hit_valid <= '0;
    end else begin
      h1_valid <= h0_valid;
      hit_valid <= h0_valid ? lane_hit : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    hit_slot <= slot_in_lane;
    hit_line <= h0_line;
  end

  // host data pipe, HOST_DATA_DELAY cycles behind H1
  // Each stage stores the complement of the one before it. The flops have
  // only an inverted output and synthesis keeps every register's polarity,
  // so a stage that stored its input as is would need an inverter per bit.
  logic [DATA_W-1:0] data_stage [HOST_DATA_DELAY+1];
  logic [BE_W-1:0]   be_stage [HOST_DATA_DELAY+1];

  always_ff @(posedge clk_shared) begin
    data_stage[0] <= ~h0_data;
    be_stage[0] <= ~h0_be;
    for (int stage = 1; stage <= HOST_DATA_DELAY; stage++) begin
      data_stage[stage] <= ~data_stage[stage-1];
      be_stage[stage] <= ~be_stage[stage-1];
    end
  end

  // the last stage holds the complement when the count of stages is odd
  if (HOST_DATA_DELAY % 2 == 0) begin : g_pipe_inverted
    assign host_data = ~data_stage[HOST_DATA_DELAY];
    assign host_be = ~be_stage[HOST_DATA_DELAY];
  end else begin : g_pipe_true
    assign host_data = data_stage[HOST_DATA_DELAY];
    assign host_be = be_stage[HOST_DATA_DELAY];
  end

  // Bank credits. Every lane gives one for an admitted write, the lanes that
  // it missed get theirs back at H1, and the hit lane returns its own. A lane
  // is clocked for at least one edge after lane_busy falls, so its return
  // register is back at zero before its gate closes.
  logic [LANES-1:0][CREDIT_W-1:0] credit;
  logic [LANES-1:0][1:0]          returned;
  logic [LANES-1:0][CREDIT_W-1:0] credit_base;
  logic [LANES-1:0][CREDIT_W-1:0] credit_taken;
  logic                           room_for_one;
  logic                           room_for_two;

  // The ready decision looks at the count and this cycle's returns apart,
  // and the late accept only selects between finished sums, which keeps the
  // adders out of the port's paths.
  always_comb begin
    room_for_one = 1'b1;
    room_for_two = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      returned[lane] = 2'(h1_valid && !hit_valid[lane]) + credit_return[lane];
      credit_base[lane] = credit[lane] + CREDIT_W'(returned[lane]);
      credit_taken[lane] = credit_base[lane] - CREDIT_W'(1);
      if (credit[lane] == '0 && returned[lane] == '0) begin
        room_for_one = 1'b0;
      end
      if ((credit[lane] == '0 && returned[lane] < 2'd2) || (credit[lane] == CREDIT_W'(1) && returned[lane] == '0)) begin
        room_for_two = 1'b0;
      end
    end
  end

  // A lane whose copy traffic has waited too long behind host hits asks for
  // a hole. The request is registered here, beside the ready register, since
  // the lanes are about 100 um away, and ready is then low for one cycle.
  logic hole;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      hole <= 1'b0;
    end else begin
      hole <= |hole_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      credit <= {LANES{CREDIT_W'(BANK_ENTRIES)}};
      host_wr_ready <= 1'b0;
    end else begin
      credit <= accept ? credit_taken : credit_base;
      host_wr_ready <= (accept ? room_for_two : room_for_one) && !hole;
    end
  end

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_applied <= reset_applied || rst;
  end

  // the first fixed latency: a write in H0 has its hit registered one cycle later
  hit_follows_port_register : assert property (
    @(posedge clk_core) disable iff (rst || !reset_applied)
    h0_valid |=> h1_valid && hit_line == $past(h0_line) && hit_valid == $past(lane_hit)
  );

  // the overlap rule leaves at most one slot per source page
  single_slot_per_page : assert property (
    @(posedge clk_core) disable iff (rst || !reset_applied)
    h0_valid |-> $onehot0(slot_hit)
  );

endmodule
