// Read beats waiting for their merge. Beats are decided in arrival order and
// leave with their copy writes, which read them at the head. The data entry
// at write_ptr captures the read bus in every cycle while the buffer is not
// full, and a beat is kept by moving write_ptr past it, so the data enables
// come from registers and never from the late r_valid.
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
  output logic              full,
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

  // The entry at write_ptr holds no beat unless the buffer is full, and then
  // write_ptr is on the head, so a full buffer captures nothing. The decode
  // of the next pointer and count is registered, so that each entry's 512
  // enables start at a flop.
  function automatic logic [R_BUFFER-1:0] free_entry(input logic [PTR_W-1:0]   ptr,
                                                     input logic [COUNT_W-1:0] count);
    for (int i = 0; i < R_BUFFER; i++) begin
      free_entry[i] = count != COUNT_W'(R_BUFFER) && ptr == PTR_W'(i);
    end
  endfunction

  logic [PTR_W-1:0]    write_ptr_next;
  logic [COUNT_W-1:0]  held_next;
  logic [R_BUFFER-1:0] capture;

  assign write_ptr_next = r_valid ? next_ptr(write_ptr) : write_ptr;
  assign held_next = held + COUNT_W'(r_valid) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= free_entry('0, '0);
    end else begin
      capture <= free_entry(write_ptr_next, held_next);
    end
  end

  // Beat data. The reset stays: without it synthesis gave about one cell
  // more for every data bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < R_BUFFER; i++) begin
      if (rst) begin
        data_q[i] <= '0;
      end else if (capture[i]) begin
        data_q[i] <= r_data;
      end
    end
  end

  // beat fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < R_BUFFER; i++) begin
      if (rst) begin
        slot_q[i] <= '0;
        line_q[i] <= '0;
        resp_q[i] <= '0;
      end else if (r_valid && write_ptr == PTR_W'(i)) begin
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
    end else begin
      write_ptr <= write_ptr_next;
      if (take) begin
        pend_ptr <= next_ptr(pend_ptr);
      end
      if (pop) begin
        head_ptr <= next_ptr(head_ptr);
      end
      held <= held_next;
      pending <= pending + COUNT_W'(r_valid) - COUNT_W'(take);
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

  // The credit leaves in the cycle of the pop, so that the R port counts the
  // entry one cycle sooner. Its next beat still arrives two cycles later.
  assign r_credit = pop;
  assign pend_valid = (pending != '0);
  assign full = (held == COUNT_W'(R_BUFFER));
  assign busy = (held != '0);

  // Checks from the first reset on. Only they read the flag and the entries'
  // beat marks, so synthesis drops both.
  logic                reset_applied = 1'b0;
  logic [R_BUFFER-1:0] holds_beat;

  always_ff @(posedge clk) begin
    for (int i = 0; i < R_BUFFER; i++) begin
      if (rst) begin
        holds_beat[i] <= 1'b0;
      end else if (r_valid && write_ptr == PTR_W'(i)) begin
        holds_beat[i] <= 1'b1;
      end else if (pop && head_ptr == PTR_W'(i)) begin
        holds_beat[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      beat_has_credit: assert (!(r_valid && held == COUNT_W'(R_BUFFER)));
      head_holds_beat: assert (!pop || holds_beat[head_ptr]);
      capture_decoded: assert (capture == free_entry(write_ptr, held));
      capture_spares_beats: assert ((capture & holds_beat) == '0);
    end
  end

endmodule
