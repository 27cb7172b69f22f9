// The write back end between the tail of the write chain and the
// destination port's AW, W and B channels
module axi_write_tb;
  import pme_pkg::*;

  // The back end's port registers offer a write in the cycle after the
  // chain hands it over, and return a response to the lanes within
  // B_RETURN_LIMIT cycles of its handshake.
  localparam int OFFER_LATENCY = 1;
  localparam int B_RETURN_LIMIT = 2;
  localparam int SETTLE = 3;
  localparam int DRAIN_LIMIT = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.476 clk = ~clk;

  // tail of the write chain
  logic              chain_valid = 1'b0;
  logic              chain_ready;
  logic [1:0]        chain_lane = '0;
  logic [ADDR_W-1:0] chain_addr = '0;
  logic [DATA_W-1:0] chain_data = '0;
  logic [BE_W-1:0]   chain_strb = '0;

  // B return to the lanes
  logic              bbus_valid;
  logic [1:0]        bbus_lane;
  logic [1:0]        bbus_resp;

  // destination port
  logic              dst_awvalid;
  logic              dst_awready = 1'b0;
  logic [ADDR_W-1:0] dst_awaddr;
  logic [5:0]        dst_awid;
  logic [7:0]        dst_awlen;
  logic [2:0]        dst_awsize;
  logic [1:0]        dst_awburst;
  logic              dst_wvalid;
  logic              dst_wready = 1'b0;
  logic [DATA_W-1:0] dst_wdata;
  logic [BE_W-1:0]   dst_wstrb;
  logic              dst_wlast;
  logic              dst_bvalid = 1'b0;
  logic              dst_bready;
  logic [5:0]        dst_bid = '0;
  logic [1:0]        dst_bresp = '0;

  pme_axi_write dut (.*);

  typedef struct {
    logic [1:0]        lane;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   strb;
    int                serial;
    int                entered;
  } write_t;

  typedef struct {
    logic [1:0] lane;
    logic [1:0] resp;
    int         due;
  } response_t;

  int cycle = 0;
  int errors = 0;
  int serial = 0;
  string phase_name = "reset";
  int error_lines = 40;

  initial void'($value$plusargs("error_lines=%d", error_lines));

  function automatic void fail(string text);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR: cycle %0d, %s: %s", cycle, phase_name, text);
    end
  endfunction

  // The serial number rides in the low word of the data and in the address,
  // so that a lost, repeated or reordered write shows on either channel.
  function automatic write_t new_write();
    write_t write;
    for (int word = 0; word < DATA_W / 32; word++) begin
      write.data[32*word +: 32] = $urandom();
    end
    write.data[31:0] = 32'(serial);
    write.addr = {8'($urandom()), 32'(serial), 6'b000000};
    write.strb = ($urandom_range(3) == 0) ? '1 : {$urandom(), $urandom()};
    write.lane = 2'($urandom_range(3));
    write.serial = serial;
    serial++;
    return write;
  endfunction

  // Phases. The chain rate is the chance in percent that an idle chain
  // offers a new write in a cycle. A ready rate is a chance in percent, or
  // IN_PHASE or OUT_OF_PHASE to toggle every cycle (in phase with awready
  // or against it).
  typedef enum {NO_RESET, RESET_IN_BURST, RESET_HELD} reset_t;

  typedef struct {
    string  name;
    int     chain_rate;
    int     aw_rate;
    int     w_rate;
    int     cycles;
    reset_t reset;
  } phase_t;

  localparam int IN_PHASE = -1;
  localparam int OUT_OF_PHASE = -2;

  phase_t phases [] = '{
    '{"both readies high", 100, 100, 100, 300, NO_RESET},
    '{"wready toggling in phase with awready", 100, IN_PHASE, IN_PHASE, 300, NO_RESET},
    '{"wready toggling out of phase with awready", 100, IN_PHASE, OUT_OF_PHASE, 300, NO_RESET},
    '{"wready toggling, awready high", 100, 100, IN_PHASE, 300, NO_RESET},
    '{"both readies held low", 100, 0, 0, 400, NO_RESET},
    '{"both readies released", 100, 100, 100, 200, NO_RESET},
    '{"awready held low, wready high", 100, 0, 100, 300, NO_RESET},
    '{"awready released", 100, 100, 100, 100, NO_RESET},
    '{"wready held low, awready high", 100, 100, 0, 300, NO_RESET},
    '{"wready released", 100, 100, 100, 100, NO_RESET},
    '{"random readies", 100, 50, 50, 500, NO_RESET},
    '{"random readies, random chain", 60, 70, 40, 500, NO_RESET},
    '{"random readies, sparse chain", 20, 30, 80, 300, NO_RESET},
    '{"W burst and core reset", 100, 100, 100, 200, RESET_IN_BURST},
    '{"after the reset", 100, 100, 100, 200, NO_RESET},
    '{"both readies held low and core reset", 100, 0, 0, 200, RESET_HELD},
    '{"released after the reset", 100, 100, 100, 200, NO_RESET}
  };

  int chain_rate = 0;
  int aw_rate = 0;
  int w_rate = 0;

  // writes from the chain not yet seen on each channel, and the responses
  // owed on B and on the return to the lanes
  write_t    aw_expected [$];
  write_t    w_expected [$];
  logic [1:0] written_lanes [$];
  int        aw_done = 0;
  int        w_done = 0;
  int        b_owed = 0;
  response_t b_pending [4][$];
  response_t return_expected [$];

  // handshakes at the last edge
  logic chain_taken = 1'b0;
  logic b_taken = 1'b0;
  logic reset_seen = 1'b0;
  logic reset_now = 1'b0;
  int   release_serial = -1;
  int   release_cycle = 0;

  function automatic logic ready_for(int rate);
    if (rate == IN_PHASE) begin
      return cycle % 2 == 0;
    end
    if (rate == OUT_OF_PHASE) begin
      return cycle % 2 == 1;
    end
    return $urandom_range(99) < rate;
  endfunction

  // the chain, the port's readies and the tier controller's responses,
  // changed between edges
  always @(negedge clk) begin
    if (reset_seen) begin
      chain_valid = 1'b0;
    end else if ((!chain_valid || chain_taken) && $urandom_range(99) < chain_rate) begin
      write_t write;
      write = new_write();
      chain_valid = 1'b1;
      chain_lane = write.lane;
      chain_addr = write.addr;
      chain_data = write.data;
      chain_strb = write.strb;
    end else if (chain_taken) begin
      chain_valid = 1'b0;
    end
    dst_awready = ready_for(aw_rate);
    dst_wready = ready_for(w_rate);

    // The tier controller answers each lane's writes in order, and the
    // lanes in any order, from one to six cycles after a write's AW and W.
    if (b_taken || rst) begin
      dst_bvalid = 1'b0;
    end
    if (!dst_bvalid && !rst) begin
      automatic int lanes [$];
      for (int lane = 0; lane < 4; lane++) begin
        if (b_pending[lane].size() > 0 && b_pending[lane][0].due <= cycle) begin
          lanes.push_back(lane);
        end
      end
      if (lanes.size() > 0) begin
        response_t response;
        int pick;
        pick = lanes[$urandom_range(lanes.size() - 1)];
        response = b_pending[pick].pop_front();
        dst_bvalid = 1'b1;
        dst_bid = {response.lane, 4'b0000};
        dst_bresp = response.resp;
      end
    end
  end

  // the port as the tier controller sees it, for the stability checks
  logic              aw_held = 1'b0;
  logic              w_held = 1'b0;
  logic [ADDR_W-1:0] aw_last_addr;
  logic [5:0]        aw_last_id;
  logic [DATA_W-1:0] w_last_data;
  logic [BE_W-1:0]   w_last_strb;

  // recent history, newest in bit 0
  logic [SETTLE-1:0] chain_valid_history = '0;
  logic [SETTLE-1:0] aw_ready_history = '0;
  logic [SETTLE-1:0] w_ready_history = '0;
  int                since_reset = 0;

  // how often each check applied
  int aw_holds = 0;
  int w_holds = 0;
  int offer_checks = 0;
  int rate_checks = 0;
  int phase_rate_checks = 0;
  int aw_ahead = 0;
  int w_ahead = 0;
  int reset_checks = 0;
  int bready_checks = 0;
  int burst_resets = 0;
  int held_resets = 0;
  int release_accesses = 0;
  int returns = 0;
  int entries = 0;
  int aw_count = 0;
  int w_count = 0;

  always @(posedge clk) begin
    logic push;
    logic aw_shake;
    logic w_shake;
    cycle <= cycle + 1;

    // Valids and bready are low from the first edge in reset on.
    if (reset_seen) begin
      reset_checks++;
      if (dst_awvalid !== 1'b0 || dst_wvalid !== 1'b0 || dst_bready !== 1'b0) begin
        fail($sformatf("awvalid %b, wvalid %b, bready %b after an edge in reset", dst_awvalid, dst_wvalid,
                       dst_bready));
      end
    end

    if (rst) begin
      if (!reset_seen && dst_wvalid && dst_wready && w_count > 0) begin
        burst_resets++;
      end
      if (!reset_seen && dst_awvalid && dst_wvalid && !dst_awready && !dst_wready) begin
        held_resets++;
      end
      aw_expected.delete();
      w_expected.delete();
      written_lanes.delete();
      return_expected.delete();
      for (int lane = 0; lane < 4; lane++) begin
        b_pending[lane].delete();
      end
      aw_done = 0;
      w_done = 0;
      b_owed = 0;
      reset_seen <= 1'b1;
      chain_taken <= 1'b0;
      b_taken <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      chain_valid_history <= '0;
      aw_ready_history <= '0;
      w_ready_history <= '0;
      since_reset <= 0;
    end else begin
      reset_seen <= 1'b0;
      since_reset <= since_reset + 1;
      if ($isunknown({chain_ready, dst_awvalid, dst_wvalid, dst_bready, bbus_valid})) begin
        fail($sformatf("chain_ready %b, awvalid %b, wvalid %b, bready %b, bbus_valid %b", chain_ready,
                       dst_awvalid, dst_wvalid, dst_bready, bbus_valid));
      end
      push = chain_valid && chain_ready;
      aw_shake = dst_awvalid && dst_awready;
      w_shake = dst_wvalid && dst_wready;

      // AW: held until taken, fixed fields, chain order
      if (aw_held) begin
        aw_holds++;
        if (!dst_awvalid) begin
          fail("awvalid fell before awready");
        end else if (dst_awaddr != aw_last_addr || dst_awid != aw_last_id) begin
          fail($sformatf("AW payload changed while waiting (address %h, now %h, id %h, now %h)", aw_last_addr,
                         dst_awaddr, aw_last_id, dst_awid));
        end
      end
      if (dst_awvalid && (dst_awlen != 8'd0 || dst_awsize != 3'd6 || dst_awburst != 2'd1 ||
                          dst_awid[3:0] != 4'b0000)) begin
        fail($sformatf("AW with id %h, len %0d, size %0d, burst %0d", dst_awid, dst_awlen, dst_awsize,
                       dst_awburst));
      end
      if (aw_shake) begin
        aw_count++;
        if (aw_expected.size() == 0) begin
          fail($sformatf("AW to %h, no write is waiting for it", dst_awaddr));
        end else begin
          write_t expected;
          expected = aw_expected.pop_front();
          if (dst_awaddr != expected.addr || dst_awid != {expected.lane, 4'b0000}) begin
            fail($sformatf("AW to %h with id %h where write %0d to %h of lane %0d was next", dst_awaddr, dst_awid,
                           expected.serial, expected.addr, expected.lane));
          end
          written_lanes.push_back(expected.lane);
          aw_done++;
        end
      end
      aw_held <= dst_awvalid && !dst_awready;
      aw_last_addr <= dst_awaddr;
      aw_last_id <= dst_awid;

      // W: held until taken, one beat, chain order
      if (w_held) begin
        w_holds++;
        if (!dst_wvalid) begin
          fail("wvalid fell before wready");
        end else if (dst_wdata != w_last_data || dst_wstrb != w_last_strb) begin
          fail($sformatf("W payload changed while waiting (write %0d, now %0d)", w_last_data[31:0],
                         dst_wdata[31:0]));
        end
      end
      if (dst_wvalid && dst_wlast !== 1'b1) begin
        fail("W beat without wlast");
      end
      if (w_shake) begin
        w_count++;
        if (w_expected.size() == 0) begin
          fail($sformatf("W beat of write %0d, no write is waiting for it", dst_wdata[31:0]));
        end else begin
          write_t expected;
          expected = w_expected.pop_front();
          if (dst_wdata != expected.data || dst_wstrb != expected.strb) begin
            fail($sformatf("W beat of write %0d where write %0d was next", dst_wdata[31:0], expected.serial));
          end
          w_done++;
        end
      end
      w_held <= dst_wvalid && !dst_wready;
      w_last_data <= dst_wdata;
      w_last_strb <= dst_wstrb;

      // AW and W complete on their own
      if (aw_done > w_done) begin
        aw_ahead++;
      end
      if (w_done > aw_done) begin
        w_ahead++;
      end

      // Valid never waits for ready: every write is offered on both
      // channels from OFFER_LATENCY cycles after it entered.
      if (aw_expected.size() > 0 && cycle - aw_expected[0].entered >= OFFER_LATENCY) begin
        offer_checks++;
        if (!dst_awvalid) begin
          fail($sformatf("write %0d entered %0d cycles ago and is not offered on AW", aw_expected[0].serial,
                         cycle - aw_expected[0].entered));
        end
      end
      if (w_expected.size() > 0 && cycle - w_expected[0].entered >= OFFER_LATENCY) begin
        offer_checks++;
        if (!dst_wvalid) begin
          fail($sformatf("write %0d entered %0d cycles ago and is not offered on W", w_expected[0].serial,
                         cycle - w_expected[0].entered));
        end
      end

      // one write a cycle with both readies high
      if (chain_valid && &chain_valid_history && &aw_ready_history && &w_ready_history) begin
        rate_checks++;
        if (!chain_ready) begin
          fail("chain_ready low after both readies were high");
        end
      end

      // A write is answered once both its channels are done.
      while (b_owed < aw_done && b_owed < w_done) begin
        response_t response;
        response.lane = written_lanes.pop_front();
        response.resp = ($urandom_range(7) == 0) ? 2'b10 : 2'b00;
        response.due = cycle + 1 + $urandom_range(5);
        b_pending[response.lane].push_back(response);
        b_owed++;
      end

      // B: accepted outside reset, and returned to the lane in its BID
      if (since_reset >= 1) begin
        bready_checks++;
        if (!dst_bready) begin
          fail("bready low outside reset");
        end
      end
      if (dst_bvalid && dst_bready) begin
        response_t response;
        response.lane = dst_bid[5:4];
        response.resp = dst_bresp;
        response.due = cycle + B_RETURN_LIMIT;
        return_expected.push_back(response);
      end
      if (bbus_valid) begin
        returns++;
        if (return_expected.size() == 0) begin
          fail($sformatf("response %0d to lane %0d, none is owed", bbus_resp, bbus_lane));
        end else begin
          response_t expected;
          expected = return_expected.pop_front();
          if (bbus_lane != expected.lane || bbus_resp != expected.resp) begin
            fail($sformatf("response %0d to lane %0d where %0d to lane %0d was next", bbus_resp, bbus_lane,
                           expected.resp, expected.lane));
          end
        end
      end
      if (return_expected.size() > 0 && return_expected[0].due <= cycle) begin
        fail($sformatf("a response to lane %0d not returned within %0d cycles", return_expected[0].lane,
                       B_RETURN_LIMIT));
        void'(return_expected.pop_front());
      end
      b_taken <= dst_bvalid && dst_bready;

      if (push) begin
        write_t write;
        write.lane = chain_lane;
        write.addr = chain_addr;
        write.data = chain_data;
        write.strb = chain_strb;
        write.serial = int'(chain_data[31:0]);
        write.entered = cycle;
        aw_expected.push_back(write);
        w_expected.push_back(write);
        entries++;
        if (write.serial == release_serial) begin
          release_accesses++;
          $display("the write offered in the first cycle after the reset entered after %0d cycles",
                   cycle - release_cycle + 1);
        end
      end
      chain_taken <= push;
      chain_valid_history <= {chain_valid_history[SETTLE-2:0], chain_valid};
      aw_ready_history <= {aw_ready_history[SETTLE-2:0], dst_awready};
      w_ready_history <= {w_ready_history[SETTLE-2:0], dst_wready};
    end
  end

  // The sequence changes its signals just after the drivers' edge.
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      #0.1;
    end
  endtask

  function automatic bit fixed_ready(int rate);
    return rate == 100 || rate == IN_PHASE || rate == OUT_OF_PHASE;
  endfunction

  task automatic require(string name, int count);
    if (count == 0) begin
      fail($sformatf("the %s check never applied", name));
    end
  endtask

  initial begin
    step(4);
    rst = 1'b0;
    foreach (phases[index]) begin
      int entries_before;
      int aw_before;
      int w_before;
      int aw_ready_cycles;
      int w_ready_cycles;
      entries_before = entries;
      aw_before = aw_count;
      w_before = w_count;
      aw_ready_cycles = 0;
      w_ready_cycles = 0;
      phase_name = phases[index].name;
      chain_rate = phases[index].chain_rate;
      aw_rate = phases[index].aw_rate;
      w_rate = phases[index].w_rate;
      if (phases[index].reset != NO_RESET) begin
        // Reset while W beats leave back to back and more wait, or while
        // both channels hold writes, then offer a write in the first cycle
        // after the reset.
        step(phases[index].cycles / 2);
        if (phases[index].reset == RESET_IN_BURST) begin
          while (!(dst_wvalid && dst_wready && w_count > 0)) step();
        end
        rst = 1'b1;
        step(5);
        rst = 1'b0;
        begin
          write_t write;
          write = new_write();
          chain_valid = 1'b1;
          chain_lane = write.lane;
          chain_addr = write.addr;
          chain_data = write.data;
          chain_strb = write.strb;
          release_serial = write.serial;
          release_cycle = cycle;
        end
        step(phases[index].cycles / 2);
      end else begin
        repeat (phases[index].cycles) begin
          step();
          aw_ready_cycles += dst_awready;
          w_ready_cycles += dst_wready;
        end
      end
      $display("%s: %0d writes entered, %0d AW and %0d W in %0d cycles", phase_name, entries - entries_before,
               aw_count - aw_before, w_count - w_before, phases[index].cycles);

      // With a saturated chain and fixed readies, every cycle in which
      // the slower channel is ready carries a write, after a few to settle.
      if (chain_rate == 100 && fixed_ready(aw_rate) && fixed_ready(w_rate) && aw_ready_cycles > 0 &&
          w_ready_cycles > 0) begin
        int least;
        least = (aw_ready_cycles < w_ready_cycles ? aw_ready_cycles : w_ready_cycles) - SETTLE;
        phase_rate_checks++;
        if (aw_count - aw_before < least || w_count - w_before < least) begin
          fail($sformatf("%0d AW and %0d W where the readies allowed %0d", aw_count - aw_before,
                         w_count - w_before, least + SETTLE));
        end
      end
    end

    // drain
    phase_name = "drain";
    chain_rate = 0;
    aw_rate = 100;
    w_rate = 100;
    begin
      int waited;
      waited = 0;
      while ((chain_valid || dst_awvalid || dst_wvalid || dst_bvalid || aw_expected.size() > 0 ||
              w_expected.size() > 0 || return_expected.size() > 0) && waited < DRAIN_LIMIT) begin
        step();
        waited++;
      end
    end
    step(10);
    if (aw_expected.size() > 0 || w_expected.size() > 0) begin
      fail($sformatf("%0d AW and %0d W never left", aw_expected.size(), w_expected.size()));
    end
    if (return_expected.size() > 0) begin
      fail($sformatf("%0d responses never returned", return_expected.size()));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (b_pending[lane].size() > 0) begin
        fail($sformatf("%0d responses of lane %0d never taken", b_pending[lane].size(), lane));
      end
    end

    require("AW hold", aw_holds);
    require("W hold", w_holds);
    require("offer", offer_checks);
    require("rate", rate_checks);
    require("phase rate", phase_rate_checks);
    require("AW ahead of W", aw_ahead);
    require("W ahead of AW", w_ahead);
    require("reset", reset_checks);
    require("W burst reset", burst_resets);
    require("reset with writes held", held_resets);
    require("access after reset", release_accesses);
    require("bready", bready_checks);
    require("B return", returns);
    $display("checks applied: %0d AW and %0d W holds, %0d offers, %0d rate, %0d phase rate, %0d cycles AW ahead and %0d W ahead, %0d reset, %0d bready, %0d returns",
             aw_holds, w_holds, offer_checks, rate_checks, phase_rate_checks, aw_ahead, w_ahead, reset_checks, bready_checks, returns);
    $display("%0d writes, %0d AW, %0d W", entries, aw_count, w_count);
    if (errors == 0) begin
      $display("AXI WRITE PASS");
    end else begin
      $display("AXI WRITE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    fail("time-out");
    $display("AXI WRITE FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
