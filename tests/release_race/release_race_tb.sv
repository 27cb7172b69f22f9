// Lane alone: host writes that hit a slot after its idle sample, then the
// slot freed and loaded again for another page. The new load must start
// clean, so that the old page's writes cannot reach it.
module release_race_tb;
  import pme_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.476 clk = ~clk;

  logic                hit_valid = 1'b0;
  logic [2:0]          hit_slot = '0;
  logic [LINE_W-1:0]   hit_line = '0;
  logic [DATA_W-1:0]   host_data = '1;
  logic [BE_W-1:0]     host_be = 64'hff;
  logic [1:0]          credit_return;
  logic                hole_request;
  logic                load_valid = 1'b0;
  logic [2:0]          load_slot = '0;
  logic [PAGE_W-1:0]   load_src_page = '0;
  logic [PAGE_W-1:0]   load_dst_page = '0;
  logic [7:0]          slot_ready;
  logic [7:0]          slot_copied;
  logic [7:0]          slot_idle;
  logic [7:0]          slot_rd_err;
  logic [7:0]          slot_wr_err;
  logic                go_valid = 1'b0;
  logic [2:0]          go_slot = '0;
  logic                free_valid = 1'b0;
  logic [2:0]          free_slot = '0;
  logic                lane_busy;
  logic                issue_tick;
  logic                ar_valid;
  logic                ar_ready = 1'b1;
  logic [ADDR_W-1:0]   ar_addr;
  logic [3:0]          ar_lock;
  logic                release_valid = 1'b0;
  logic [3:0]          release_lock = '0;
  logic                r_valid = 1'b0;
  logic [3:0]          r_lock = '0;
  logic [DATA_W-1:0]   r_data = '0;
  logic [1:0]          r_resp = '0;
  logic                r_credit;
  logic                w_valid;
  logic                w_ready = 1'b1;
  logic [ADDR_W-1:0]   w_addr;
  logic [DATA_W-1:0]   w_data;
  logic [BE_W-1:0]     w_strb;
  logic                b_valid = 1'b0;
  logic [1:0]          b_resp = '0;

  pme_lane dut (.*);

  localparam logic [PAGE_W-1:0] OLD_DST = 34'h2;
  localparam logic [PAGE_W-1:0] NEW_DST = 34'h6;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // the scheduler's issue ring
  assign issue_tick = cycle % 5 == 0;

  // The beat reaches the lane a cycle after the R port releases its lock entry.
  always @(posedge clk) begin
    r_valid <= release_valid;
    r_lock <= release_lock;
  end

  // Source reads in order after six cycles, within the R buffer's credits,
  // and write responses three cycles after each write
  int read_locks[$];
  int read_times[$];
  int write_times[$];
  int credits = R_BUFFER;
  int errors = 0;
  bit new_load = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (r_credit) begin
        credits++;
      end
      release_valid = 1'b0;
      if (read_locks.size() > 0 && credits > 0 && cycle - read_times[0] >= 6) begin
        release_valid = 1'b1;
        release_lock = 4'(read_locks.pop_front());
        void'(read_times.pop_front());
        credits--;
      end
      if (ar_valid && ar_ready) begin
        read_locks.push_back(int'(ar_lock));
        read_times.push_back(cycle);
      end
      b_valid = 1'b0;
      if (write_times.size() > 0 && cycle - write_times[0] >= 3) begin
        b_valid = 1'b1;
        void'(write_times.pop_front());
      end
      if (w_valid && w_ready) begin
        write_times.push_back(cycle);
        // Before the new load's copy has started, nothing may be written to
        // its destination page.
        if (new_load && w_addr[ADDR_W-1:12] == NEW_DST) begin
          $display("ERROR: cycle %0d, a write to the new destination page, line %0d, before its copy started",
                   cycle, w_addr[11:6]);
          errors++;
        end
      end
    end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic hit(int slot, int line);
    hit_valid = 1'b1;
    hit_slot = 3'(slot);
    hit_line = 6'(line);
    step();
    hit_valid = 1'b0;
  endtask

  function automatic logic [15:0] field_of(int slot, int line);
    logic [63:0] word;
    word = dut.u_line_update.u_state_table.u_macro.mem[{3'(slot), 4'(line >> 2)}];
    return word[16 * (line & 3) +: 16];
  endfunction

  int delay;

  initial begin
    if (!$value$plusargs("delay=%d", delay)) begin
      delay = 1;
    end
    step(5);
    rst = 1'b0;
    step(5);

    // first load of slot 0, copied to the end
    load_valid = 1'b1;
    load_slot = 3'd0;
    load_src_page = 34'h1;
    load_dst_page = OLD_DST;
    step();
    load_valid = 1'b0;
    while (!slot_ready[0]) step();
    step();
    go_valid = 1'b1;
    go_slot = 3'd0;
    step();
    go_valid = 1'b0;
    while (!slot_copied[0]) step();
    while (!slot_idle[0]) step();

    // Past the idle sample: eight host writes hit the slot's lines while the
    // destination port holds off, so their merge-backs wait in the lane.
    w_ready = 1'b0;
    for (int line = 0; line < 8; line++) begin
      hit(0, line);
      step(2);
    end
    step(40);

    // With +promise the writes all drain and the slot reports idle again
    // before the release is taken, as when the host port sends no write
    // after the fence.
    if ($test$plusargs("promise")) begin
      w_ready = 1'b1;
      step();
      while (!slot_idle[0]) step();
    end

    // The release is taken and the slot loaded again for another page.
    free_valid = 1'b1;
    free_slot = 3'd0;
    step();
    free_valid = 1'b0;
    step(8);
    load_valid = 1'b1;
    load_slot = 3'd0;
    load_src_page = 34'h5;
    load_dst_page = NEW_DST;
    new_load = 1'b1;
    step();
    load_valid = 1'b0;
    step(delay);
    w_ready = 1'b1;
    while (!slot_ready[0]) step();
    step(60);

    // The new load's lines are all READY, and its counts start from zero.
    for (int line = 0; line < 64; line++) begin
      if (field_of(0, line) != 16'h0000) begin
        $display("ERROR: line %0d of the new load holds field %h before its copy started", line,
                 field_of(0, line));
        errors++;
      end
    end
    if (dut.u_slot_table.entries[0] > BANK_ENTRIES || dut.u_slot_table.writes[0] > 64) begin
      $display("ERROR: the new load's counts read %0d entries and %0d writes", dut.u_slot_table.entries[0],
               dut.u_slot_table.writes[0]);
      errors++;
    end
    if (!slot_idle[0]) begin
      $display("ERROR: the new load is not idle before its copy started");
      errors++;
    end

    if (errors == 0) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL (%0d errors)", errors);
    end
    $finish;
  end
endmodule
