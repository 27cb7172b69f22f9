// One write chain stage between its lane, the chain from the west and the
// next stage east, with random, saturated and idle sources
module write_chain_tb;
  import pme_pkg::*;

  parameter int LANE_INDEX = 1;

  // Cycles of steady offers and readiness before a rate check applies, so
  // that the stage can fill or drain after a change of phase
  localparam int SETTLE = 3;
  localparam int DRAIN_LIMIT = 50;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.476 clk = ~clk;

  // lane
  logic              w_valid = 1'b0;
  logic              w_ready;
  logic [ADDR_W-1:0] w_addr = '0;
  logic [DATA_W-1:0] w_data = '0;
  logic [BE_W-1:0]   w_strb = '0;

  // west
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [1:0]        in_lane = '0;
  logic [ADDR_W-1:0] in_addr = '0;
  logic [DATA_W-1:0] in_data = '0;
  logic [BE_W-1:0]   in_strb = '0;

  // east
  logic              out_valid;
  logic              out_ready = 1'b0;
  logic [1:0]        out_lane;
  logic [ADDR_W-1:0] out_addr;
  logic [DATA_W-1:0] out_data;
  logic [BE_W-1:0]   out_strb;

  pme_write_chain_stage #(
    .LANE_INDEX (LANE_INDEX)
  ) dut (.*);

  typedef struct packed {
    logic [1:0]        lane;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   strb;
  } write_t;

  int cycle = 0;
  int errors = 0;
  int serial = 0;
  string phase_name = "reset";
  int error_lines = 40;

  initial void'($value$plusargs("error_lines=%d", error_lines));

  function automatic void fail(string text);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR: cycle %0d, lane %0d, %s: %s", cycle, LANE_INDEX, phase_name, text);
    end
  endfunction

  // Every write carries its serial number in the low word of its data, so
  // that a lost or repeated write shows as a mismatch at the east end.
  function automatic write_t new_write(int lane);
    write_t write;
    for (int word = 0; word < DATA_W / 32; word++) begin
      write.data[32*word +: 32] = $urandom();
    end
    write.data[31:0] = 32'(serial);
    serial++;
    write.addr = {$urandom(), 8'($urandom()), 6'b000000};
    write.strb = ($urandom_range(3) == 0) ? '1 : {$urandom(), $urandom()};
    write.lane = 2'(lane);
    return write;
  endfunction

  // Phases. An offer rate is the chance in percent that an idle source
  // offers a new write in a cycle (100: saturated, 0: idle). A ready rate of
  // -1 toggles out_ready every cycle.
  typedef struct {
    string name;
    int    lane_rate;
    int    west_rate;
    int    out_rate;
    int    cycles;
  } phase_t;

  localparam int TOGGLE = -1;

  phase_t phases [] = '{
    '{"west alone", 0, 100, 100, 300},
    '{"lane alone", 100, 0, 100, 300},
    '{"both saturated", 100, 100, 100, 300},
    '{"both saturated, out_ready random", 100, 100, 50, 400},
    '{"both saturated, out_ready toggling", 100, 100, TOGGLE, 300},
    '{"both saturated, out_ready held low", 100, 100, 0, 400},
    '{"both saturated, out_ready released", 100, 100, 100, 200},
    '{"west alone, out_ready random", 0, 100, 50, 300},
    '{"west alone, out_ready toggling", 0, 100, TOGGLE, 300},
    '{"west alone, out_ready held low", 0, 100, 0, 200},
    '{"west alone, out_ready released", 0, 100, 100, 100},
    '{"lane alone, out_ready random", 100, 0, 50, 300},
    '{"lane saturated, west random", 100, 40, 80, 300},
    '{"lane random, west saturated", 40, 100, 80, 300},
    '{"random offers, out_ready random", 30, 60, 70, 400},
    '{"random offers, out_ready mostly low", 70, 70, 30, 400},
    '{"both saturated, out_ready random, reset", 100, 100, 60, 300}
  };

  int lane_rate = 0;
  int west_rate = 0;
  int out_rate = 100;

  // expected writes, by source, in order of entry
  write_t lane_expected [$];
  write_t west_expected [$];

  // handshakes at the last edge, for the sources
  logic lane_taken = 1'b0;
  logic west_taken = 1'b0;
  logic reset_seen = 1'b0;

  // sources and east readiness, changed between edges
  always @(negedge clk) begin
    if (reset_seen) begin
      w_valid = 1'b0;
      in_valid = 1'b0;
    end else begin
      if ((!w_valid || lane_taken) && $urandom_range(99) < lane_rate) begin
        write_t write;
        write = new_write(LANE_INDEX);
        w_valid = 1'b1;
        w_addr = write.addr;
        w_data = write.data;
        w_strb = write.strb;
      end else if (lane_taken) begin
        w_valid = 1'b0;
      end
      if ((!in_valid || west_taken) && $urandom_range(99) < west_rate) begin
        write_t write;
        write = new_write($urandom_range(LANE_INDEX - 1));
        in_valid = 1'b1;
        in_lane = write.lane;
        in_addr = write.addr;
        in_data = write.data;
        in_strb = write.strb;
      end else if (west_taken) begin
        in_valid = 1'b0;
      end
    end
    if (out_rate == TOGGLE) begin
      out_ready = !out_ready;
    end else begin
      out_ready = $urandom_range(99) < out_rate;
    end
  end

  // the east end's view, for the stability check
  logic   out_held = 1'b0;
  write_t out_last;

  // recent history, newest in bit 0
  logic [SETTLE-1:0] lane_valid_history = '0;
  logic [SETTLE-1:0] west_valid_history = '0;
  logic [SETTLE-1:0] out_ready_history = '0;
  logic              lane_entry_last = 1'b0;
  logic              west_entry_last = 1'b0;
  logic              any_entry_last = 1'b0;

  // The share of a saturated chain. The share over runs in which both
  // sources offer is judged only with +strict_share.
  int   west_since_lane = 0;
  logic both_waited = 1'b0;
  logic share_window = 1'b0;
  bit   strict_share = 1'b0;
  int   share_misses = 0;

  initial strict_share = $test$plusargs("strict_share");

  // how often each check applied
  int keep_checks = 0;
  int west_rate_checks = 0;
  int lane_rate_checks = 0;
  int saturated_checks = 0;
  int wait_share_checks = 0;
  int share_checks = 0;
  int hold_checks = 0;
  int reset_checks = 0;
  int lane_entries = 0;
  int west_entries = 0;

  always @(posedge clk) begin
    logic lane_entry;
    logic west_entry;
    cycle <= cycle + 1;

    // no output from the edge of reset on
    if (reset_seen && !$isunknown(out_valid)) begin
      reset_checks++;
    end
    if (reset_seen && out_valid !== 1'b0) begin
      fail($sformatf("out_valid %b after an edge in reset", out_valid));
    end

    if (rst) begin
      lane_expected.delete();
      west_expected.delete();
      reset_seen <= 1'b1;
      lane_taken <= 1'b0;
      west_taken <= 1'b0;
      out_held <= 1'b0;
      lane_valid_history <= '0;
      west_valid_history <= '0;
      out_ready_history <= '0;
      lane_entry_last <= 1'b0;
      west_entry_last <= 1'b0;
      any_entry_last <= 1'b0;
      both_waited <= 1'b0;
      share_window <= 1'b0;
    end else begin
      reset_seen <= 1'b0;
      if ($isunknown({w_ready, in_ready, out_valid})) begin
        fail($sformatf("w_ready %b, in_ready %b, out_valid %b", w_ready, in_ready, out_valid));
      end

      // entries
      lane_entry = w_valid && w_ready;
      west_entry = in_valid && in_ready;
      if (w_ready && in_ready) begin
        fail("w_ready and in_ready both high");
      end
      if (lane_entry && west_entry) begin
        fail("a lane write and a west write entered in one cycle");
      end

      // the east end: payload held while waiting, then the oldest write of its source
      if (out_held) begin
        hold_checks++;
        if (!out_valid) begin
          fail("out_valid fell before out_ready");
        end else if ({out_lane, out_addr, out_data, out_strb} != out_last) begin
          fail($sformatf("out payload changed while waiting (write %0d, now %0d)", out_last.data[31:0],
                         out_data[31:0]));
        end
      end
      if (out_valid && out_ready) begin
        write_t expected;
        if (int'(out_lane) == LANE_INDEX) begin
          if (lane_expected.size() == 0) begin
            fail($sformatf("lane write %0d left, none is in the stage", out_data[31:0]));
          end else begin
            expected = lane_expected.pop_front();
            if ({out_lane, out_addr, out_data, out_strb} != expected) begin
              fail($sformatf("lane write %0d left where write %0d was next (address %h, expected %h)",
                             out_data[31:0], expected.data[31:0], out_addr, expected.addr));
            end
          end
        end else if (int'(out_lane) < LANE_INDEX) begin
          if (west_expected.size() == 0) begin
            fail($sformatf("west write %0d left, none is in the stage", out_data[31:0]));
          end else begin
            expected = west_expected.pop_front();
            if ({out_lane, out_addr, out_data, out_strb} != expected) begin
              fail($sformatf("west write %0d of lane %0d left where write %0d of lane %0d was next",
                             out_data[31:0], out_lane, expected.data[31:0], expected.lane));
            end
          end
        end else begin
          fail($sformatf("a write of lane %0d left, east of this lane", out_lane));
        end
      end
      out_held <= out_valid && !out_ready;
      out_last <= {out_lane, out_addr, out_data, out_strb};

      if (lane_entry) begin
        lane_expected.push_back({2'(LANE_INDEX), w_addr, w_data, w_strb});
        lane_entries++;
      end
      if (west_entry) begin
        west_expected.push_back({in_lane, in_addr, in_data, in_strb});
        west_entries++;
      end

      // A west stream keeps the ready while the lane is idle.
      if (in_valid && !w_valid && !lane_valid_history[0] && west_entry_last) begin
        keep_checks++;
        if (w_ready) begin
          fail("w_ready rose while the lane was idle and the west stream ran");
        end
      end

      // Alone, either source passes one write a cycle while the east is ready.
      if (in_valid && west_entry_last && !w_valid && lane_valid_history == '0 && &out_ready_history) begin
        west_rate_checks++;
        if (!in_ready) begin
          fail("the west stream stalled with the lane idle and the east ready");
        end
      end
      if (w_valid && lane_entry_last && !in_valid && west_valid_history == '0 && &out_ready_history) begin
        lane_rate_checks++;
        if (!w_ready) begin
          fail("the lane's writes stalled with the west idle and the east ready");
        end
      end

      // A saturated chain takes one write a cycle while the east is ready.
      if (w_valid && in_valid && &lane_valid_history && &west_valid_history && &out_ready_history &&
          any_entry_last) begin
        saturated_checks++;
        if (!lane_entry && !west_entry) begin
          fail("no write entered, both sources offering and the east ready");
        end
      end

      // When both sources wait, the lane wins once after every LANE_INDEX
      // writes from the west.
      if (both_waited && (w_ready || in_ready)) begin
        wait_share_checks++;
        if (w_ready != (west_since_lane >= LANE_INDEX)) begin
          fail($sformatf("after both sources waited the ready went to the %s, %0d west writes after the lane's last",
                         w_ready ? "lane" : "west", west_since_lane));
        end
      end
      both_waited <= w_valid && !w_ready && in_valid && !in_ready;

      // The same share over any run in which both sources offer without a
      // break, whether or not they wait
      if (lane_entry) begin
        if (share_window) begin
          share_checks++;
          if (west_since_lane != LANE_INDEX) begin
            share_misses++;
            if (strict_share) begin
              fail($sformatf("the lane entered after %0d west writes, not %0d, both offering throughout",
                             west_since_lane, LANE_INDEX));
            end
          end
        end
        west_since_lane <= 0;
        share_window <= in_valid;
      end else begin
        if (west_entry) begin
          west_since_lane <= west_since_lane + 1;
        end
        if (!w_valid || !in_valid) begin
          share_window <= 1'b0;
        end
      end

      lane_taken <= lane_entry;
      west_taken <= west_entry;
      lane_valid_history <= {lane_valid_history[SETTLE-2:0], w_valid};
      west_valid_history <= {west_valid_history[SETTLE-2:0], in_valid};
      out_ready_history <= {out_ready_history[SETTLE-2:0], out_ready};
      lane_entry_last <= lane_entry;
      west_entry_last <= west_entry;
      any_entry_last <= lane_entry || west_entry;
    end
  end

  // The sequence changes its signals just after the drivers' edge.
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      #0.1;
    end
  endtask

  task automatic require(string name, int count);
    if (count == 0) begin
      fail($sformatf("the %s check never applied", name));
    end
  endtask

  initial begin
    step(4);
    rst = 1'b0;
    foreach (phases[index]) begin
      int lane_before;
      int west_before;
      lane_before = lane_entries;
      west_before = west_entries;
      phase_name = phases[index].name;
      lane_rate = phases[index].lane_rate;
      west_rate = phases[index].west_rate;
      out_rate = phases[index].out_rate;
      if (index == phases.size() - 1) begin
        // reset with both sources in full flow
        step(phases[index].cycles / 2);
        rst = 1'b1;
        step(5);
        rst = 1'b0;
        step(phases[index].cycles / 2);
      end else begin
        step(phases[index].cycles);
      end
      $display("%s: %0d lane and %0d west writes in %0d cycles", phase_name, lane_entries - lane_before,
               west_entries - west_before, phases[index].cycles);
    end

    // drain
    lane_rate = 0;
    west_rate = 0;
    out_rate = 100;
    begin
      int waited;
      waited = 0;
      while ((w_valid || in_valid || out_valid || lane_expected.size() > 0 || west_expected.size() > 0) &&
             waited < DRAIN_LIMIT) begin
        step();
        waited++;
      end
    end
    step(10);
    if (lane_expected.size() > 0 || west_expected.size() > 0) begin
      fail($sformatf("%0d lane and %0d west writes never left", lane_expected.size(), west_expected.size()));
    end

    require("west keeps the ready", keep_checks);
    require("west rate", west_rate_checks);
    require("lane rate", lane_rate_checks);
    require("saturated rate", saturated_checks);
    require("share after both waited", wait_share_checks);
    require("share", share_checks);
    require("east hold", hold_checks);
    require("reset", reset_checks);
    $display("checks applied: %0d keep, %0d west rate, %0d lane rate, %0d saturated, %0d share after both waited, %0d hold, %0d reset",
             keep_checks, west_rate_checks, lane_rate_checks, saturated_checks, wait_share_checks, hold_checks,
             reset_checks);
    $display("share over offering runs%s: %0d of %0d lane writes entered after other than %0d west writes",
             strict_share ? "" : " (not judged)", share_misses, share_checks, LANE_INDEX);
    $display("%0d lane and %0d west writes", lane_entries, west_entries);
    if (errors == 0) begin
      $display("WRITE CHAIN PASS");
    end else begin
      $display("WRITE CHAIN FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    fail("time-out");
    $display("WRITE CHAIN FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
