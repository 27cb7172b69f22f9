// Read beats waiting for their merge
module pme_lane_r_buffer
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // beat, with the slot and line of its lock entry
  input  logic              r_valid,
  input  logic [2:0]        r_slot,
  input  logic [LINE_W-1:0] r_line,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,

  // oldest beat not yet decided
  output logic              pend_valid,
  output logic [2:0]        pend_slot,
  output logic [LINE_W-1:0] pend_line,
  output logic [1:0]        pend_resp,
  input  logic              take,

  // oldest beat, consumed by its copy write
  output logic [DATA_W-1:0] head_data,
  input  logic              pop,

  output logic              r_credit,
  output logic              busy
);

  localparam int PTR_W = (R_BUFFER > 1) ? $clog2(R_BUFFER) : 1;
  localparam int COUNT_W = $clog2(R_BUFFER + 1);

  logic [DATA_W-1:0]  data_q [R_BUFFER];
  logic [2:0]         slot_q [R_BUFFER];
  logic [LINE_W-1:0]  line_q [R_BUFFER];
  logic [1:0]         resp_q [R_BUFFER];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   pend_ptr;
  logic [PTR_W-1:0]   head_ptr;
  logic [COUNT_W-1:0] held;
  logic [COUNT_W-1:0] pending;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(R_BUFFER - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // beat storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < R_BUFFER; i++) begin
      if (rst) begin
        data_q[i] <= '0;
        slot_q[i] <= '0;
        line_q[i] <= '0;
        resp_q[i] <= '0;
      end else if (r_valid && write_ptr == PTR_W'(i)) begin
        data_q[i] <= r_data;
        slot_q[i] <= r_slot;
        line_q[i] <= r_line;
        resp_q[i] <= r_resp;
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      pend_ptr <= '0;
      head_ptr <= '0;
      held <= '0;
      pending <= '0;
      r_credit <= 1'b0;
    end else begin
      if (r_valid) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (take) begin
        pend_ptr <= next_ptr(pend_ptr);
      end
      if (pop) begin
        head_ptr <= next_ptr(head_ptr);
      end
      held <= held + COUNT_W'(r_valid) - COUNT_W'(pop);
      pending <= pending + COUNT_W'(r_valid) - COUNT_W'(take);
      r_credit <= pop;
    end
  end

  // The pointers stay below R_BUFFER, so the reads cover only those entries.
  always_comb begin
    pend_slot = slot_q[0];
    pend_line = line_q[0];
    pend_resp = resp_q[0];
    head_data = data_q[0];
    for (int i = 1; i < R_BUFFER; i++) begin
      if (pend_ptr == PTR_W'(i)) begin
        pend_slot = slot_q[i];
        pend_line = line_q[i];
        pend_resp = resp_q[i];
      end
      if (head_ptr == PTR_W'(i)) begin
        head_data = data_q[i];
      end
    end
  end

  assign pend_valid = (pending != '0);
  assign busy = (held != '0);

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      beat_has_credit: assert (!(r_valid && held == COUNT_W'(R_BUFFER)));
    end
  end

endmodule
