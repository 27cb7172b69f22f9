// Copy and merge-back writes. Decided jobs wait in order, read their bank
// entry, and fill the W register, with the bank's valid bytes laid over the
// read beat for a copy write. The slot of every write goes to a FIFO until
// its response, which returns in order.
module pme_lane_write_out
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              load_valid,
  input  logic [2:0]        load_slot,
  input  logic [PAGE_W-1:0] load_dst_page,

  // decided jobs
  input  logic              job_push,
  input  logic              job_copy,
  input  logic              job_has_entry,
  input  logic [6:0]        job_entry,
  input  logic [2:0]        job_slot,
  input  logic [LINE_W-1:0] job_line,
  output logic [2:0]        job_count,

  // bank read, and the entry it frees
  output logic              bank_read,
  output logic [6:0]        bank_entry,
  output logic [2:0]        bank_slot,
  input  logic [DATA_W-1:0] bank_data,
  input  logic [BE_W-1:0]   bank_bytes,

  input  logic [DATA_W-1:0] beat_data,
  output logic              beat_pop,

  output logic              w_valid,
  input  logic              w_ready,
  output logic [ADDR_W-1:0] w_addr,
  output logic [DATA_W-1:0] w_data,
  output logic [BE_W-1:0]   w_strb,

  input  logic              b_valid,
  input  logic [1:0]        b_resp,
  output logic              b_done,
  output logic [2:0]        b_slot,
  output logic              b_copy,
  output logic              b_error,

  output logic              busy
);

  localparam int JOBS = 4;
  localparam int B_DEPTH = 32;

  logic [PAGE_W-1:0] dst_page [SLOTS_PER_LANE];

  // job queue
  logic              copy_q      [JOBS];
  logic              has_entry_q [JOBS];
  logic [6:0]        entry_q     [JOBS];
  logic [2:0]        slot_q      [JOBS];
  logic [LINE_W-1:0] line_q      [JOBS];
  logic [1:0]        job_write_ptr;
  logic [1:0]        job_read_ptr;

  // bank output stage
  logic              out_valid;
  logic              out_copy;
  logic              out_has_entry;
  logic [2:0]        out_slot;
  logic [LINE_W-1:0] out_line;
  logic              out_advance;
  logic              issue;

  // response FIFO
  logic [2:0] b_fifo      [B_DEPTH];
  logic       b_copy_fifo [B_DEPTH];
  logic [4:0] b_write_ptr;
  logic [4:0] b_read_ptr;
  logic [5:0] b_count;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      if (rst) begin
        dst_page[s] <= '0;
      end else if (load_valid && load_slot == 3'(s)) begin
        dst_page[s] <= load_dst_page;
      end
    end
  end

  assign out_advance = out_valid && (!w_valid || w_ready) && (b_count != 6'(B_DEPTH));
  assign issue = (job_count != '0) && (!out_valid || out_advance);

  always_ff @(posedge clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (rst) begin
        copy_q[j] <= 1'b0;
        has_entry_q[j] <= 1'b0;
        entry_q[j] <= '0;
        slot_q[j] <= '0;
        line_q[j] <= '0;
      end else if (job_push && job_write_ptr == 2'(j)) begin
        copy_q[j] <= job_copy;
        has_entry_q[j] <= job_has_entry;
        entry_q[j] <= job_entry;
        slot_q[j] <= job_slot;
        line_q[j] <= job_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write_ptr <= '0;
      job_read_ptr <= '0;
      job_count <= '0;
    end else begin
      job_write_ptr <= job_write_ptr + 2'(job_push);
      job_read_ptr <= job_read_ptr + 2'(issue);
      job_count <= job_count + 3'(job_push) - 3'(issue);
    end
  end

  // The bank output holds until the next read, so a stalled job keeps its
  // data there and we issue no read behind it.
  assign bank_read = issue && has_entry_q[job_read_ptr];
  assign bank_entry = entry_q[job_read_ptr];
  assign bank_slot = slot_q[job_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_copy <= 1'b0;
      out_has_entry <= 1'b0;
      out_slot <= '0;
      out_line <= '0;
    end else if (issue) begin
      out_valid <= 1'b1;
      out_copy <= copy_q[job_read_ptr];
      out_has_entry <= has_entry_q[job_read_ptr];
      out_slot <= slot_q[job_read_ptr];
      out_line <= line_q[job_read_ptr];
    end else if (out_advance) begin
      out_valid <= 1'b0;
    end
  end

  // W register
  logic [BE_W-1:0] bank_select;

  assign bank_select = out_has_entry ? bank_bytes : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_addr <= '0;
      w_data <= '0;
      w_strb <= '0;
    end else if (out_advance) begin
      w_valid <= 1'b1;
      w_addr <= {dst_page[out_slot], out_line, 6'b0};
      for (int b = 0; b < BE_W; b++) begin
        w_data[8*b +: 8] <= (bank_select[b] || !out_copy) ? bank_data[8*b +: 8] : beat_data[8*b +: 8];
      end
      w_strb <= out_copy ? '1 : bank_select;
    end else if (w_ready) begin
      w_valid <= 1'b0;
    end
  end

  assign beat_pop = out_advance && out_copy;

  // responses
  always_ff @(posedge clk) begin
    for (int i = 0; i < B_DEPTH; i++) begin
      if (rst) begin
        b_fifo[i] <= '0;
        b_copy_fifo[i] <= 1'b0;
      end else if (out_advance && b_write_ptr == 5'(i)) begin
        b_fifo[i] <= out_slot;
        b_copy_fifo[i] <= out_copy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_write_ptr <= '0;
      b_read_ptr <= '0;
      b_count <= '0;
    end else begin
      b_write_ptr <= b_write_ptr + 5'(out_advance);
      b_read_ptr <= b_read_ptr + 5'(b_valid);
      b_count <= b_count + 6'(out_advance) - 6'(b_valid);
    end
  end

  assign b_done = b_valid;
  assign b_slot = b_fifo[b_read_ptr];
  assign b_copy = b_copy_fifo[b_read_ptr];
  assign b_error = (b_resp != 2'b00);

  assign busy = (job_count != '0) || out_valid || w_valid || (b_count != '0);

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      job_queue_room: assert (!job_push || job_count != 3'(JOBS) || issue);
      response_expected: assert (!b_valid || b_count != '0);
    end
  end

endmodule
