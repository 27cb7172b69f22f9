// Occlusion-PME top-level testbench
module occlusion_pme_tb;
  import pme_tb_pkg::*;
  import pme_ref_model_pkg::*;
  import pme_axi_source_pkg::*;
  import pme_axi_destination_pkg::*;
  import pme_host_driver_pkg::*;
  import pme_desc_driver_pkg::*;
  import pme_completion_checker_pkg::*;

  localparam int SCAN_CHAINS = 17;

  // clocks and resets
  real period_ns = 0.952;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  // design ports
  logic [SCAN_CHAINS-1:0] scan_out;
  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [45:0]  host_wr_addr = '0;
  logic [511:0] host_wr_data = '0;
  logic [63:0]  host_wr_be = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         src_arvalid;
  logic         src_arready;
  logic [45:0]  src_araddr;
  logic [5:0]   src_arid;
  logic [7:0]   src_arlen;
  logic [2:0]   src_arsize;
  logic [1:0]   src_arburst;
  logic         src_rvalid;
  logic         src_rready;
  logic [511:0] src_rdata = '0;
  logic [5:0]   src_rid = '0;
  logic [1:0]   src_rresp = '0;
  logic         dst_awvalid;
  logic         dst_awready;
  logic [45:0]  dst_awaddr;
  logic [5:0]   dst_awid;
  logic [7:0]   dst_awlen;
  logic [2:0]   dst_awsize;
  logic [1:0]   dst_awburst;
  logic         dst_wvalid;
  logic         dst_wready;
  logic [511:0] dst_wdata;
  logic [63:0]  dst_wstrb;
  logic         dst_wlast;
  logic         dst_bvalid;
  logic         dst_bready;
  logic [5:0]   dst_bid = '0;
  logic [1:0]   dst_bresp = '0;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // tier controller ends, cleared by the core reset
  logic src_arready_q = 1'b0;
  logic src_rvalid_q = 1'b0;
  logic dst_awready_q = 1'b0;
  logic dst_wready_q = 1'b0;
  logic dst_bvalid_q = 1'b0;
  assign src_arready = src_arready_q & rst_core_n;
  assign src_rvalid = src_rvalid_q & rst_core_n;
  assign dst_awready = dst_awready_q & rst_core_n;
  assign dst_wready = dst_wready_q & rst_core_n;
  assign dst_bvalid = dst_bvalid_q & rst_core_n;

  occlusion_pme dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr (host_wr_addr),
    .host_wr_data (host_wr_data),
    .host_wr_be   (host_wr_be),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .src_arvalid  (src_arvalid),
    .src_arready  (src_arready),
    .src_araddr   (src_araddr),
    .src_arid     (src_arid),
    .src_arlen    (src_arlen),
    .src_arsize   (src_arsize),
    .src_arburst  (src_arburst),
    .src_rvalid   (src_rvalid),
    .src_rready   (src_rready),
    .src_rdata    (src_rdata),
    .src_rid      (src_rid),
    .src_rresp    (src_rresp),
    .src_rlast    (1'b1),
    .dst_awvalid  (dst_awvalid),
    .dst_awready  (dst_awready),
    .dst_awaddr   (dst_awaddr),
    .dst_awid     (dst_awid),
    .dst_awlen    (dst_awlen),
    .dst_awsize   (dst_awsize),
    .dst_awburst  (dst_awburst),
    .dst_wvalid   (dst_wvalid),
    .dst_wready   (dst_wready),
    .dst_wdata    (dst_wdata),
    .dst_wstrb    (dst_wstrb),
    .dst_wlast    (dst_wlast),
    .dst_bvalid   (dst_bvalid),
    .dst_bready   (dst_bready),
    .dst_bid      (dst_bid),
    .dst_bresp    (dst_bresp),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  pme_apb_driver apb (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  pme_ref_model model;
  pme_axi_source source;
  pme_axi_destination destination;
  pme_host_driver host;
  pme_desc_driver descriptors;
  pme_completion_checker completions;

  string test = "workload";
  longint cycle_limit = 200000;
  longint ready_due = 0;
  longint last_progress = 0;
  int unsigned progress_count = 0;
  longint stall_limit = 4000;
  int unsigned port_count[string];
  bit core_in_reset = 1'b1;
  int unsigned core_resets = 0;
  int unsigned core_first_edges = 0;
  int unsigned core_offers_at_first_edge = 0;
  int unsigned apb_resets = 0;
  bit ready_pending = 1'b0;
  bit used_pages[page_t];
  longint first_offer = -1;
  // first cycle in which a read of watch_page is offered
  page_t watch_page = '0;
  longint watch_offer = 0;
  realtime watch_time = 0.0;
  bit collect_accepts = 1'b0;
  longint accept_cycles[$];
  // AR handshakes of each lane, and the lane of the handshake in each cycle
  bit keep_issues = 1'b0;
  longint issue_times[4][$];
  int read_phase[4];

  // src_rready low with a beat on offer, and whether a W beat was taken in every cycle of it
  bit watch_stalls = 1'b0;
  int stall_run = 0;
  bit stall_written = 1'b0;
  int stall_longest = 0;
  longint stall_longest_end = -1;
  int stall_bare = 0;
  longint stall_bare_end = -1;

  // The host port must not let the fence request of a page be taken while
  // a write to that page waits at the tap, so cpl_ready looks at the record.
  // fence_with_write lets it be taken in the cycle in which such a write is
  // accepted. fence_on_accept holds the take while the tap's ready is low.
  page_t tag_source[65536];
  logic cpl_permit = 1'b0;
  logic hold_releases = 1'b0;
  logic fence_with_write = 1'b0;
  logic fence_on_accept = 1'b0;
  logic cpl_block;

  always_comb begin
    cpl_block = 1'b0;
    if (cpl_valid === 1'b1 && cpl_data[16] === 1'b0 && host_wr_valid && !fence_with_write &&
        tag_source[cpl_data[15:0]] == host_wr_addr[45:12] &&
        !(fence_on_accept && host_wr_ready === 1'b1))
      cpl_block = 1'b1;
    if (cpl_valid === 1'b1 && cpl_data[16] === 1'b1 && hold_releases)
      cpl_block = 1'b1;
  end

  assign cpl_ready = cpl_permit & ~cpl_block;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  // outputs that fall with the core reset, from the first edge that samples it
  function automatic void check_reset_outputs(bit first_edge);
    logic host_ready_seen;
    logic wvalid_seen;
    host_ready_seen = host_wr_ready;
    wvalid_seen = dst_wvalid;
    if (fault == "reset_outputs" && cycle > 1000)
      host_ready_seen = 1'b1;
    if (fault == "reset_first_edge" && first_edge)
      wvalid_seen = 1'b1;
    if (host_ready_seen !== 1'b0 || desc_ready !== 1'b0 || src_arvalid !== 1'b0 ||
        src_rready !== 1'b0 || dst_awvalid !== 1'b0 || wvalid_seen !== 1'b0 ||
        dst_bready !== 1'b0 || cpl_valid !== 1'b0)
      fail("core reset", $sformatf(
           "ports not low at the %s edge in reset: host_wr_ready %b desc_ready %b src_arvalid %b src_rready %b dst_awvalid %b dst_wvalid %b dst_bready %b cpl_valid %b",
           first_edge ? "first" : "a later", host_ready_seen, desc_ready, src_arvalid, src_rready,
           dst_awvalid, wvalid_seen, dst_bready, cpl_valid));
    if (first_edge) begin
      core_first_edges++;
      core_offers_at_first_edge += int'(host_wr_valid === 1'b1 || desc_valid === 1'b1);
    end
  endfunction

  function automatic void check_running_outputs();
    if (ready_pending && desc_ready === 1'b1 && host_wr_ready === 1'b1) begin
      ready_pending = 1'b0;
      $display("reset released: desc_ready and host_wr_ready high at edge %0d after the release",
               cycle - ready_due + 4);
    end
    if ($isunknown({host_wr_ready, desc_ready, src_arvalid, src_rready, dst_awvalid, dst_wvalid,
                    dst_bready, cpl_valid}))
      fail("port values", "unknown value on a valid or ready");
    if (cycle == ready_due && (desc_ready !== 1'b1 || host_wr_ready !== 1'b1))
      fail("core reset", $sformatf("desc_ready %b host_wr_ready %b in the fourth cycle after the release",
           desc_ready, host_wr_ready));
    if (cycle >= ready_due && (dst_bready !== 1'b1 || (fault == "bready" && cycle == 500)))
      fail("write response", "dst_bready low outside reset");
  endfunction

  function automatic void dump_pages();
    foreach (model.active[i]) begin
      pme_descriptor descriptor;
      descriptor = model.active[i];
      if (i < 12)
        $display("  %s lane %0d: %0d lines read, %0d returned, %0d written, writes %0d/%0d answered, fence %0d/%0d, release %0d",
                 descriptor.name(), descriptor.lane, $countones(descriptor.read_issued),
                 $countones(descriptor.read_returned), descriptor.lines_written,
                 descriptor.writes_answered, descriptor.writes_issued, descriptor.fence_offered,
                 descriptor.fence_taken, descriptor.release_offered);
    end
    $display("  host_wr_ready %b, %0d host writes waiting, desc_ready %b, cpl_valid %b cpl_ready %b",
             host_wr_ready, host.directed.size(), desc_ready, cpl_valid, cpl_ready);
  endfunction

  function automatic void finish_now(string reason);
    fail("watchdog", reason);
    dump_pages();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // one clk_core cycle of every port, in a fixed order: reads take their
  // data before this cycle's host write reaches the memory
  always @(posedge clk_core) begin
    int unsigned count;
    cycle++;
    if (rst_core_n !== 1'b1) begin
      check_reset_outputs(!core_in_reset);
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        source.reset();
        destination.reset();
        completions.reset();
        model.reset_core();
      end
    end
    else begin
      check_running_outputs();
      source.step(src_arvalid, src_araddr, src_arid, src_arlen, src_arsize, src_arburst, src_rready);
      destination.step(dst_awvalid, dst_awaddr, dst_awid, dst_awlen, dst_awsize, dst_awburst,
                       dst_wvalid, dst_wdata, dst_wstrb, dst_wlast, dst_bready);
      completions.step(cpl_valid, cpl_data, cpl_ready);
      if (collect_accepts && host_wr_valid === 1'b1 && host_wr_ready === 1'b1)
        accept_cycles.push_back(cycle);
      if (keep_issues && src_arvalid === 1'b1 && src_arready === 1'b1) begin
        issue_times[src_arid[5:4]].push_back(cycle);
      end
      if (watch_stalls) begin
        if (src_rvalid === 1'b1 && src_rready !== 1'b1) begin
          if (stall_run == 0)
            stall_written = 1'b1;
          stall_run++;
          stall_written = stall_written && dst_wvalid === 1'b1 && dst_wready === 1'b1;
        end
        else
          stall_run = 0;
        if (stall_run > stall_longest) begin
          stall_longest = stall_run;
          stall_longest_end = cycle;
        end
        if (stall_run > 20 && !stall_written && stall_run > stall_bare) begin
          stall_bare = stall_run;
          stall_bare_end = cycle;
        end
      end
      host.step(host_wr_ready);
      descriptors.step(desc_ready);
      if (src_arvalid === 1'b1 && first_offer < 0)
        first_offer = cycle;
      if (watch_offer < 0 && src_arvalid === 1'b1 && src_araddr[45:12] == watch_page) begin
        watch_offer = cycle;
        watch_time = $realtime;
      end
    end

    if (cycle >= model.window_start && cycle < model.window_end) begin
      port_count["AR valid"] += int'(src_arvalid === 1'b1);
      port_count["AR handshake"] += int'(src_arvalid === 1'b1 && src_arready === 1'b1);
      port_count["R valid, rready low"] += int'(src_rvalid === 1'b1 && src_rready !== 1'b1);
      port_count["AW handshake"] += int'(dst_awvalid === 1'b1 && dst_awready === 1'b1);
      port_count["W handshake"] += int'(dst_wvalid === 1'b1 && dst_wready === 1'b1);
      port_count["host write"] += int'(host_wr_valid === 1'b1 && host_wr_ready === 1'b1);
    end

    count = source.requests + source.beats + destination.address_count + destination.data_count +
            destination.answers + completions.fences + completions.releases + descriptors.accepted;
    if (count != progress_count || (model.idle() && !descriptors.busy() && !host.valid)) begin
      progress_count = count;
      last_progress = cycle;
    end
    if (cycle - last_progress > stall_limit)
      finish_now($sformatf("no transfer for %0d cycles with %0d pages in flight and %0d offered",
                 stall_limit, model.active.size(), model.planned.size()));
    if (cycle > cycle_limit)
      finish_now($sformatf("run not finished after %0d cycles", cycle_limit));

    src_arready_q <= source.arready;
    src_rvalid_q <= source.rvalid;
    src_rdata <= source.rdata;
    src_rid <= source.rid;
    src_rresp <= source.rresp;
    dst_awready_q <= destination.awready;
    dst_wready_q <= destination.wready;
    dst_bvalid_q <= destination.bvalid;
    dst_bid <= destination.bid;
    dst_bresp <= destination.bresp;
    host_wr_valid <= host.valid;
    host_wr_addr <= host.address;
    host_wr_data <= host.data;
    host_wr_be <= host.strobes;
    desc_valid <= descriptors.valid;
    desc_data <= descriptors.data;
    cpl_permit <= completions.permit;
    hold_releases <= completions.hold_releases;
  end

  // sequencing helpers

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic page_t fresh_page();
    page_t page;
    do
      page = {2'(pick(0, 3)), 32'($urandom())};
    while (used_pages.exists(page));
    used_pages[page] = 1;
    return page;
  endfunction

  function automatic pme_descriptor push(page_t source_page, page_t destination_page);
    pme_descriptor descriptor;
    descriptor = model.plan(source_page, destination_page);
    tag_source[descriptor.tag] = source_page;
    descriptors.push(descriptor);
    return descriptor;
  endfunction

  function automatic pme_descriptor push_fresh();
    return push(fresh_page(), fresh_page());
  endfunction

  function automatic int lines_issued(pme_descriptor descriptor);
    return $countones(descriptor.read_issued);
  endfunction

  function automatic int open_line(pme_descriptor descriptor);
    bit [63:0] open_lines;
    open_lines = descriptor.read_issued & ~descriptor.read_returned;
    for (int line = 0; line < PAGE_LINES; line++)
      if (open_lines[line] && !source.release_at.exists(descriptor.source_line(line)) &&
          source.due(descriptor.source_line(line)))
        return line;
    return -1;
  endfunction

  function automatic int not_started();
    int count;
    count = 0;
    foreach (model.active[i])
      if (model.active[i].lane < 0)
        count++;
    return count;
  endfunction

  task automatic drain(longint limit);
    longint start;
    start = cycle;
    while (!model.idle() || descriptors.busy() || host.valid || host.directed.size() > 0) begin
      if (model.idle() && !descriptors.busy())
        host.rate_percent = 0;
      if (cycle - start > limit) begin
        fail("drain", $sformatf("%0d pages still in flight after %0d cycles", model.active.size() +
             model.planned.size(), limit));
        dump_pages();
        return;
      end
      cycles(1);
    end
  endtask

  task automatic wait_started(pme_descriptor descriptor, longint limit);
    longint start;
    start = cycle;
    while (descriptor.lane < 0 && cycle - start <= limit)
      cycles(1);
  endtask

  task automatic wait_copied(pme_descriptor group[$], longint limit);
    longint start;
    start = cycle;
    foreach (group[i])
      while (group[i].lines_written < PAGE_LINES && cycle - start < limit)
        cycles(1);
  endtask

  // resets

  // Both resets are asserted and released at the pin within their input
  // budget after an edge of their own clock.
  localparam real CORE_RESET_BUDGET_NS = 0.200;
  localparam real APB_RESET_BUDGET_NS = 4.0;

  // With offered set, a descriptor is pushed and the reset waits for a cycle
  // in which a descriptor or a host write is offered, so that the first edge
  // in reset would take it if its ready were still high.
  realtime core_asserted = 0.0;

  task automatic assert_core_reset(bit offered = 1'b0);
    int tries;
    if (offered)
      void'(push_fresh());
    tries = 0;
    do begin
      @(posedge clk_core);
      #(CORE_RESET_BUDGET_NS * $urandom_range(100, 5) / 100.0);
      tries++;
    end while (offered && host_wr_valid !== 1'b1 && desc_valid !== 1'b1 && tries < 100);
    rst_core_n = 1'b0;
    core_asserted = $realtime;
    core_resets++;
  endtask

  // a descriptor and a host write offered while in reset, so from the first cycle after the release
  task automatic offer_in_reset();
    pme_descriptor descriptor;
    if (!descriptors.valid) begin
      descriptor = push_fresh();
      descriptors.offer();
    end
    else
      descriptor = descriptors.current;
    if (!host.valid)
      host.offer({descriptor.source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(CORE_RESET_BUDGET_NS * $urandom_range(100, 5) / 100.0);
    rst_core_n = 1'b1;
    ready_due = cycle + (fault == "ready_due" ? 1 : 4);
    ready_pending = 1'b1;
    host.ready_due = ready_due;
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset_pulse(bit offer);
    realtime start;
    assert_core_reset(offer);
    start = $realtime;
    if (offer)
      offer_in_reset();
    #40.0;
    release_core_reset();
    $display("core reset from cycle %0d, %0.2f ns", cycle, $realtime - start);
  endtask

  realtime apb_reset_delay = 3.0;

  task automatic assert_apb_reset();
    @(posedge pclk);
    apb_reset_delay = APB_RESET_BUDGET_NS * $urandom_range(100, 5) / 100.0;
    #(apb_reset_delay);
    presetn = 1'b0;
    apb_resets++;
  endtask

  // released as many ns after a pclk edge as it was asserted, so that it lasts whole cycles
  task automatic release_apb_reset();
    @(posedge pclk);
    #(apb_reset_delay);
    presetn = 1'b1;
  endtask

  // the minimum length, four pclk cycles
  task automatic apb_reset_pulse();
    assert_apb_reset();
    pclk_cycles(3);
    release_apb_reset();
  endtask

  // registers

  task automatic register_write(bit [11:0] offset, bit [31:0] value, bit expect_error = 1'b0);
    bit [31:0] ignored;
    bit error;
    apb.access(1'b1, offset, value, ignored, error);
    if (error != expect_error)
      fail("register error", $sformatf("write of offset %03h: PSLVERR %0d", offset, error));
  endtask

  task automatic register_read(bit [11:0] offset, output bit [31:0] value, input bit expect_error = 1'b0);
    bit error;
    apb.access(1'b0, offset, 32'h0, value, error);
    if (fault == "apb_error" && offset == 12'h000)
      error = !error;
    if (error != expect_error)
      fail("register error", $sformatf("read of offset %03h: PSLVERR %0d", offset, error));
  endtask

  task automatic expect_register(bit [11:0] offset, bit [31:0] expected, string name);
    bit [31:0] value;
    register_read(offset, value);
    if (value != expected)
      fail("register value", $sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // CTRL reaches the core within 8 pclk cycles
  task automatic set_control(bit [1:0] value);
    register_write(12'h004, {30'h0, value});
    pclk_cycles(9);
  endtask

  // STATUS, PAGES and ERRORS lag the core by up to 8 pclk cycles
  task automatic check_counters();
    bit [31:0] value;
    pclk_cycles(10);
    expect_register(12'h00c, model.releases + (fault == "pages" ? 1 : 0), "PAGES");
    expect_register(12'h010, model.error_releases, "ERRORS");
    register_read(12'h008, value);
    if (model.idle() && value != 32'h0000_0002)
      fail("register value", $sformatf("STATUS reads %08h with no page in flight", value));
  endtask

  // both resets fall at time zero, so that the asynchronous resets act before the first edge
  task automatic power_up();
    bit [31:0] identity;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #45.0;
    release_apb_reset();
    release_core_reset();
    cycles(8);
    register_read(12'h000, identity);
    if (identity[31:8] != 24'h504d01 || identity[7:0] < 2 || identity[7:0] > 4) begin
      fail("register value", $sformatf("ID reads %08h", identity));
      lanes = 4;
    end
    else
      lanes = int'(identity[7:0]);
    $display("ID %08h, %0d lanes", identity, lanes);
  endtask

  task automatic finish_run();
    drain(30000);
    cycles(50);
    check_counters();
    if (core_first_edges != core_resets || apb.first_edges != apb_resets)
      fail("reset", $sformatf("%0d of %0d core resets and %0d of %0d APB resets checked at their first edge",
           core_first_edges, core_resets, apb.first_edges, apb_resets));
    if (core_resets > 0 || apb_resets > 0)
      $display("resets: %0d core and %0d APB, readies and valids low at the first edge of each; a host write or descriptor offered at %0d of the core ones",
               core_resets, apb_resets, core_offers_at_first_edge);
    $display("pages checked %0d, host writes %0d, copy writes carrying host bytes %0d, host writes between a fence request and its release %0d, after the take %0d",
             model.pages_checked, model.host_writes, model.merged_in_copy, model.fenced_writes, model.late_writes);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // traffic shapes

  task automatic light_traffic();
    source.latency_min = 40;
    source.latency_max = 60;
    source.ready_percent = 100;
    destination.address_ready_percent = 100;
    destination.data_ready_percent = 100;
    destination.latency_min = 2;
    destination.latency_max = 12;
    completions.ready_percent = 90;
    host.rate_percent = 5;
  endtask

  task automatic rough_traffic();
    source.latency_min = 5;
    source.latency_max = 160;
    source.ready_percent = 70;
    source.late_capture_percent = 30;
    destination.address_ready_percent = 60;
    destination.data_ready_percent = 70;
    destination.latency_min = 1;
    destination.latency_max = 60;
    completions.ready_percent = 50;
    descriptors.gap_percent = 30;
    host.rate_percent = 50;
    host.outstanding_percent = 50;
    host.bystander_percent = 15;
  endtask

  // host traffic in bursts, with quiet gaps in which a page can reach its fence request
  task automatic host_bursts(int rounds);
    for (int round = 0; round < rounds; round++) begin
      host.pause = 1'b0;
      cycles(pick(100, 300));
      host.pause = 1'b1;
      cycles(pick(100, 200));
    end
    host.pause = 1'b0;
  endtask

  // slaves that raise ready only after they see valid, in alternate periods
  task automatic ready_follows_valid(int rounds);
    for (int round = 0; round < rounds; round++) begin
      source.follow_valid = round % 2 == 0;
      destination.follow_valid = round % 2 == 0;
      cycles(pick(200, 600));
    end
    source.follow_valid = 1'b0;
    destination.follow_valid = 1'b0;
  endtask

  task automatic stall_writes(int rounds);
    for (int round = 0; round < rounds; round++) begin
      cycles(pick(300, 900));
      destination.stop = 1'b1;
      cycles(pick(30, 200));
      destination.stop = 1'b0;
    end
  endtask

  // steady-state rate over whole 5-cycle issue periods
  task automatic measure(longint length, int warm_reads, string prefix, bit with_host);
    longint start;
    longint limit;
    bit warm;
    limit = cycle + 5000;
    warm = 1'b0;
    if (fault == "steady")
      warm_reads = 1000000;
    while (!warm && cycle < limit) begin
      warm = 1'b1;
      for (int lane = 0; lane < int'(lanes); lane++)
        if (model.lane_reads[lane] < warm_reads)
          warm = 1'b0;
      cycles(1);
    end
    if (!warm)
      fail("throughput", "a lane never reached steady traffic");
    // Host writes that hit a lane take priority over its copy traffic, so
    // inside the window they go to bystander pages only. Writes that hit run
    // right before and after it, still at full copy rate.
    start = cycle + 300;
    model.open_window(start, length);
    if (with_host) begin
      host.rate_percent = 4;
      host.bystander_percent = 0;
      while (cycle < start - 60)
        cycles(1);
      host.bystander_percent = 100;
    end
    while (cycle < start + length)
      cycles(1);
    if (with_host) begin
      host.bystander_percent = 0;
      cycles(300);
      host.rate_percent = 0;
    end
    // the figure is a steady-state one only if no lane ran out of lines to read
    for (int lane = 0; lane < int'(lanes); lane++) begin
      bit supplied;
      supplied = not_started() > 0 || model.planned.size() > 0;
      foreach (model.active[i])
        if (model.active[i].lane == lane && model.active[i].read_issued != '1)
          supplied = 1'b1;
      if (!supplied)
        fail("throughput", $sformatf("lane %0d had no line left to read when the window ended", lane));
    end
    cycles(100);
    $display("window from cycle %0d, %0d cycles: %0d R beats, %0d copy writes", start, length,
             model.window_reads, model.window_copies);
    foreach (port_count[name])
      $display("window: %0d cycles with %s", port_count[name], name);
    $display("FIGURE %slanes %0d", prefix, lanes);
    $display("FIGURE %sread_lines_per_kcycle %0d", prefix, (model.window_reads * 1000 + length / 2) / length);
    $display("FIGURE %swrite_lines_per_kcycle %0d", prefix, (model.window_copies * 1000 + length / 2) / length);
  endtask

  // runs

  task automatic run_workload();
    int pages;
    int length;
    light_traffic();
    source.latency_min = 50;
    source.latency_max = 50;
    host.rate_percent = 0;
    host.outstanding_percent = 60;
    host.bystander_percent = 20;
    host.bystanders.push_back(fresh_page());
    host.bystanders.push_back(fresh_page());
    if (!$value$plusargs("pages=%d", pages))
      pages = 16 * lanes;
    if (!$value$plusargs("window=%d", length))
      length = 2000;
    length = length - length % 5;
    for (int i = 0; i < pages; i++)
      void'(push_fresh());
    if (fault == "hang")
      destination.stop = 1'b1;
    measure(longint'(length), 20, "", 1'b1);
    for (int lane = 0; lane < int'(lanes); lane++)
      $display("lane %0d: %0d R beats, %0d copy writes", lane, model.lane_reads[lane], model.lane_copies[lane]);
  endtask

  task automatic run_random();
    int pages;
    rough_traffic();
    for (int i = 0; i < 3; i++)
      host.bystanders.push_back(fresh_page());
    if (!$value$plusargs("pages=%d", pages))
      pages = 10 * lanes;
    used_pages[34'h0] = 1;
    used_pages['1] = 1;
    void'(push(34'h0, fresh_page()));
    void'(push(fresh_page(), '1));
    for (int i = 0; i < pages; i++) begin
      if (chance(10)) begin
        page_t page;
        page = fresh_page();
        void'(push(page, page));
      end
      else
        void'(push_fresh());
    end
    source.follow_valid = 1'b1;
    destination.follow_valid = 1'b1;
    fork
      stall_writes(4);
      host_bursts(40);
    join_none
    drain(40000);
  endtask

  // R beats at each offset from first to last cycles after a host write to
  // the line. With served_late the source takes the line's data in the cycle
  // before its R beat instead of at the read request.
  task automatic contention_visibility(string name, int first, int last, bit served_late);
    pme_descriptor descriptor;
    int offsets[$];
    int lines[$];
    int steps;
    descriptor = push_fresh();
    source.hold_page[descriptor.source] = 1'b1;
    source.late_capture_percent = served_late ? 100 : 0;
    steps = 0;
    for (int offset = first; offset <= last; offset++) begin
      int line;
      longint start;
      start = cycle;
      while (open_line(descriptor) < 0 && cycle - start < 2000)
        cycles(1);
      line = open_line(descriptor);
      if (line < 0) begin
        fail(name, "no line of the held page was read");
        break;
      end
      lines.push_back(line);
      cycles(1);
      if (offset >= 0) begin
        host.push({descriptor.source, 6'(line), 6'd0}, random_line(), random_strobes());
        source.release_at[descriptor.source_line(line)] = cycle + 1 + longint'(offset) +
                                                          longint'(fault == "visibility_offset");
      end
      else begin
        source.release_at[descriptor.source_line(line)] = cycle + 1;
        cycles(-offset);
        host.push({descriptor.source, 6'(line), 6'd0}, random_line(), random_strobes());
      end
      start = cycle;
      while ((!descriptor.read_returned[line] || host.valid || host.directed.size() > 0) &&
             cycle - start < 300)
        cycles(1);
      offsets.push_back(int'(descriptor.return_cycle[line] - host.last_accepted));
      steps++;
    end
    source.hold_page.delete(descriptor.source);
    source.late_capture_percent = 0;
    while (descriptor.release_taken < 0)
      cycles(1);
    for (int step = 0; step < steps; step++)
      $display("%s: R beat %0d cycles after the host write to line %0d, %0d merge-backs",
               name, offsets[step], lines[step], descriptor.merge_backs[lines[step]]);
    for (int offset = first; offset <= last; offset++)
      if (!(offset inside {offsets}))
        fail(name, $sformatf("no R beat came %0d cycles after its host write", offset));
  endtask

  // back-to-back host writes to one line across its merge and merge-backs
  task automatic contention_back_to_back();
    pme_descriptor descriptor;
    descriptor = push_fresh();
    source.hold_page[descriptor.source] = 1'b1;
    while (lines_issued(descriptor) < 8)
      cycles(1);
    for (int round = 0; round < 4; round++) begin
      int line;
      line = open_line(descriptor);
      cycles(1);
      for (int i = 0; i < 24; i++)
        host.push({descriptor.source, 6'(line), 6'd0}, random_line(), i % 3 == 0 ? ALL_BYTES : random_strobes());
      source.release_at[descriptor.source_line(line)] = cycle + 13 + 2 * round;
      while (host.directed.size() > 0 || host.valid)
        cycles(1);
    end
    source.hold_page.delete(descriptor.source);
    while (descriptor.release_taken < 0)
      cycles(1);
  endtask

  // Host writes around a line's read request. The walker reads the lines of
  // a lone page in order, one every five cycles, so we aim each write at the
  // line three requests ahead and record where it landed. A host write can
  // delay the walker by a cycle, so offsets that were missed are aimed at
  // again. A write accepted eight cycles ahead always delays the request by
  // one, so that offset is not required.
  task automatic read_request_write(ref pme_descriptor descriptor, input int aim, output int landed);
    int line;
    int target;
    longint wait_cycles;
    longint start;
    landed = 1000;
    line = lines_issued(descriptor) - 1;
    target = line + 3;
    if (target >= PAGE_LINES) begin
      while (descriptor.release_taken < 0)
        cycles(1);
      descriptor = push_fresh();
      start = cycle;
      while (lines_issued(descriptor) < 2 && cycle - start < 2000)
        cycles(1);
      line = lines_issued(descriptor) - 1;
      target = line + 3;
    end
    if (line < 0 || !descriptor.read_issued[line])
      return;
    wait_cycles = descriptor.request_cycle[line] + 13 + longint'(aim) - cycle;
    if (fault == "read_request_aim")
      wait_cycles = wait_cycles + 40;
    if (wait_cycles > 0)
      cycles(int'(wait_cycles));
    host.push({descriptor.source, 6'(target), 6'd0}, random_line(), random_strobes());
    start = cycle;
    while ((!descriptor.read_issued[target] || host.valid || host.directed.size() > 0) &&
           cycle - start < 300)
      cycles(1);
    landed = int'(host.last_accepted - descriptor.request_cycle[target]);
  endtask

  task automatic contention_read_request();
    pme_descriptor descriptor;
    int offsets[$];
    int landed;
    string text;
    longint start;
    descriptor = push_fresh();
    start = cycle;
    while (lines_issued(descriptor) < 2 && cycle - start < 2000)
      cycles(1);
    for (int aim = -10; aim <= 4; aim++) begin
      read_request_write(descriptor, aim, landed);
      offsets.push_back(landed);
    end
    for (int offset = -7; offset <= 3; offset++)
      for (int attempt = 0; attempt < 4 && !(offset inside {offsets}); attempt++) begin
        read_request_write(descriptor, offset + (attempt % 2 == 0 ? attempt / 2 : -1 - attempt / 2), landed);
        offsets.push_back(landed);
      end
    while (descriptor.release_taken < 0)
      cycles(1);
    text = "";
    foreach (offsets[i])
      text = {text, $sformatf(" %0d", offsets[i])};
    $display("read request: host writes accepted%s cycles after the read request of their line", text);
    for (int offset = -7; offset <= 3; offset++)
      if (!(offset inside {offsets}))
        fail("read request", $sformatf("no host write accepted %0d cycles after its line's read request", offset));
  endtask

  // two host writes to one line at spacings of one to four cycles, while the
  // line waits for its R beat and again after its copy write
  task automatic host_pair(pme_descriptor descriptor, int line, int spacing, string state);
    int accepted_before;
    longint first;
    accepted_before = host.accepted;
    host.push({descriptor.source, 6'(line), 6'd0}, random_line(), ALL_BYTES);
    cycles(spacing + (fault == "pair_spacing" ? 1 : 0));
    host.push({descriptor.source, 6'(line), 6'd0}, random_line(), random_strobes());
    while (host.accepted < accepted_before + 1)
      cycles(1);
    first = host.last_accepted;
    while (host.accepted < accepted_before + 2)
      cycles(1);
    if (host.last_accepted - first != longint'(spacing))
      fail("host pair", $sformatf("writes to %s line %0d accepted %0d cycles apart, %0d intended", state, line,
           host.last_accepted - first, spacing));
  endtask

  task automatic contention_pairs();
    pme_descriptor descriptor;
    bit [63:0] used;
    longint start;
    descriptor = push_fresh();
    source.hold_page[descriptor.source] = 1'b1;
    start = cycle;
    while (lines_issued(descriptor) < 8 && cycle - start < 2000)
      cycles(1);
    for (int spacing = 1; spacing <= 4; spacing++)
      host_pair(descriptor, spacing, spacing, "copying");
    cycles(20);
    source.hold_page.delete(descriptor.source);
    start = cycle;
    while (descriptor.lines_written < 12 && cycle - start < 2000)
      cycles(1);
    // lines 1 to 4 took the first pairs
    used = 64'h1e;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      int line;
      line = 0;
      while (line < PAGE_LINES && (!descriptor.copy_written[line] || used[line]))
        line++;
      if (line == PAGE_LINES) begin
        fail("host pair", "no copied line left for a pair of writes");
        break;
      end
      used[line] = 1'b1;
      host_pair(descriptor, line, spacing, "copied");
      cycles(20);
    end
    while (descriptor.release_taken < 0)
      cycles(1);
  endtask

  // Host writes in every cycle to the first lines of a page from the cycle
  // in which its descriptor is taken, with the source answering at once. The
  // streams grow from one write to beyond the page's first read.
  task automatic contention_first_lines();
    pme_descriptor descriptor;
    int first_read;
    source.latency_min = 0;
    source.latency_max = 0;
    descriptor = push_fresh();
    while (descriptor.release_taken < 0)
      cycles(1);
    first_read = int'(descriptor.first_read - descriptor.taken);
    for (int length = 1; length <= first_read + 6; length += 3) begin
      int accepted_before;
      int waits_before;
      longint first;
      accepted_before = host.accepted;
      descriptor = push_fresh();
      if (fault == "first_lines")
        cycles(1);
      for (int i = 0; i < length; i++)
        host.push({descriptor.source, 6'(i % 3), 6'd0}, random_line(), random_strobes());
      while (host.accepted < accepted_before + 1)
        cycles(1);
      first = host.last_accepted;
      waits_before = host.waits;
      while (descriptor.release_taken < 0)
        cycles(1);
      // the writes wait only for the tap's holes
      if (first != descriptor.taken ||
          host.last_accepted - first != longint'(length) - 1 + longint'(host.waits - waits_before))
        fail("first lines", $sformatf("%0d host writes from cycle %0d to %0d with %0d waits, descriptor taken in cycle %0d",
             length, first, host.last_accepted, host.waits - waits_before, descriptor.taken));
      $display("first lines: %0d host writes from the descriptor handshake, last one %0d cycles before the first read",
               length, descriptor.first_read - host.last_accepted);
    end
    source.latency_min = 40;
    source.latency_max = 60;
  endtask

  // a lane's combining bank filled behind a stalled write port, then drained
  task automatic bank_fill(pme_descriptor lane_group[$], int lane);
    int accepted_before;
    int at_fall;
    int low_cycles;
    longint start;
    bit fell;
    destination.stop = 1'b1;
    cycles(50);
    accepted_before = host.accepted;
    foreach (lane_group[i])
      for (int line = 0; line < PAGE_LINES; line++)
        if (!(fault == "bank_few" && host.directed.size() >= 100))
          host.push({lane_group[i].source, 6'(line), 6'd0}, random_line(), random_strobes());
    fell = 1'b0;
    at_fall = 0;
    low_cycles = 0;
    while ((host.directed.size() > 0 || host.valid) && low_cycles < 200) begin
      cycles(1);
      low_cycles = host_wr_ready !== 1'b1 ? low_cycles + 1 : 0;
      if (!fell && host_wr_ready !== 1'b1) begin
        fell = 1'b1;
        at_fall = host.accepted - accepted_before;
      end
    end
    if (fault == "bank_early")
      at_fall = at_fall - 20;
    if (!fell)
      fail("bank fill", $sformatf("host_wr_ready never fell after %0d writes to distinct lines of lane %0d",
           host.accepted - accepted_before, lane));
    else if (at_fall < 128)
      fail("bank fill", $sformatf("host_wr_ready fell after %0d writes to distinct lines of lane %0d", at_fall, lane));
    $display("bank fill: host_wr_ready fell after %0d writes to distinct lines of lane %0d, %0d accepted before it stayed low for %0d cycles",
             at_fall, lane, host.accepted - accepted_before, low_cycles);

    destination.stop = fault == "bank_stuck";
    start = cycle;
    while (host_wr_ready !== 1'b1 && cycle - start < 2000)
      cycles(1);
    if (host_wr_ready !== 1'b1)
      fail("bank fill", "host_wr_ready did not recover after dst_wready rose");
    else
      $display("bank fill: host_wr_ready rose %0d cycles after the write port was released", cycle - start);
    destination.stop = 1'b0;
    while (host.directed.size() > 0 || host.valid)
      cycles(1);
  endtask

  // Every lane's bank is filled in turn, because each lane has its own free
  // list and merge-back queue. The fence requests are held, so the pages
  // stay in flight until every lane has been filled.
  task automatic contention_bank();
    pme_descriptor group[$];
    completions.hold = 1'b1;
    for (int i = 0; i < (fault == "bank_lane" ? 2 : 3 * int'(lanes) + 2); i++)
      group.push_back(push_fresh());
    wait_copied(group, 20000);
    host.expect_full = 1'b1;
    for (int lane = 0; lane < int'(lanes); lane++) begin
      pme_descriptor lane_group[$];
      foreach (group[i])
        if (group[i].lane == lane)
          lane_group.push_back(group[i]);
      if (lane_group.size() < 3) begin
        fail("bank fill", $sformatf("lane %0d holds %0d pages, three needed", lane, lane_group.size()));
        continue;
      end
      bank_fill(lane_group, lane);
    end
    completions.hold = 1'b0;
    drain(20000);
    host.expect_full = 1'b0;
  endtask

  // host writes to one lane in every cycle while its reads return
  task automatic contention_one_lane();
    pme_descriptor leader;
    leader = push_fresh();
    for (int i = 1; i < 2 * int'(lanes); i++)
      void'(push_fresh());
    wait_started(leader, 2000);
    host.target_lane = leader.lane;
    host.outstanding_percent = 80;
    host.bystander_percent = 0;
    host.rate_percent = 100;
    cycles(400);
    host.rate_percent = 0;
    host.target_lane = -1;
    drain(20000);
  endtask

  // Host writes in every cycle to one copied line of a page, for the whole
  // window, while pages copy on every lane. Every lane must still copy a line
  // every 20 cycles over the window. The source answers in a fixed time and
  // the fence requests are held, so that no lane waits for reads or for a
  // page to load. The hammered line keeps one bank entry, so every low ready
  // is a hole.
  task automatic contention_starvation();
    pme_descriptor target;
    int unsigned copies_before[4];
    int length;
    int line;
    int accepted_before;
    int holes_before;
    bit copying;
    longint start;
    length = 2000;
    source.latency_min = 50;
    source.latency_max = 50;
    host.rate_percent = 0;
    completions.hold = 1'b1;
    foreach (copies_before[lane])
      copies_before[lane] = model.lane_copies[lane];
    target = push_fresh();
    for (int i = 1; i < SLOTS_PER_LANE * int'(lanes); i++)
      void'(push_fresh());

    // every lane writing copies, and a copied line of the page to write to
    start = cycle;
    copying = 1'b0;
    while (!copying && cycle - start < 3000) begin
      cycles(1);
      copying = target.lines_written > 0;
      for (int lane = 0; lane < int'(lanes); lane++)
        if (model.lane_copies[lane] == copies_before[lane])
          copying = 1'b0;
    end
    if (!copying) begin
      fail("starvation", "not every lane copied within 3000 cycles");
      completions.hold = 1'b0;
      return;
    end
    line = 0;
    while (!target.copy_written[line])
      line++;

    accepted_before = host.accepted;
    holes_before = host.hole_count;
    for (int i = 0; i < length + 800; i++)
      host.push({target.source, 6'(line), 6'd0}, random_line(), random_strobes());
    host.bank_free = 1'b1;
    while (host.accepted == accepted_before)
      cycles(1);
    model.open_gap_window(cycle + 20, longint'(length));
    if (fault == "starve") begin
      cycles(100);
      source.hold_lane[(target.lane + 1) % int'(lanes)] = 1'b1;
      cycles(1700);
      source.hold_lane[(target.lane + 1) % int'(lanes)] = 1'b0;
    end
    while (cycle < model.gap_end)
      cycles(1);
    model.close_gap_window();
    if (host.directed.size() == 0)
      fail("starvation", "the host writes ended before the window");
    for (int lane = 0; lane < int'(lanes); lane++) begin
      int unsigned fewest;
      int unsigned total;
      int block;
      bit supplied;
      supplied = 1'b0;
      foreach (model.active[i])
        if (model.active[i].lane == lane && model.active[i].read_issued != '1)
          supplied = 1'b1;
      if (!supplied)
        fail("starvation", $sformatf("lane %0d had no line left to read when the window ended", lane));
      fewest = model.block_copies[lane][0];
      block = 0;
      total = 0;
      foreach (model.block_copies[lane][i]) begin
        total += model.block_copies[lane][i];
        if (model.block_copies[lane][i] < fewest) begin
          fewest = model.block_copies[lane][i];
          block = i;
        end
      end
      if (total * 20 < length)
        fail("starvation", $sformatf("lane %0d copied %0d lines in %0d cycles while the host wrote line %0d of %s on lane %0d in every cycle",
             lane, total, length, line, target.name(), target.lane));
      $display("starvation: lane %0d copied %0d lines in %0d cycles, %0d in its slowest %0d (cycles %0d to %0d), longest wait %0d cycles",
               lane, total, length, fewest, model.RATE_BLOCK, model.gap_start + model.RATE_BLOCK * block,
               model.gap_start + model.RATE_BLOCK * (block + 1) - 1, model.longest_gap[lane]);
    end
    $display("starvation: host writes to line %0d of %s on lane %0d, %0d accepted and %0d holes in %0d cycles",
             line, target.name(), target.lane, host.accepted - accepted_before, host.hole_count - holes_before,
             cycle - model.gap_start + 20);

    host.bank_free = 1'b0;
    host.directed.delete();
    completions.hold = 1'b0;
    source.latency_min = 40;
    source.latency_max = 60;
    drain(30000);
  endtask

  task automatic run_contention();
    light_traffic();
    host.rate_percent = 0;
    contention_visibility("visibility", -12, 14, 1'b0);
    contention_visibility("merge edge", -2, 6, 1'b1);
    contention_read_request();
    contention_pairs();
    contention_first_lines();
    contention_back_to_back();
    contention_bank();
    contention_one_lane();
    contention_starvation();
  endtask

  // one lane active at each end, the others idle
  task automatic lane_alone(int lane);
    pme_descriptor held[$];
    pme_descriptor chosen;
    longint start;
    chosen = null;
    for (int i = 0; i < SLOTS_PER_LANE * int'(lanes) && chosen == null; i++) begin
      pme_descriptor descriptor;
      descriptor = push_fresh();
      source.pin(descriptor.source, 1);
      wait_started(descriptor, 2000);
      held.push_back(descriptor);
      if (descriptor.lane == lane)
        chosen = descriptor;
    end
    if (chosen == null) begin
      fail("lanes", $sformatf("no page reached lane %0d", lane));
      foreach (held[i])
        source.unpin(held[i].source);
      return;
    end
    foreach (held[i])
      if (held[i].lane != lane)
        source.unpin(held[i].source);
    start = cycle;
    foreach (held[i])
      if (held[i].lane != lane)
        while (held[i].release_taken < 0 && cycle - start < 20000)
          cycles(1);
    cycles(300);
    host.target_lane = lane;
    host.rate_percent = 30;
    foreach (held[i])
      if (held[i].lane == lane)
        source.unpin(held[i].source);
    while (chosen.release_taken < 0 && cycle - start < 30000)
      cycles(1);
    host.rate_percent = 0;
    host.target_lane = -1;
    drain(20000);
    $display("lane %0d alone: %s done", lane, chosen.name());
  endtask

  // Lone pages on an idle engine, first with the clock gates working and
  // then with them held on. The turn pointer sends them to each lane in
  // turn, so we push until every lane has started one. The second round
  // also catches a lane that stays warm after its first page and so starts
  // later pages early.
  task automatic lanes_start_latency();
    int expected;
    bit [3:0] measured;
    expected = 40 + 8 * int'(lanes);
    host.rate_percent = 0;
    for (int round = 0; round < 2; round++) begin
      set_control(round == 0 ? 2'b01 : 2'b11);
      measured = '0;
      for (int i = 0; i < 3 * int'(lanes) && $countones(measured) < int'(lanes); i++) begin
        pme_descriptor descriptor;
        longint start;
        longint latency;
        drain(5000);
        first_offer = -1;
        descriptor = push_fresh();
        start = cycle;
        while ((descriptor.taken < 0 || first_offer < 0) && cycle - start < 2000)
          cycles(1);
        latency = first_offer - descriptor.taken + longint'(fault == "start_latency") -
                  longint'(fault == "start_latency_early");
        drain(5000);
        if (descriptor.lane < 0 || first_offer < 0) begin
          fail("start latency", $sformatf("%s never read", descriptor.name()));
          continue;
        end
        if (latency != longint'(expected))
          fail("start latency", $sformatf("%s on lane %0d: first source read offered %0d cycles after its handshake, %0d expected",
               descriptor.name(), descriptor.lane, latency, expected));
        if (!measured[descriptor.lane])
          $display("start latency: lane %0d, CTRL %0d, first source read %0d cycles after the descriptor handshake",
                   descriptor.lane, round == 0 ? 1 : 3, latency);
        measured[descriptor.lane] = 1'b1;
      end
      for (int lane = 0; lane < int'(lanes); lane++)
        if (!measured[lane])
          fail("start latency", $sformatf("no lone page started on lane %0d", lane));
    end
    set_control(2'b01);
  endtask

  // W beats in consecutive cycles from the first one after the write port is ready again
  task automatic write_stream(output int run);
    int beats;
    bit streaming;
    longint start;
    beats = destination.data_count;
    run = 0;
    streaming = 1'b1;
    start = cycle;
    while (streaming && cycle - start < 300) begin
      cycles(1);
      if (destination.data_count != beats)
        run += destination.data_count - beats;
      else if (run > 0)
        streaming = 1'b0;
      beats = destination.data_count;
      destination.stop = fault == "write_burst" && run == 3;
    end
    destination.stop = 1'b0;
  endtask

  // A lone page on one lane. While the write port is held off, the source
  // returns exactly N lines of it, for N from 1 to the six lines that the
  // interface specification states for a lane that copies alone. The write
  // path carries one line a cycle, so once the port is ready again all N
  // must be written in consecutive cycles. Then the port is held off for 150
  // cycles with every read answered, and we only record how many of the
  // lines that the engine took leave in a row, since the specification does
  // not say how many of them one lane keeps ready.
  task automatic lane_write_burst(int lane);
    pme_descriptor descriptor;
    int run;
    int waiting;
    int unsigned errors_before;
    longint start;
    host.rate_percent = 0;
    descriptor = null;
    for (int i = 0; i < 2 * int'(lanes) && descriptor == null; i++) begin
      pme_descriptor candidate;
      drain(5000);
      candidate = push_fresh();
      wait_started(candidate, 2000);
      if (candidate.lane == lane)
        descriptor = candidate;
    end
    if (descriptor == null) begin
      fail("write burst", $sformatf("no lone page reached lane %0d", lane));
      return;
    end
    while (descriptor.lines_written < 8 && descriptor.release_taken < 0)
      cycles(1);

    // the stated backlogs
    source.hold_page[descriptor.source] = 1'b1;
    errors_before = errors;
    for (int backlog = 1; backlog <= 6; backlog++) begin
      int released;
      start = cycle;
      while (descriptor.lines_written != $countones(descriptor.read_returned) && cycle - start < 500)
        cycles(1);
      destination.stop = 1'b1;
      cycles(2);
      released = 0;
      start = cycle;
      while (released < backlog && cycle - start < 1000) begin
        int line;
        line = open_line(descriptor);
        if (line >= 0) begin
          source.release_at[descriptor.source_line(line)] = cycle;
          released++;
        end
        else
          cycles(1);
      end
      start = cycle;
      while ($countones(descriptor.read_returned) - descriptor.lines_written < released && cycle - start < 500)
        cycles(1);
      cycles(50);
      waiting = $countones(descriptor.read_returned) - descriptor.lines_written;
      destination.stop = 1'b0;
      write_stream(run);
      if (waiting != backlog || run < waiting)
        fail("write burst", $sformatf("lane %0d: %0d writes in consecutive cycles after the write port was held off with %0d lines read, %0d intended",
             lane, run, waiting, backlog));
    end
    if (errors == errors_before)
      $display("write burst: lane %0d wrote backlogs of 1 to 6 lines in consecutive cycles", lane);
    source.hold_page.delete(descriptor.source);

    // the lines that the engine takes in 150 cycles
    start = cycle;
    while (descriptor.lines_written < 24 && descriptor.release_taken < 0 && cycle - start < 2000)
      cycles(1);
    destination.stop = 1'b1;
    cycles(150);
    waiting = $countones(descriptor.read_returned) - descriptor.lines_written;
    destination.stop = 1'b0;
    write_stream(run);
    $display("write burst: lane %0d alone wrote %0d of the %0d lines it took while the write port was held off, in consecutive cycles",
             lane, run, waiting);
    drain(5000);
  endtask

  task automatic run_lanes();
    bit [3:0] alone;
    light_traffic();
    lanes_start_latency();
    for (int lane = 0; lane < int'(lanes); lane++)
      lane_write_burst(lane);
    fork
      host_bursts(100);
    join_none
    alone = '0;
    for (int i = 0; i <= int'(lanes); i++) begin
      pme_descriptor descriptor;
      host.rate_percent = 20;
      descriptor = push_fresh();
      drain(5000);
      if (descriptor.lane >= 0)
        alone[descriptor.lane] = 1'b1;
    end
    $display("lanes used by single pages: %04b", alone);
    lane_alone(0);
    lane_alone(int'(lanes) - 1);
  endtask

  // a page whose lines are all written reaches its fence request under steady host writes
  task automatic completion_steady_writes();
    pme_descriptor descriptor;
    pme_descriptor group[$];
    longint start;
    descriptor = push_fresh();
    group.push_back(descriptor);
    host.target_lane = -1;
    host.bystander_percent = 0;
    host.outstanding_percent = 0;
    if (!$value$plusargs("steady_rate=%d", host.rate_percent))
      host.rate_percent = 25;
    wait_copied(group, 5000);
    start = cycle;
    while (descriptor.fence_offered < 0 && cycle - start < 2000)
      cycles(1);
    if (descriptor.fence_offered < 0)
      fail("fence", $sformatf("no fence request for %s in 2000 cycles after its last line was written, with host writes continuing",
           descriptor.name()));
    host.rate_percent = 0;
    drain(5000);
  endtask

  // A host write to a copied line, accepted in the last cycles before the
  // fence request is offered, must still reach the destination ahead of the
  // release. We hold the page's last write response, so that the fence request
  // follows a fixed number of cycles after we let it go. That delay depends on
  // the lane, so the first page of each lane measures it without a host write.
  task automatic completion_fence_edge();
    pme_descriptor descriptor;
    int reach[int];
    int aims[$];
    int gaps[$];
    completions.hold = 1'b0;
    completions.ready_percent = 100;
    host.rate_percent = 0;
    aims = '{2, 1, 0, 3, 4, 2, 1, 5};
    while (aims.size() > 0) begin
      longint opened;
      longint start;
      descriptor = push_fresh();
      destination.response_budget[descriptor.destination] = PAGE_LINES - 1;
      start = cycle;
      while ((descriptor.lines_written < PAGE_LINES || descriptor.writes_answered < PAGE_LINES - 1) &&
             cycle - start < 5000)
        cycles(1);
      cycles(20);
      destination.response_budget.delete(descriptor.destination);
      opened = cycle;

      // a write pushed now is accepted two cycles later
      if (reach.exists(descriptor.lane)) begin
        int gap;
        gap = aims.pop_front() + (fault == "fence_edge" ? 6 : 0);
        if (reach[descriptor.lane] - gap - 2 > 0)
          cycles(reach[descriptor.lane] - gap - 2);
        host.push({descriptor.source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
      end
      while (descriptor.release_taken < 0 && cycle - start < 8000)
        cycles(1);
      if (descriptor.release_taken < 0) begin
        fail("fence edge", $sformatf("%s not released", descriptor.name()));
        break;
      end
      if (!reach.exists(descriptor.lane)) begin
        reach[descriptor.lane] = int'(descriptor.fence_offered - opened);
        $display("fence edge: lane %0d offers the fence request %0d cycles after its last write response is let go",
                 descriptor.lane, reach[descriptor.lane]);
      end
      else begin
        gaps.push_back(int'(descriptor.fence_offered - host.last_accepted));
        $display("fence edge: host write to %s accepted %0d cycles before its fence request, release %0d cycles after the fence request was taken",
                 descriptor.name(), gaps[$], descriptor.release_offered - descriptor.fence_taken);
      end
    end
    if (!(1 inside {gaps}) || !(2 inside {gaps}))
      fail("fence edge", "no host write accepted one and two cycles before a fence request");
  endtask

  // Late host writes

  // The host port breaks its promise here. It writes a page in every cycle
  // from the one in which the page's fence request is taken until the next
  // page has started in the same slot. Every other slot holds a page whose
  // first read is kept back, so the next page can only take the freed slot.
  // The write port is held off from the release's offer until then, so that
  // anything of the old page left in the lane would still be there when the
  // slot is loaded again. With kind "apb" the APB reset comes before the
  // release is taken, and with kind "core" a core reset replaces the release.

  bit late_streaming = 1'b0;

  task automatic late_stream_fill(page_t page, ref int next_line);
    while (host.directed.size() < 8) begin
      host.push({page, 6'(next_line % PAGE_LINES), 6'd0}, random_line(), random_strobes());
      next_line++;
    end
  endtask

  task automatic late_stream(page_t page, int next_line);
    while (late_streaming) begin
      late_stream_fill(page, next_line);
      cycles(1);
    end
  endtask

  task automatic late_write_round(pme_descriptor page, pme_descriptor next, int hold, string kind);
    longint start;
    longint take;
    longint stop;
    longint release_at;
    int next_line;
    int missing;
    string text;
    completions.hold = 1'b1;
    completions.hold_releases = 1'b1;
    start = cycle;
    while (page.fence_offered < 0 && cycle - start < 5000)
      cycles(1);
    if (page.fence_offered < 0) begin
      fail("late writes", $sformatf("no fence request for %s", page.name()));
      completions.hold = 1'b0;
      completions.hold_releases = 1'b0;
      return;
    end

    // a write while the fence request is offered
    host.push({page.source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
    while (host.directed.size() > 0 || host.valid)
      cycles(1);
    cycles(20);

    // the take, in the cycle of the stream's first write
    accept_cycles.delete();
    collect_accepts = 1'b1;
    next_line = pick(0, 63);
    late_stream_fill(page.source, next_line);
    late_streaming = 1'b1;
    fork
      late_stream(page.source, next_line);
    join_none
    fence_with_write = 1'b1;
    completions.hold = 1'b0;
    start = cycle;
    while (page.fence_taken < 0 && cycle - start < 100)
      cycles(1);
    fence_with_write = 1'b0;
    take = page.fence_taken;
    if (take < 0) begin
      fail("late writes", $sformatf("fence request of %s not taken", page.name()));
      take = cycle;
    end

    // The release needs no write after the take, so it comes while they go on.
    while (page.release_offered < 0 && cycle - take < 300)
      cycles(1);
    if (page.release_offered < 0) begin
      fail("late writes", $sformatf("no release of %s in 300 cycles of host writes after its fence request was taken",
           page.name()));
      late_streaming = 1'b0;
      while (page.release_offered < 0 && cycle - take < 3000)
        cycles(1);
      late_streaming = 1'b1;
      fork
        late_stream(page.source, next_line);
      join_none
    end
    destination.stop = 1'b1;
    cycles(hold);

    if (kind == "core") begin
      core_reset_pulse(1'b0);
      cycles(10);
      destination.stop = 1'b0;
      pclk_cycles(10);
      expect_register(12'h00c, model.releases, "PAGES after a core reset with a release held");
      expect_register(12'h010, model.error_releases, "ERRORS after a core reset with a release held");
      next = push_fresh();
    end
    else begin
      if (kind == "apb") begin
        apb_reset_pulse();
        expect_register(12'h004, 32'h0, "CTRL after an APB reset with a release held");
      end
      release_at = cycle;
      completions.hold_releases = 1'b0;
      while (page.release_taken < 0 && cycle - release_at < 100)
        cycles(1);
      if (page.release_taken < 0)
        fail("late writes", $sformatf("release of %s not taken", page.name()));
      if (kind == "apb") begin
        cycles(200);
        if (next.lane >= 0)
          fail("late writes", $sformatf("%s started with ENABLE reset", next.name()));
        expect_register(12'h00c, model.releases, "PAGES after an APB reset with a release held");
        set_control(2'b01);
      end
    end

    // on until the next page has been reading for a while
    start = cycle;
    while ((next.first_read < 0 || cycle < next.first_read + 20) && cycle - start < 2000)
      cycles(1);
    if (next.first_read < 0)
      fail("late writes", $sformatf("%s not started after the release of %s", next.name(), page.name()));
    late_streaming = 1'b0;
    cycles(1);
    host.directed.delete();
    while (host.valid)
      cycles(1);
    collect_accepts = 1'b0;
    destination.stop = 1'b0;
    completions.hold = kind != "core";
    completions.hold_releases = 1'b0;

    // a write in every cycle from the take on, outside the core reset
    stop = accept_cycles.size() > 0 ? accept_cycles[$] : take;
    missing = 0;
    text = "";
    for (longint when = take; when <= stop; when++)
      if (!(when inside {accept_cycles}) && !(kind == "core" && when > take + hold && when < ready_due)) begin
        missing++;
        if (missing <= 5)
          text = {text, $sformatf(" %0d", when - take)};
      end
    if (missing > 0)
      fail("late writes", $sformatf("%0d cycles from the fence take of %s to %0d cycles after it without a host write to the page:%s",
           missing, page.name(), stop - take, text));
    $display("late writes%s: %s in slot %0d, host writes from the fence take to %0d cycles after it, release offered %0d and taken %0d cycles after the take, %s first read %0d cycles after the take",
             kind == "" ? "" : {" with ", kind, " reset"}, page.name(), page.slot, stop - take,
             page.release_offered - take, page.release_taken >= 0 ? page.release_taken - take : -1, next.name(),
             next.first_read - take);

    // the next page in the same slot, unless a core reset freed every slot
    start = cycle;
    while (next.fence_offered < 0 && cycle - start < 5000)
      cycles(1);
    if (next.fence_offered < 0)
      fail("late writes", $sformatf("no fence request for %s", next.name()));
    else if (kind != "core" && next.slot != page.slot)
      fail("late writes", $sformatf("%s in slot %0d, %s was in slot %0d", next.name(), next.slot, page.name(),
           page.slot));
    if (kind == "core") begin
      start = cycle;
      completions.hold = 1'b0;
      while (next.release_taken < 0 && cycle - start < 5000)
        cycles(1);
      if (next.release_taken < 0)
        fail("late writes", $sformatf("no release of %s after the core reset", next.name()));
      $display("late writes with core reset: %s in slot %0d after the reset, %s was in slot %0d", next.name(),
               next.slot, page.name(), page.slot);
    end
  endtask

  task automatic completion_late_writes();
    pme_descriptor page;
    pme_descriptor next;
    pme_descriptor blockers[$];
    int holds[5] = '{0, 3, 12, 40, 6};
    longint start;
    host.rate_percent = 0;
    completions.hold = 1'b0;
    completions.ready_percent = 100;
    drain(20000);
    completions.hold = 1'b1;
    page = push_fresh();
    for (int i = 1; i < SLOTS_PER_LANE * int'(lanes); i++) begin
      pme_descriptor blocker;
      blocker = push_fresh();
      source.pin(blocker.source, 1);
      blockers.push_back(blocker);
    end
    start = cycle;
    foreach (blockers[i])
      while (blockers[i].lines_written < PAGE_LINES - 1 && cycle - start < 20000)
        cycles(1);
    foreach (holds[round]) begin
      if (round == 3) begin
        page_t same;
        same = fresh_page();
        next = push(same, same);
      end
      else
        next = push_fresh();
      late_write_round(page, next, holds[round], "");
      page = next;
    end
    next = push_fresh();
    late_write_round(page, next, 10, "apb");
    page = next;
    next = push_fresh();
    late_write_round(page, next, 10, "core");
    drain(20000);
  endtask

  // fence request and release around host writes
  task automatic run_completion();
    pme_descriptor group[$];
    bit [31:0] handled;
    longint start;
    light_traffic();
    completion_fence_edge();
    completion_steady_writes();

    host.rate_percent = 20;
    completions.hold = 1'b1;
    for (int i = 0; i < 2 * int'(lanes); i++)
      group.push_back(push_fresh());
    wait_copied(group, 20000);
    host.rate_percent = 0;
    cycles(100);

    // writes while the fence requests wait to be taken
    foreach (group[i])
      for (int j = 0; j < 6; j++)
        host.push({group[i].source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
    cycles(pick(0, 8));

    // writes in the cycles right after each fence request is taken, which are not merged
    completions.hold_releases = 1'b1;
    completions.hold = 1'b0;
    completions.ready_percent = 100;
    start = cycle;
    handled = '0;
    while ($countones(handled) < group.size() && cycle - start < 10000) begin
      foreach (group[i])
        if (!handled[i] && group[i].fence_taken >= 0) begin
          handled[i] = 1'b1;
          for (int j = 0; j < 4; j++)
            host.push({group[i].source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
        end
      cycles(1);
    end
    while (host.directed.size() > 0 || host.valid)
      cycles(1);
    cycles(100);
    completions.hold_releases = 1'b0;
    drain(20000);

    // slots reused behind slow and held releases
    completions.ready_percent = 15;
    host.rate_percent = 20;
    fork
      host_bursts(30);
    join_none
    for (int i = 0; i < SLOTS_PER_LANE * int'(lanes) + 8; i++)
      void'(push_fresh());
    fork
      for (int round = 0; round < 8; round++) begin
        cycles(pick(100, 300));
        completions.hold_releases = 1'b1;
        cycles(pick(50, 150));
        completions.hold_releases = 1'b0;
      end
    join_none
    drain(40000);
    disable fork;
    completions.hold_releases = 1'b0;
    host.pause = 1'b0;

    completion_late_writes();
  endtask

  // swap, chain through a spare page, self copy and a bystander behind them
  task automatic run_overlap();
    page_t pool[5];
    light_traffic();
    source.latency_min = 10;
    source.latency_max = 120;
    host.rate_percent = 30;
    host.bystanders.push_back(fresh_page());
    fork
      host_bursts(60);
      ready_follows_valid(20);
    join_none
    for (int round = 0; round < 2; round++) begin
      page_t one;
      page_t two;
      page_t spare;
      page_t three;
      one = fresh_page();
      two = fresh_page();
      void'(push(one, two));
      void'(push(two, one));
      one = fresh_page();
      two = fresh_page();
      spare = fresh_page();
      void'(push(one, spare));
      void'(push(two, one));
      void'(push(spare, two));
      three = fresh_page();
      void'(push(three, three));
      void'(push_fresh());
    end
    drain(20000);
    foreach (pool[i])
      pool[i] = fresh_page();
    host.rate_percent = 30;
    for (int i = 0; i < 12; i++)
      void'(push(pool[pick(0, 4)], pool[pick(0, 4)]));
    void'(push_fresh());
    drain(30000);
  endtask

  // read and write error responses
  task automatic run_errors();
    pme_descriptor descriptor;
    light_traffic();
    source.latency_min = 20;
    source.latency_max = 80;
    host.rate_percent = 20;
    fork
      host_bursts(40);
    join_none
    for (int i = 0; i < 4; i++) begin
      descriptor = push_fresh();
      if (fault == "no_errors")
        continue;
      case (i)
        0: source.error_line[descriptor.source_line(5)] = 2'd2;
        1: destination.error_page[descriptor.destination] = 2'd3;
        2: source.error_line[descriptor.source_line(63)] = 2'd3;
        default: destination.error_page[descriptor.destination] = 2'd2;
      endcase
    end
    for (int i = 0; i < 2 * int'(lanes); i++)
      void'(push_fresh());
    drain(20000);
    source.error_percent = fault == "no_errors" ? 0 : 1;
    destination.error_percent = fault == "no_errors" ? 0 : 1;
    host.rate_percent = 20;
    for (int i = 0; i < 2 * int'(lanes); i++)
      void'(push_fresh());
    drain(20000);
    source.error_percent = 0;
    destination.error_percent = 0;
    if (model.error_releases < 4)
      fail("errors", $sformatf("only %0d releases carried an error", model.error_releases));
  endtask

  // core reset alone in mid-traffic, then with a full queue
  task automatic run_reset_core();
    int accepted_before;
    int filled;
    longint start;
    bit [31:0] status;
    light_traffic();
    source.latency_min = 20;
    source.latency_max = 80;
    source.ready_percent = 80;
    destination.data_ready_percent = 80;
    host.rate_percent = 30;
    fork
      host_bursts(40);
    join_none
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 2 * int'(lanes); i++)
        void'(push_fresh());
      cycles(pick(150, 900));
      core_reset_pulse(1'b1);
      pclk_cycles(10);
      expect_register(12'h00c, model.releases, "PAGES after core reset");
      expect_register(12'h010, model.error_releases, "ERRORS after core reset");
      host.rate_percent = 30;
    end
    drain(20000);

    // queue filled while the scheduler is stopped
    host.rate_percent = 0;
    set_control(2'b00);
    accepted_before = descriptors.accepted;
    for (int i = 0; i < 262; i++)
      void'(push_fresh());
    start = cycle;
    while (cycle - start < 100) begin
      cycles(1);
      if (desc_ready === 1'b1)
        start = cycle;
    end
    filled = descriptors.accepted - accepted_before + (fault == "queue" ? 10 : 0);
    $display("queue took %0d descriptors", filled);
    if (filled < 256 || filled > 258)
      fail("queue", $sformatf("queue took %0d descriptors", filled));
    pclk_cycles(10);
    register_read(12'h008, status);
    if (int'(status[24:16]) != filled || status[1:0] != 2'b00)
      fail("register value", $sformatf("STATUS reads %08h with %0d descriptors queued", status, filled));
    core_reset_pulse(1'b0);
    pclk_cycles(12);
    register_read(12'h008, status);
    if (status[24:16] != 9'(descriptors.accepted - accepted_before - filled) || status[0])
      fail("register value", $sformatf("STATUS reads %08h after the core reset dropped the queue", status));
    set_control(2'b01);
    drain(20000);

    // Core reset alone k pclk cycles after ENABLE is written, in each cycle
    // of the crossing that copies CTRL into the core. The core must follow
    // the value written once the reset ends.
    for (int k = 0; k <= 8; k++)
      for (int enable = 0; enable <= 1; enable++) begin
        pme_descriptor descriptor;
        set_control(enable ? 2'b00 : 2'b01);
        register_write(12'h004, 32'(enable));
        pclk_cycles(k);
        core_reset_pulse(1'b0);
        if (fault == "enable_lost" && enable)
          register_write(12'h004, 32'h0);
        descriptor = push_fresh();
        if (enable) begin
          wait_started(descriptor, 600);
          if (descriptor.lane < 0)
            fail("core reset", $sformatf("no descriptor started within 600 cycles of a core reset %0d pclk cycles after ENABLE was set",
                 k));
        end
        else
          check_stopped($sformatf("core reset %0d pclk cycles after ENABLE was cleared", k));
        set_control(2'b01);
        drain(5000);
      end
  endtask

  // after a reset of CTRL no descriptor starts until ENABLE is written again
  task automatic check_stopped(string context_name);
    int waiting;
    cycles(150);
    waiting = not_started();
    if (fault == "enable_kept")
      register_write(12'h004, 32'h1);
    cycles(300);
    if (not_started() < waiting)
      fail("register reset", $sformatf("%s: %0d descriptors started with ENABLE reset", context_name,
           waiting - not_started()));
  endtask

  task automatic run_reset_apb();
    bit [31:0] value;
    int unsigned accepted_before;
    int unsigned released_before;
    light_traffic();
    source.latency_min = 20;
    source.latency_max = 80;
    host.rate_percent = 20;
    fork
      host_bursts(80);
    join_none

    // APB reset alone, k pclk cycles after a CTRL write
    for (int k = 0; k <= 8; k++) begin
      set_control(2'b00);
      for (int i = 0; i < 2; i++)
        void'(push_fresh());
      register_write(12'h004, 32'h1);
      pclk_cycles(k);
      released_before = model.releases;
      apb_reset_pulse();

      // the core keeps its counts, and the copy in pclk is at most 8 cycles old
      register_read(12'h00c, value);
      if (value < released_before || value > model.releases)
        fail("register value", $sformatf("PAGES reads %0d first after an APB reset, %0d to %0d taken", value,
             released_before, model.releases));
      expect_register(12'h004, 32'h0, $sformatf("CTRL after APB reset %0d cycles after its write", k));
      void'(push_fresh());
      pclk_cycles(8);
      check_stopped($sformatf("APB reset %0d cycles after a CTRL write", k));
      accepted_before = model.releases;
      pclk_cycles(9);
      register_read(12'h00c, value);
      if (value < accepted_before || value > model.releases)
        fail("register value", $sformatf("PAGES reads %0d after an APB reset, %0d to %0d taken", value,
             accepted_before, model.releases));
      set_control(2'b01);
    end
    drain(20000);

    // A CTRL write whose setup phase comes in the first or second cycle after
    // the release waits for apb_pready, and must then take effect.
    for (int k = 0; k <= 2; k++) begin
      apb_reset_pulse();
      pclk_cycles(k);
      register_write(12'h004, 32'h1);
      expect_register(12'h004, 32'h1, $sformatf("CTRL written from %0d cycles after an APB reset", k));
    end
    pclk_cycles(9);

    // both resets together
    for (int k = 0; k <= 4; k++) begin
      host.rate_percent = 20;
      for (int i = 0; i < 2; i++)
        void'(push_fresh());
      cycles(pick(100, 400));
      register_write(12'h004, 32'h3);
      pclk_cycles(k);
      assert_apb_reset();
      assert_core_reset(1'b1);
      offer_in_reset();
      pclk_cycles(3);
      release_apb_reset();

      // the core reset asserts up to a few core cycles later, and lasts 40 ns too
      while ($realtime - core_asserted < 40.0)
        @(posedge clk_core);
      release_core_reset();
      $display("both resets: core reset for %0.2f ns", $realtime - core_asserted);
      expect_register(12'h004, 32'h0, $sformatf("CTRL after both resets %0d cycles after its write", k));
      expect_register(12'h00c, 32'h0, "PAGES after both resets");
      expect_register(12'h010, 32'h0, "ERRORS after both resets");
      void'(push_fresh());
      check_stopped($sformatf("both resets %0d cycles after a CTRL write", k));
      set_control(2'b01);
    end
    drain(20000);
  endtask

  task automatic run_latency();
    light_traffic();
    source.latency_min = 120;
    source.latency_max = 120;
    host.rate_percent = 0;
    for (int i = 0; i < 6 * int'(lanes); i++)
      void'(push_fresh());
    measure(1000, 20, "long_latency_", 1'b0);
  endtask

  // The release timer runs on the shared gated clock, and a release is
  // offered on one of its ticks, eight cycles apart. With CLOCK_FORCE set the
  // gate never closes, so every release falls on the same phase of the cycle
  // count, however long the engine idles between pages. A gate that closes
  // in the idle gaps shifts the phase by the cycles it was off.
  task automatic registers_clock_force();
    int phases[$];
    string text;
    set_control(fault == "clock_force" ? 2'b01 : 2'b11);
    host.rate_percent = 0;
    completions.ready_percent = 100;
    for (int round = 0; round < 6; round++) begin
      pme_descriptor descriptor;
      drain(5000);
      cycles(40 + 13 * round);
      descriptor = push_fresh();
      drain(5000);
      if (descriptor.release_offered < 0) begin
        fail("clock force", $sformatf("%s never released", descriptor.name()));
        continue;
      end
      phases.push_back(int'(descriptor.release_offered % 8));
    end
    text = "";
    foreach (phases[i])
      text = {text, $sformatf(" %0d", phases[i])};
    $display("clock force: releases offered at cycle phases%s (cycle count modulo 8)", text);
    foreach (phases[i])
      if (phases[i] != phases[0]) begin
        fail("clock force", $sformatf("releases at phases%s with CLOCK_FORCE set, so the shared clock stopped while idle",
             text));
        break;
      end
    set_control(2'b01);
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] identity;
    bit [11:0] unmapped[7];
    pme_descriptor group[$];
    int waiting;
    longint start;
    light_traffic();
    host.rate_percent = 0;

    // CTRL and the ignored address bits
    register_read(12'h000, identity);
    register_write(12'h004, 32'hffff_ffff);
    expect_register(12'h004, 32'h3, "CTRL after writing all ones");
    register_write(12'h007, 32'h0);
    expect_register(12'h004, 32'h0, "CTRL written at offset 007");
    expect_register(12'h005, 32'h0, "CTRL read at offset 005");

    // read-only registers ignore writes
    register_write(12'h000, 32'h1234_5678);
    register_write(12'h008, 32'hffff_ffff);
    register_write(12'h00c, 32'hffff_ffff);
    register_write(12'h010, 32'hffff_ffff);
    expect_register(12'h000, identity, "ID after a write");
    expect_register(12'h008, 32'h0000_0002, "STATUS after a write");
    expect_register(12'h00c, 32'h0, "PAGES after a write");
    expect_register(12'h010, 32'h0, "ERRORS after a write");

    // unmapped offsets
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      register_read(unmapped[i], value, 1'b1);
      if (value != 0)
        fail("register value", $sformatf("unmapped offset %03h reads %08h", unmapped[i], value));
      register_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    expect_register(12'h004, 32'h0, "CTRL after writes to unmapped offsets");

    // no descriptor starts while ENABLE is 0
    for (int i = 0; i < 5; i++)
      group.push_back(push_fresh());
    cycles(400);
    if (not_started() != 5)
      fail("register value", "descriptors started with ENABLE 0");
    pclk_cycles(2);
    expect_register(12'h008, 32'h0005_0000, "STATUS with five descriptors queued");
    register_write(12'h004, 32'h1);
    start = cycle;
    foreach (group[i])
      wait_started(group[i], 600);
    waiting = 0;
    foreach (group[i])
      if (group[i].lane < 0)
        waiting++;
    if (waiting != 0)
      fail("register value", $sformatf("%0d descriptors did not start within 600 cycles of ENABLE", waiting));
    else
      $display("ENABLE: five descriptors started %0d cycles after the write", cycle - start);
    pclk_cycles(4);
    register_read(12'h008, value);
    if (!value[0] || value[15:8] == 0 || int'(value[15:8]) > SLOTS_PER_LANE * int'(lanes) ||
        value[1] != (value[24:16] == 0))
      fail("register value", $sformatf("STATUS reads %08h while copying", value));
    drain(10000);

    // every gate held on
    registers_clock_force();
    set_control(2'b11);
    host.rate_percent = 20;
    fork
      host_bursts(20);
    join_none
    for (int i = 0; i < int'(lanes); i++)
      void'(push_fresh());
    drain(10000);
    set_control(2'b01);

    // clearing ENABLE lets started slots finish
    group.delete();
    for (int i = 0; i < 24; i++)
      group.push_back(push_fresh());
    wait_started(group[3], 2000);
    set_control(2'b00);
    check_stopped("ENABLE cleared");
    start = cycle;
    while (cycle - start < 10000) begin
      bit busy;
      busy = 1'b0;
      foreach (model.active[i])
        if (model.active[i].lane >= 0)
          busy = 1'b1;
      if (!busy)
        break;
      cycles(1);
    end
    pclk_cycles(10);
    register_read(12'h008, value);
    if (value[0] || value[15:8] != 0 || value[24:16] != 9'(not_started()))
      fail("register value", $sformatf("STATUS reads %08h with %0d descriptors queued and no slot busy",
           value, not_started()));
    set_control(2'b01);
    host.rate_percent = 0;
  endtask

  // Every slot in use

  // Pages are loaded one at a time until every slot of every lane holds one.
  // Each of the first lines of a page gets one host write as soon as its
  // read request has been seen, so that the copy write must carry it.
  task automatic slots_fill(ref pme_descriptor group[$]);
    int per_lane[4];
    for (int i = 0; i < SLOTS_PER_LANE * int'(lanes); i++) begin
      pme_descriptor descriptor;
      longint start;
      int written;
      descriptor = push_fresh();
      group.push_back(descriptor);
      start = cycle;
      written = 0;
      while (written < 8 && cycle - start < 3000) begin
        if (lines_issued(descriptor) > written) begin
          host.push({descriptor.source, 6'(lines_issued(descriptor) - 1), 6'd0}, random_line(),
                    random_strobes());
          written = lines_issued(descriptor);
        end
        cycles(1);
      end
      if (descriptor.first_read < 0)
        fail("slots", $sformatf("%s not started with %0d slots loaded", descriptor.name(), i));
    end
    foreach (per_lane[lane])
      per_lane[lane] = 0;
    foreach (group[i])
      if (group[i].lane >= 0)
        per_lane[group[i].lane]++;
    for (int lane = 0; lane < int'(lanes); lane++)
      if (per_lane[lane] != SLOTS_PER_LANE + (fault == "slots_count" ? 1 : 0))
        fail("slots", $sformatf("lane %0d holds %0d pages with every slot loaded", lane, per_lane[lane]));
    wait_copied(group, 20000);
  endtask

  // Bursts of every size from one to 136 host writes on each lane, behind a
  // stalled write port, each drained before the next. The first lines of a
  // burst free their bank entries while the port is stalled, so only the
  // largest bursts fill the bank. The first write of a burst goes alone to
  // its lane, which then has nothing else to merge.
  //
  // Every lane then holds up to a full bank of merged lines for the shared
  // write path, which carries one line a cycle, so once the port is ready
  // again the merge-backs must leave in consecutive cycles, as many as the
  // banks held. The port stays held for 50 cycles after the last host write,
  // so that the merge-backs have been decided; the specification bounds
  // only the bank write, nine cycles after the tap's port register.
  task automatic slots_bank_sweep(pme_descriptor group[$]);
    pme_descriptor lane_pages[4][$];
    int next_line[4];
    int bursts_in_row;
    int largest;
    foreach (group[i])
      if (group[i].lane >= 0)
        lane_pages[group[i].lane].push_back(group[i]);
    foreach (next_line[lane])
      next_line[lane] = 0;
    host.expect_full = 1'b1;
    bursts_in_row = 0;
    largest = 0;
    for (int size = 1; size <= 136; size++) begin
      int target;
      int low_cycles;
      int backlog;
      int run;
      int beats;
      bit streaming;
      longint start;
      target = int'(model.merge_back_count) + size * int'(lanes) + (fault == "bank_sweep" ? 1 : 0);
      destination.stop = 1'b1;
      cycles(2);
      for (int i = 0; i < size; i++) begin
        for (int lane = 0; lane < int'(lanes); lane++) begin
          pme_descriptor page;
          int line;
          line = next_line[lane] % (PAGE_LINES * lane_pages[lane].size());
          next_line[lane]++;
          page = lane_pages[lane][line / PAGE_LINES];
          host.push({page.source, 6'(line % PAGE_LINES), 6'd0}, random_line(), random_strobes());
        end
        if (i == 0)
          cycles(12);
      end
      low_cycles = 0;
      while ((host.directed.size() > 0 || host.valid) && low_cycles < 50) begin
        cycles(1);
        low_cycles = host_wr_ready !== 1'b1 ? low_cycles + 1 : 0;
      end
      cycles(50);
      destination.stop = 1'b0;
      start = cycle;
      backlog = int'(lanes) * (size < BANK_LINES ? size : BANK_LINES);
      beats = destination.data_count;
      run = 0;
      streaming = 1'b1;
      while ((host.directed.size() > 0 || host.valid || int'(model.merge_back_count) < target) &&
             cycle - start < 4000) begin
        cycles(1);
        if (destination.data_count != beats && streaming)
          run += destination.data_count - beats;
        else if (run > 0)
          streaming = 1'b0;
        beats = destination.data_count;
        destination.stop = fault == "write_rate" && size == 64 && run == 20;
      end
      destination.stop = 1'b0;
      if (run < backlog)
        fail("write rate", $sformatf("%0d merge-backs in consecutive cycles after the write port was held off, %0d merged lines were waiting",
             run, backlog));
      else begin
        bursts_in_row++;
        if (backlog > largest)
          largest = backlog;
      end
      if (int'(model.merge_back_count) < target) begin
        fail("bank sweep", $sformatf("%0d merge-backs missing 4000 cycles after a burst of %0d host writes on each lane",
             target - int'(model.merge_back_count), size));
        break;
      end
      cycles(20);
    end
    host.expect_full = 1'b0;
    $display("bank sweep: bursts of 1 to 136 host writes on each lane, %0d merge-backs", model.merge_back_count);
    $display("write rate: the merge-backs of %0d bursts left in consecutive cycles, up to %0d of them",
             bursts_in_row, largest);
  endtask

  // With every fence request waiting, the port serves the slots in turn, so
  // no release may come ahead of a fence request that waits.
  task automatic slots_completion_turns(pme_descriptor group[$]);
    longint opened;
    longint start;
    string order;
    int shown;
    pme_descriptor first;
    pme_descriptor late;
    completions.ready_percent = 50;
    completions.hold = 1'b0;
    opened = cycle;
    start = cycle;
    foreach (group[i])
      while (group[i].release_taken < 0 && cycle - start < 20000)
        cycles(1);
    first = null;
    late = null;
    foreach (group[j])
      foreach (group[k])
        if (j != k && group[j].release_offered >= 0 && group[k].fence_offered >= 0 &&
            group[j].release_offered - longint'(fault == "turns" ? 100 : 0) < group[k].fence_offered &&
            (first == null || group[j].release_offered < first.release_offered)) begin
          first = group[j];
          late = group[k];
        end
    if (first != null)
      fail("completion turns", $sformatf("release of %s (slot %0d) offered in cycle %0d, fence request of %s (slot %0d) waiting since cycle %0d offered in cycle %0d",
           first.name(), first.slot, first.release_offered, late.name(), late.slot, opened,
           late.fence_offered));
    order = "";
    shown = 0;
    for (longint when = opened - 1; when < cycle && shown < 30; when++)
      foreach (group[i]) begin
        if (group[i].fence_offered == when || (when == opened - 1 && group[i].fence_offered < opened)) begin
          order = {order, $sformatf(" F%0d", group[i].slot)};
          shown++;
        end
        if (group[i].release_offered == when) begin
          order = {order, $sformatf(" R%0d", group[i].slot)};
          shown++;
        end
      end
    $display("completion turns: first records after the port opened:%s", order);
  endtask

  // The fence requests are held until the bank sweep is over. A freed slot
  // that kept its lane busy would show in the start latency of lone pages.
  task automatic run_slots();
    pme_descriptor group[$];
    light_traffic();
    host.rate_percent = 0;
    completions.hold = 1'b1;
    slots_fill(group);
    slots_bank_sweep(group);
    slots_completion_turns(group);
    drain(20000);
    lanes_start_latency();
  endtask

  // Throughput runs

  // fewest entries of a sorted list in any window of length cycles from first to last
  function automatic void fewest_in_window(longint times[$], longint first, longint last, longint length,
                                           output int fewest, output longint at);
    int low;
    int high;
    fewest = -1;
    at = first;
    low = 0;
    high = 0;
    for (longint start = first; start + length <= last; start++) begin
      while (low < times.size() && times[low] < start)
        low++;
      while (high < times.size() && times[high] < start + length)
        high++;
      if (fewest < 0 || high - low < fewest) begin
        fewest = high - low;
        at = start;
      end
    end
  endfunction

  function automatic int count_between(longint times[$], longint first, longint last);
    int count;
    count = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] < last)
        count++;
    return count;
  endfunction

  function automatic bit lane_supplied(int lane);
    if (not_started() > 0 || model.planned.size() > 0)
      return 1'b1;
    foreach (model.active[i])
      if (model.active[i].lane == lane && model.active[i].read_issued != '1)
        return 1'b1;
    return 1'b0;
  endfunction

  // Host writes in every cycle to lane 1 for 9,000 cycles, each to one line
  // of a started page, drawn for each page, with random strobes. The storm
  // moves to another started page of the lane once the fence request of its
  // page has been taken. Depending on the line drawn, the writes are dropped
  // while it waits to be read, merged while it is copied, or drained by
  // merge-backs once it is done. The queue is kept filled, so
  // that every lane has lines to read throughout. Every lane must copy at
  // least 100 lines in every window of 2,000 cycles.
  //
  // The storm writes one line of each page it visits, so no bank comes near
  // its 128 lines, and every low ready is a hole: at most three in any six
  // cycles.
  task automatic run_storm();
    int unsigned reads_before[4];
    int unsigned starved[4];
    int unsigned accepted_before;
    int unsigned moves_before;
    int unsigned idle_before;
    int unsigned low_ready;
    int unsigned hole_faults;
    longint first_hole_fault;
    bit [HOLE_WINDOW-1:0] recent_low;
    bit low;
    int unsigned rready_low_run;
    int unsigned rready_low_longest;
    longint rready_low_at;
    longint length;
    longint window;
    longint start;
    longint stop;
    bit reading;
    drain(30000);
    light_traffic();
    // Both ports answer from the cycle after the one they are due, so these
    // offer each R beat 8 to 30 cycles after its AR and each response 1 to 4
    // after its W beat.
    source.latency_min = 7;
    source.latency_max = 29;
    destination.latency_min = 0;
    destination.latency_max = 3;
    completions.ready_percent = 100;
    host.rate_percent = 0;
    fence_on_accept = 1'b1;
    if (!$value$plusargs("storm_cycles=%d", length))
      length = 9000;
    window = 2000;
    if (lanes < 2) begin
      fail("storm", "the storm needs a lane 1");
      return;
    end
    foreach (reads_before[lane]) begin
      reads_before[lane] = model.lane_reads[lane];
      starved[lane] = 0;
    end
    for (int i = 0; i < 32; i++)
      void'(push_fresh());

    // every lane reading
    start = cycle;
    reading = 1'b0;
    while (!reading && cycle - start < 3000) begin
      cycles(1);
      reading = 1'b1;
      for (int lane = 0; lane < int'(lanes); lane++)
        if (model.lane_reads[lane] == reads_before[lane])
          reading = 1'b0;
    end
    if (!reading) begin
      fail("storm", "not every lane read within 3000 cycles");
      return;
    end

    foreach (model.copy_times[lane])
      model.copy_times[lane].delete();
    model.keep_times = 1'b1;
    accepted_before = host.accepted;
    moves_before = host.storm_moves;
    idle_before = host.storm_idle;
    low_ready = 0;
    hole_faults = 0;
    recent_low = '0;
    rready_low_run = 0;
    rready_low_longest = 0;
    rready_low_at = 0;
    host.storm_lane = 1;
    start = cycle + 1;
    stop = start + length;
    while (cycle < stop) begin
      if (not_started() + model.planned.size() < 8 && fault != "storm_supply")
        void'(push_fresh());
      for (int lane = 0; lane < int'(lanes); lane++)
        if (!lane_supplied(lane))
          starved[lane]++;
      cycles(1);
      if (src_rready !== 1'b1 && src_rvalid === 1'b1)
        rready_low_run++;
      else
        rready_low_run = 0;
      if (rready_low_run > rready_low_longest) begin
        rready_low_longest = rready_low_run;
        rready_low_at = cycle;
      end
      low = host_wr_ready !== 1'b1 || (fault == "storm_holes" && cycle % 6 < 4);
      low_ready += int'(low);
      recent_low = {recent_low[HOLE_WINDOW-2:0], low};
      if ($countones(recent_low) > HOLES_PER_WINDOW) begin
        if (hole_faults == 0)
          first_hole_fault = cycle;
        hole_faults++;
      end
    end
    host.storm_lane = -1;
    model.keep_times = 1'b0;

    for (int lane = 0; lane < int'(lanes); lane++) begin
      int fewest;
      longint at;
      fewest_in_window(model.copy_times[lane], start, stop, window, fewest, at);
      $display("storm: lane %0d copied %0d lines in %0d cycles, %0d in its worst window of %0d (cycles %0d to %0d)",
               lane, count_between(model.copy_times[lane], start, stop), length, fewest, window, at,
               at + window - 1);
      if (fewest < 100)
        fail("storm", $sformatf("lane %0d copied %0d lines in the %0d cycles from cycle %0d, while the host wrote lane 1 in every cycle",
             lane, fewest, window, at));
      if (starved[lane] > 0)
        fail("storm", $sformatf("lane %0d had no line left to read in %0d cycles of the storm", lane, starved[lane]));
    end
    $display("storm: %0d host writes accepted in %0d cycles on %0d pages of lane 1, %0d cycles without a page to write, host_wr_ready low in %0d cycles",
             host.accepted - accepted_before, length, host.storm_moves - moves_before,
             host.storm_idle - idle_before, low_ready);
    $display("storm: src_rready low for at most %0d cycles in a row while a beat was offered, ending in cycle %0d",
             rready_low_longest, rready_low_at);
    if (rready_low_longest > RREADY_LOW_LIMIT)
      fail("storm", $sformatf("src_rready low for %0d cycles in a row while a beat was offered, ending in cycle %0d",
           rready_low_longest, rready_low_at));
    if (host.storm_moves - moves_before > 100)
      fail("storm", $sformatf("the storm visited %0d pages, so a bank may have filled", host.storm_moves - moves_before));
    if (hole_faults > 0)
      fail("storm", $sformatf("host_wr_ready low in more than %0d of %0d cycles in %0d windows, the first ending in cycle %0d",
           HOLES_PER_WINDOW, HOLE_WINDOW, hole_faults, first_hole_fault));
    drain(30000);
    fence_on_accept = 1'b0;
  endtask

  // Every read answered exactly 72 cycles after its AR handshake, the
  // longest latency at which the specification asks for the full rate of
  // one read every five cycles. The steady span runs from 100 cycles after
  // the last lane's first R beat until the last descriptor starts or a lane
  // runs out of lines, whichever comes first. Over the span each lane must
  // get one R beat and write one copy for every five cycles, less one line
  // for the ends of the span. In every window of 1,000 cycles inside it a
  // lane must get 200 R beats and write 200 copies, less one line, because
  // the lanes share the AR port and the write path, so a lane's read or
  // write can move by a cycle without any loss of rate.
  task automatic run_read_rate();
    pme_descriptor group[$];
    int latency;
    int fastest;
    int slowest;
    int late;
    longint window;
    longint start;
    longint stop;
    longint first_beat;
    bit ready;
    bit dry;
    drain(30000);
    light_traffic();
    if (!$value$plusargs("read_latency=%d", latency))
      latency = 72;
    window = 1000;
    source.exact_latency = fault == "read_latency" ? latency - 1 : latency;
    source.oldest_first = 1'b1;
    destination.latency_min = 0;
    destination.latency_max = 3;
    completions.ready_percent = 100;
    host.rate_percent = 0;
    foreach (model.read_times[lane]) begin
      model.read_times[lane].delete();
      model.copy_times[lane].delete();
    end
    model.keep_times = 1'b1;
    for (int i = 0; i < 16 * int'(lanes); i++)
      group.push_back(push_fresh());

    // the last lane's first R beat
    start = cycle;
    ready = 1'b0;
    while (!ready && cycle - start < 3000) begin
      cycles(1);
      ready = 1'b1;
      for (int lane = 0; lane < int'(lanes); lane++)
        if (model.read_times[lane].size() == 0)
          ready = 1'b0;
    end
    if (!ready) begin
      fail("read rate", "not every lane read within 3000 cycles");
      return;
    end
    first_beat = 0;
    for (int lane = 0; lane < int'(lanes); lane++)
      if (model.read_times[lane][0] > first_beat)
        first_beat = model.read_times[lane][0];
    start = first_beat + 100;

    // the end of the supply
    dry = 1'b0;
    while (!dry && cycle - start < 20000) begin
      cycles(1);
      if (not_started() == 0 && model.planned.size() == 0)
        dry = 1'b1;
      for (int lane = 0; lane < int'(lanes); lane++)
        if (!lane_supplied(lane))
          dry = 1'b1;
    end
    stop = cycle;
    if (stop - start < 2 * window)
      fail("read rate", $sformatf("steady span of %0d cycles, too short to judge", stop - start));

    for (int lane = 0; lane < int'(lanes); lane++) begin
      int fewest_reads;
      int fewest_copies;
      int due;
      int reads;
      int copies;
      longint reads_at;
      longint copies_at;
      fewest_in_window(model.read_times[lane], start, stop, window, fewest_reads, reads_at);
      fewest_in_window(model.copy_times[lane], start, stop, window, fewest_copies, copies_at);
      reads = count_between(model.read_times[lane], start, stop);
      due = int'((stop - start) / 5) - 1;
      copies = count_between(model.copy_times[lane], start, stop);
      $display("read rate: lane %0d, %0d cycles of read latency, cycles %0d to %0d: %0d R beats (%0.1f a kcycle), %0d copy writes (%0.1f a kcycle), fewest in a window of %0d cycles %0d R beats (from cycle %0d) and %0d copy writes (from cycle %0d)",
               lane, latency, start, stop - 1, reads, 1000.0 * reads / (stop - start), copies,
               1000.0 * copies / (stop - start), window, fewest_reads, reads_at, fewest_copies, copies_at);
      if (reads < due || copies < due)
        fail("read rate", $sformatf("lane %0d got %0d R beats and wrote %0d copies in the %0d cycles from cycle %0d, %0d due, with reads answered after %0d cycles",
             lane, reads, copies, stop - start, start, due, latency));
      if (fewest_reads < 199 || fewest_copies < 199)
        fail("read rate", $sformatf("lane %0d got %0d R beats in the %0d cycles from cycle %0d and wrote %0d copies in those from cycle %0d, 200 due, with reads answered after %0d cycles",
             lane, fewest_reads, window, reads_at, fewest_copies, copies_at, latency));
    end
    model.keep_times = 1'b0;
    drain(30000);

    // the source kept the latency, and a beat came later only behind another one or a low src_rready
    fastest = 1000000;
    slowest = 0;
    late = 0;
    foreach (group[i])
      for (int line = 0; line < PAGE_LINES; line++) begin
        int taken;
        taken = int'(group[i].return_cycle[line] - group[i].request_cycle[line]);
        if (taken < fastest)
          fastest = taken;
        if (taken > slowest)
          slowest = taken;
        late += int'(taken > latency);
      end
    $display("read rate: R beats %0d to %0d cycles after their AR handshake, %0d of %0d later than %0d",
             fastest, slowest, late, group.size() * PAGE_LINES, latency);
    if (fastest != latency)
      fail("read rate", $sformatf("an R beat came %0d cycles after its AR handshake, %0d set", fastest, latency));
    source.exact_latency = 0;
    source.oldest_first = 1'b0;
  endtask

  // the phase of a lane's places, as the commonest remainder modulo five of its AR handshakes from first to last
  function automatic int lane_phase(int lane, longint first, longint last);
    int count[5];
    int best;
    foreach (count[i])
      count[i] = 0;
    for (int i = 0; i < issue_times[lane].size(); i++)
      if (issue_times[lane][i] >= first && issue_times[lane][i] < last)
        count[int'(issue_times[lane][i] % 5)]++;
    best = 0;
    for (int phase = 1; phase < 5; phase++)
      if (count[phase] > count[best])
        best = phase;
    return best;
  endfunction

  // the lane's latest place at or before the cycle
  function automatic longint place_of(int lane, longint when);
    return when - (when - longint'(read_phase[lane]) + 5) % 5;
  endfunction

  function automatic bit issue_late(int lane, longint when);
    return when % 5 != longint'(read_phase[lane]);
  endfunction

  // The place of every late read of the lane, and the places left without
  // a read. A read in its phase holds its place. A late read takes the
  // latest free place at most 14 cycles before its handshake, because the
  // front end serves later on-time reads of the lane ahead of it. Places
  // are judged up to 15 cycles before last.
  function automatic void place_reads(int lane, longint first, longint last, ref longint late_times[$],
                                      ref longint late_places[$], ref longint missed[$]);
    bit held[longint];
    longint place;
    late_times.delete();
    late_places.delete();
    missed.delete();
    for (int i = 0; i < issue_times[lane].size(); i++)
      if (!issue_late(lane, issue_times[lane][i]))
        held[issue_times[lane][i]] = 1'b1;
    for (int i = 0; i < issue_times[lane].size(); i++)
      if (issue_late(lane, issue_times[lane][i])) begin
        longint handshake;
        handshake = issue_times[lane][i];
        place = place_of(lane, handshake);
        while (place >= handshake - 14 && held.exists(place))
          place -= 5;
        if (place < handshake - 14)
          place = place_of(lane, handshake);
        held[place] = 1'b1;
        if (handshake >= first - 15 && handshake < last + 15) begin
          late_times.push_back(handshake);
          late_places.push_back(place);
        end
      end
    place = place_of(lane, first + 4);
    while (place + 15 <= last) begin
      if (!held.exists(place))
        missed.push_back(place);
      place += 5;
    end
  endfunction

  function automatic void missed_places(int lane, longint first, longint last, ref longint places[$]);
    longint late_times[$];
    longint late_places[$];
    place_reads(lane, first, last, late_times, late_places, places);
  endfunction

  function automatic int missed_reads(int lane, longint first, longint last, output longint first_missed);
    longint places[$];
    missed_places(lane, first, last, places);
    first_missed = places.size() > 0 ? places[0] : -1;
    return places.size();
  endfunction

  // Every window of length cycles from first to last must hold one AR
  // handshake for each of its places, less its missed places, less the late
  // reads whose place is inside and handshake after it, plus those whose
  // place is before it and handshake inside. No window ends in the last 15
  // cycles, where a place may still see its late read.
  function automatic void issue_windows(int lane, longint first, longint last, longint length,
                                        output int fewest, output longint at, output int wrong_windows,
                                        output longint wrong_at, output int wrong_count, output int wrong_due,
                                        output int wrong_missed, output int wrong_in, output int wrong_out);
    longint times[$];
    longint late_times[$];
    longint late_places[$];
    longint missed[$];
    int low;
    int high;
    int missed_low;
    int missed_high;
    int late_low;
    times = issue_times[lane];
    place_reads(lane, first, last, late_times, late_places, missed);
    fewest = -1;
    at = first;
    wrong_windows = 0;
    wrong_at = -1;
    wrong_count = 0;
    wrong_due = 0;
    wrong_missed = 0;
    wrong_in = 0;
    wrong_out = 0;
    low = 0;
    high = 0;
    missed_low = 0;
    missed_high = 0;
    late_low = 0;
    for (longint start = first; start + length + 15 <= last; start++) begin
      int due;
      int come_in;
      int go_out;
      while (high < times.size() && times[high] < start + length)
        high++;
      while (low < times.size() && times[low] < start)
        low++;
      while (missed_high < missed.size() && missed[missed_high] < start + length)
        missed_high++;
      while (missed_low < missed.size() && missed[missed_low] < start)
        missed_low++;
      while (late_low < late_times.size() && late_times[late_low] < start)
        late_low++;
      come_in = 0;
      go_out = 0;
      for (int i = late_low; i < late_times.size() && late_times[i] < start + length + 15; i++) begin
        if (late_places[i] < start)
          come_in++;
        if (late_times[i] >= start + length && late_places[i] < start + length)
          go_out++;
      end
      due = int'(length / 5) - (missed_high - missed_low) - go_out + come_in;
      if (fewest < 0 || high - low < fewest) begin
        fewest = high - low;
        at = start;
      end
      if (high - low != due) begin
        if (wrong_windows == 0) begin
          wrong_at = start;
          wrong_count = high - low;
          wrong_due = due;
          wrong_missed = missed_high - missed_low;
          wrong_in = come_in;
          wrong_out = go_out;
        end
        wrong_windows++;
      end
    end
  endfunction

  function automatic int late_reads(int lane, longint first, longint last);
    int count;
    count = 0;
    for (int i = 0; i < issue_times[lane].size(); i++)
      if (issue_times[lane][i] >= first && issue_times[lane][i] < last && issue_late(lane, issue_times[lane][i]))
        count++;
    return count;
  endfunction

  // Lane n's places come 2n cycles after lane 0's, modulo five
  function automatic void check_phases(string shape, longint first, longint last);
    for (int lane = 0; lane < int'(lanes); lane++)
      read_phase[lane] = (lane_phase(lane, first, last) + int'(fault == "read_phase" && lane == int'(lanes) - 1)) % 5;
    for (int lane = 1; lane < int'(lanes); lane++)
      if ((read_phase[lane] - read_phase[0] + 5) % 5 != (2 * lane) % 5)
        fail("read issue", $sformatf("%s: lane %0d reads at phase %0d and lane 0 at phase %0d, %0d cycles apart modulo five where %0d are due",
             shape, lane, read_phase[lane], read_phase[0], (read_phase[lane] - read_phase[0] + 5) % 5, (2 * lane) % 5));
  endfunction

  // most entries of a sorted list in any window of length cycles
  function automatic int most_within(longint times[$], longint length, output longint at);
    int most;
    int low;
    most = 0;
    at = -1;
    low = 0;
    for (int high = 0; high < times.size(); high++) begin
      while (times[low] <= times[high] - length)
        low++;
      if (high - low + 1 > most) begin
        most = high - low + 1;
        at = times[high];
      end
    end
    return most;
  endfunction

  function automatic void end_read_shape();
    model.keep_times = 1'b0;
    keep_issues = 1'b0;
    source.keep_offers = 1'b0;
    source.oldest_first = 1'b0;
    source.latency_bound = 0;
    source.beat_limit = 0;
    source.ready_percent = 100;
    foreach (source.lane_latencies[lane]) begin
      source.lane_latencies[lane].delete();
      source.flood_latencies[lane].delete();
      source.flood_armed[lane] = 1'b0;
    end
    watch_stalls = 1'b0;
    destination.stop = 1'b0;
  endfunction

  // Two lanes started in one phase of five, and a third with the flood's
  // burst. The second page is pushed so that, at the first page's start
  // latency, its first read comes one cycle after one of the first lane's.
  // Release 2.3 then kept both lanes' decisions in one phase for good, and
  // the second lane's read waited a cycle at src_ar every time. A read
  // starting in exactly the first lane's cycle moved that lane away instead.
  task automatic phase_pair_start(ref pme_descriptor group[$], output int pair[2], output int burst_lane);
    pme_descriptor descriptor;
    longint pushed;
    longint lead;
    longint first_read;
    burst_lane = -1;
    if (lanes < 3) begin
      fail("read shape", "phase: the case needs three lanes");
      return;
    end

    // the pair
    for (int turn = 0; turn < 2; turn++) begin
      if (turn == 1)
        while ((cycle + lead - first_read) % 5 != 1)
          cycles(1);
      pushed = cycle;
      descriptor = push_fresh();
      group.push_back(descriptor);
      wait_started(descriptor, 2000);
      pair[turn] = descriptor.lane;
      if (pair[turn] < 0) begin
        fail("read shape", $sformatf("phase: %s never read", descriptor.name()));
        return;
      end
      if (turn == 0) begin
        first_read = issue_times[pair[0]][0];
        lead = first_read - pushed;
      end
    end
    if (pair[1] == pair[0]) begin
      fail("read shape", $sformatf("phase: both pages of the pair went to lane %0d", pair[0]));
      return;
    end

    // the burst
    descriptor = push_fresh();
    group.push_back(descriptor);
    wait_started(descriptor, 2000);
    burst_lane = descriptor.lane;
    if (burst_lane < 0 || burst_lane == pair[0] || burst_lane == pair[1]) begin
      fail("read shape", $sformatf("phase: the third page went to lane %0d", burst_lane));
      burst_lane = -1;
      return;
    end
    source.lane_latencies[burst_lane].delete();
    for (int turn = 0; turn < 6; turn++)
      source.lane_latencies[burst_lane].push_back(72 - 5 * turn);
    source.latency_turn[burst_lane] = 0;
  endtask


  // Host writes to lines of the lane whose reads are in flight, one a cycle.
  // Every one takes the lane's state-table port ahead of its read issue.
  function automatic bit held_writes(int lane, int count);
    pme_descriptor pages[$];
    foreach (model.active[i])
      if (model.active[i].lane == lane && model.active[i].fence_offered < 0 &&
          model.host_may_write(model.active[i].source) &&
          (model.active[i].read_issued & ~model.active[i].read_returned) != '0)
        pages.push_back(model.active[i]);
    if (pages.size() == 0)
      return 1'b0;
    for (int i = 0; i < count; i++) begin
      bit [63:0] open_lines;
      int line;
      open_lines = pages[i % pages.size()].read_issued & ~pages[i % pages.size()].read_returned;
      line = pick(0, PAGE_LINES - 1);
      while (!open_lines[line])
        line = (line + 1) % PAGE_LINES;
      host.push({pages[i % pages.size()].source, 6'(line), 6'd0}, random_line(), random_strobes());
    end
    return 1'b1;
  endfunction

  // The round robin at src_ar ends at the next phase that no lane owns
  function automatic int port_wait_limit();
    case (lanes)
      2: return 1;
      3: return 2;
      default: return 4;
    endcase
  endfunction

  // Late reads of the lanes other than subject, from first to last. Each
  // must have waited at src_ar behind a late read of subject, so it is at
  // most port_wait_limit() cycles after its place and no further from a
  // late read of subject than that.
  function automatic void check_port_waits(string shape, int subject, longint first, longint last);
    longint subject_late[$];
    int limit;
    int count;
    int worst_wait;
    int worst_distance;
    limit = port_wait_limit();
    for (int i = 0; i < issue_times[subject].size(); i++)
      if (issue_times[subject][i] >= first - 15 && issue_times[subject][i] < last + 15 &&
          issue_late(subject, issue_times[subject][i]))
        subject_late.push_back(issue_times[subject][i]);
    count = 0;
    worst_wait = 0;
    worst_distance = 0;
    for (int lane = 0; lane < int'(lanes); lane++) begin
      longint late_times[$];
      longint late_places[$];
      longint missed[$];
      if (lane == subject)
        continue;
      place_reads(lane, first, last, late_times, late_places, missed);
      foreach (late_times[i]) begin
        int wait_cycles;
        int distance;
        if (late_times[i] < first || late_times[i] >= last)
          continue;
        count++;
        wait_cycles = int'(late_times[i] - late_places[i]);
        distance = -1;
        foreach (subject_late[j]) begin
          longint apart;
          apart = late_times[i] > subject_late[j] ? late_times[i] - subject_late[j] : subject_late[j] - late_times[i];
          if (distance < 0 || apart < distance)
            distance = int'(apart);
        end
        if (wait_cycles > worst_wait)
          worst_wait = wait_cycles;
        if (distance > worst_distance)
          worst_distance = distance;
        if (wait_cycles > limit)
          fail("read issue", $sformatf("%s: lane %0d read in cycle %0d, %0d cycles after its place, where a wait at src_ar behind another lane's late read is at most %0d cycles at %0d lanes",
               shape, lane, late_times[i], wait_cycles, limit, lanes));
        if (distance < 0 || distance > limit)
          fail("read issue", $sformatf("%s: lane %0d read in cycle %0d, %0d cycles after its place, with no late read of lane %0d within %0d cycles",
               shape, lane, late_times[i], wait_cycles, subject, limit));
      end
    end
    $display("read %s: %0d late reads of the lanes other than lane %0d, up to %0d cycles after their place and %0d cycles from a late read of lane %0d, %0d allowed",
             shape, count, subject, worst_wait, worst_distance, subject, limit);
  endfunction

  // the first read of the lane's first page taken from the cycle on
  function automatic longint first_read_after(pme_descriptor group[$], int lane, longint from);
    foreach (group[i])
      if (group[i].lane == lane && group[i].taken >= from)
        return group[i].first_read;
    return -1;
  endfunction

  // lines of the lane's pages taken before the cycle that were read from the given cycle on
  function automatic int lines_left(pme_descriptor group[$], int lane, longint taken_before, longint from);
    int count;
    count = 0;
    foreach (group[i])
      if (group[i].lane == lane && group[i].taken >= 0 && group[i].taken < taken_before)
        foreach (group[i].request_cycle[line])
          if (group[i].request_cycle[line] >= from)
            count++;
    return count;
  endfunction

  // a page of the lane read before the place and after it
  function automatic bit page_open(pme_descriptor group[$], int lane, longint place);
    foreach (group[i])
      if (group[i].lane == lane && group[i].first_read >= 0 && group[i].first_read < place)
        foreach (group[i].request_cycle[line])
          if (group[i].request_cycle[line] > place)
            return 1'b1;
    return 1'b0;
  endfunction

  function automatic string next_page_note(pme_descriptor group[$], int lane, longint place);
    foreach (group[i])
      if (group[i].lane == lane && group[i].first_read > place)
        return $sformatf("next page %s taken in cycle %0d and first read in cycle %0d", group[i].name(),
                         group[i].taken, group[i].first_read);
    return "no later page";
  endfunction

  // Two pages for every lane and a third for every lane but the one that
  // took the last of the first two rounds, so that lane runs dry a page
  // before the others. Pages go to the lanes in turn while slots are free.
  task automatic idle_lane_start(ref pme_descriptor group[$], output int idle_lane);
    int pages[4];
    int last_page;
    idle_lane = -1;
    foreach (pages[lane])
      pages[lane] = 0;
    for (int i = 0; i < 3 * int'(lanes) - 1; i++)
      group.push_back(push_fresh());
    foreach (group[i]) begin
      wait_started(group[i], 2000);
      if (group[i].lane < 0) begin
        fail("read shape", $sformatf("idle: %s never read", group[i].name()));
        return;
      end
      pages[group[i].lane]++;
    end
    last_page = 2 * int'(lanes) - 1;
    idle_lane = group[last_page].lane;
    for (int lane = 0; lane < int'(lanes); lane++)
      if (lane != idle_lane && pages[lane] <= pages[idle_lane]) begin
        fail("read shape", $sformatf("idle: lane %0d took %0d pages and lane %0d %0d, so no lane runs dry first",
             lane, pages[lane], idle_lane, pages[idle_lane]));
        idle_lane = -1;
        return;
      end
  endtask

  // Reads answered within 72 cycles of their AR handshake in nine shapes,
  // with no host writes unless named, each with its own rule in the source:
  //   spaced  ready 1 to 60 cycles after the handshake and offered oldest
  //           first, but never more than three beats of a lane in 12 cycles
  //   random  offered 66 to 72 cycles after it (64 to 72 at four lanes),
  //           oldest first, so up to four beats of a lane come in 12 cycles
  //   burst   the last lane's reads at 72, 68, 64 and 60 cycles in turn,
  //           four of its beats in four cycles every 20, the others' at 70 to 72
  //   wide    offered 45 to 72 cycles after it, oldest first, so five or
  //           more beats of a lane can come in 12 cycles
  //   flood   the last lane's reads at 72, 67, 62, 57, 52 and 47 cycles in
  //           turn, six of its beats due at once every 30, the others' at 70 to 72
  //   phase   the flood's burst on one lane and every other read at 72
  //           cycles, with two of the other lanes started in one phase
  //   held    every read at 72 cycles, and 30 stretches of host writes to
  //           lane 1's lines in flight, one write a cycle, 80 cycles apart:
  //           one to four writes at each of the five offsets to lane 1's
  //           places, then six and eight writes at each offset
  //   idle    every read at 72 cycles, and one lane left with nothing to
  //           read while the others copy, then given a page 5 to 15
  //           cycles after its last read (it reads again some 80 cycles
  //           after that read)
  //   flood_all  every read at 72 cycles, except that the lanes flood in
  //           turn: 6 to 10 reads of a lane answered at 72, 67, 62 and so
  //           on, so that all their beats are due at once, and the next
  //           lane's flood armed 0 to size - 1 cycles after the first read
  //           of the last, so that its beats come due while the last still
  //           drains. A round of the lanes starts again 72 cycles after the
  //           first read of its last flood.
  // A beat may come later than 72 cycles only while the port holds another.
  //
  // The rate is judged at the AR port. The steady span runs from 100 cycles
  // after the last lane's first AR handshake until the last descriptor
  // starts or a lane runs out of lines. We take each lane's phase as the
  // commonest one of its handshakes in the span, and lane n's must be 2n
  // cycles after lane 0's, modulo five. A handshake out of its lane's phase
  // is a late read and belongs to the lane's place before it. A place with
  // no handshake before the next place is missed, and only held reads may
  // miss one. A read of another lane may be late only behind a late read of
  // the held or idle lane, by the port's round robin, and a busy lane's
  // missed place with no line left to read is a gap in the input. Every
  // window of 1,000 cycles inside the span must hold exactly 200 handshakes
  // of a lane, less its missed places and the late reads whose place is in
  // the window and handshake after it, plus those whose place is before the
  // window and handshake in it. R beats and copy writes are judged as in
  // read_rate, less one for every five cycles of spread in the read latency,
  // since the beats move with it.
  //
  // The lock table covers a read for 76 cycles from its place to its R
  // handshake, so we report each read's excess over that cover. A missed
  // place must follow a read of its lane 16 or 17 places earlier whose
  // excess was over six. src_rready may stay low with a beat on offer for
  // more than 20 cycles only while a W beat is taken in every one of them.
  task automatic run_read_shape(string shape);
    pme_descriptor group[$];
    pme_descriptor refill;
    int episode_lengths[$];
    int episode_offsets[$];
    int episode_index[$];
    int episode;
    int held_lane;
    int held_phase;
    int idle_lane;
    int idle_gap;
    int pages_per_lane;
    longint next_episode;
    longint idle_from;
    longint refill_at;
    longint judge_from[4];
    int pair[2];
    int burst_lane;
    int lowest;
    int together;
    int fastest;
    int slowest;
    int need;
    int most;
    int most_lane;
    longint most_at;
    longint window;
    longint start;
    longint stop;
    longint first_issue;
    bit ready;
    bit dry;
    int flood_lane;
    int flood_waiting;
    int flood_size;
    int flood_sizes[$];
    int flood_lanes[$];
    longint flood_starts[$];
    longint flood_next;
    drain(30000);
    light_traffic();
    window = 1000;
    burst_lane = int'(lanes) - 1;
    source.clear_offers();
    source.oldest_first = 1'b1;
    source.latency_bound = 72;
    together = 0;
    held_lane = 1;
    held_phase = -1;
    episode = 0;
    next_episode = -1;
    idle_lane = -1;
    idle_from = -1;
    refill = null;
    refill_at = -1;
    pages_per_lane = 16;
    idle_gap = fault == "idle_supply_late" ? 40 + pick(0, 20) : 5 + pick(0, 10);

    // a beat is offered in the cycle after it is due
    case (shape)
      "spaced": begin
        source.latency_min = 0;
        source.latency_max = 59;
        source.beat_limit = 3;
        lowest = 1;
      end
      "random": begin
        source.latency_min = lanes == 4 ? 63 : 65;
        source.latency_max = 71;
        lowest = source.latency_min + 1;
      end
      "burst": begin
        source.latency_min = 69;
        source.latency_max = 71;
        source.lane_latencies[burst_lane].push_back(72);
        source.lane_latencies[burst_lane].push_back(fault == "burst_flat" ? 72 : 68);
        source.lane_latencies[burst_lane].push_back(fault == "burst_flat" ? 72 : 64);
        source.lane_latencies[burst_lane].push_back(fault == "burst_flat" ? 72 : 60);
        lowest = 60;
        together = 4;
      end
      "wide": begin
        source.latency_min = 44;
        source.latency_max = 71;
        lowest = 45;
      end
      "flood": begin
        source.latency_min = 69;
        source.latency_max = 71;
        for (int turn = 0; turn < 6; turn++)
          source.lane_latencies[burst_lane].push_back(fault == "flood_flat" ? 72 : 72 - 5 * turn);
        lowest = 48;
        together = 6;
      end
      "phase": begin
        for (int lane = 0; lane < int'(lanes); lane++)
          source.lane_latencies[lane].push_back(72);
        lowest = 48;
        together = 6;
      end
      "held": begin
        for (int lane = 0; lane < int'(lanes); lane++)
          source.lane_latencies[lane].push_back(72);
        lowest = 72;
        pages_per_lane = 20;
        for (int length = 1; length <= 4; length++)
          for (int offset = 0; offset < 5; offset++) begin
            episode_lengths.push_back(fault == "held_short_long" ? 8 : length);
            episode_offsets.push_back(offset);
          end
        for (int length = 6; length <= 8; length += 2)
          for (int offset = 0; offset < 5; offset++) begin
            episode_lengths.push_back(length);
            episode_offsets.push_back(offset);
          end
      end
      "idle": begin
        for (int lane = 0; lane < int'(lanes); lane++)
          source.lane_latencies[lane].push_back(72);
        lowest = 72;
      end
      "flood_all": begin
        for (int lane = 0; lane < int'(lanes); lane++)
          source.lane_latencies[lane].push_back(72);
        lowest = 27;
        together = 6;
        burst_lane = -1;
      end
      default: begin
        fail("read shape", {"unknown shape ", shape});
        end_read_shape();
        return;
      end
    endcase
    destination.latency_min = 0;
    destination.latency_max = 3;
    completions.ready_percent = 100;
    host.rate_percent = 0;
    foreach (model.read_times[lane]) begin
      model.read_times[lane].delete();
      model.copy_times[lane].delete();
      issue_times[lane].delete();
    end
    model.keep_times = 1'b1;
    keep_issues = 1'b1;
    source.keep_offers = 1'b1;
    accept_cycles.delete();
    collect_accepts = 1'b1;
    if (shape == "phase")
      phase_pair_start(group, pair, burst_lane);
    if (shape == "idle")
      idle_lane_start(group, idle_lane);
    else
      for (int i = group.size(); i < pages_per_lane * int'(lanes); i++)
        group.push_back(push_fresh());

    // the last lane's first AR handshake
    start = cycle;
    ready = 1'b0;
    while (!ready && cycle - start < 3000) begin
      cycles(1);
      ready = 1'b1;
      for (int lane = 0; lane < int'(lanes); lane++)
        if (issue_times[lane].size() == 0)
          ready = 1'b0;
    end
    if (!ready) begin
      fail("read issue", $sformatf("%s: not every lane read within 3000 cycles", shape));
      end_read_shape();
      drain(30000);
      return;
    end
    first_issue = 0;
    for (int lane = 0; lane < int'(lanes); lane++)
      if (issue_times[lane][0] > first_issue)
        first_issue = issue_times[lane][0];
    start = first_issue + 100;
    flood_lane = 0;
    flood_waiting = -1;
    flood_size = 0;
    flood_next = start;
    stall_run = 0;
    stall_longest = 0;
    stall_longest_end = -1;
    stall_bare = 0;
    stall_bare_end = -1;
    watch_stalls = 1'b1;

    // the end of the supply
    dry = 1'b0;
    while (!dry && cycle - start < 20000) begin
      // src_arready low for ten cycles breaks the input, so the lanes must be seen to lose issue cycles
      if (fault == "ar_pause")
        source.ready_percent = cycle >= start + 500 && cycle < start + 510 ? 0 : 100;

      // The write port held off for 100 cycles breaks the input too, so that src_rready must stay low
      // with a beat on offer and no W beat taken.
      if (fault == "write_pause")
        destination.stop = cycle >= start + 500 && cycle < start + 600;

      // the floods, one lane after another
      if (shape == "flood_all" && fault != "flood_all_off") begin
        if (flood_waiting >= 0 && !source.flood_armed[flood_waiting]) begin
          flood_starts.push_back(source.flood_start[flood_waiting]);
          if (flood_lane == 0)
            flood_next = source.flood_start[flood_waiting] + 72;
          else
            flood_next = source.flood_start[flood_waiting] + longint'(pick(0, flood_size - 1));
          flood_waiting = -1;
        end
        if (flood_waiting < 0 && cycle >= flood_next && source.flood_latencies[flood_lane].size() == 0) begin
          flood_size = pick(6, 10);
          for (int turn = 0; turn < flood_size; turn++)
            source.flood_latencies[flood_lane].push_back(fault == "flood_all_flat" ? 72 : 72 - 5 * turn);
          source.flood_armed[flood_lane] = 1'b1;
          flood_sizes.push_back(flood_size);
          flood_lanes.push_back(flood_lane);
          flood_waiting = flood_lane;
          flood_lane = (flood_lane + 1) % int'(lanes);
        end
      end

      // the next stretch of host writes, at its offset to lane 1's places
      if (shape == "held" && episode < episode_lengths.size() && cycle >= start + 200 && cycle >= next_episode &&
          host.directed.size() == 0 && !host.valid) begin
        if (held_phase < 0)
          held_phase = lane_phase(held_lane, first_issue, cycle);
        if ((cycle - longint'(held_phase) - longint'(episode_offsets[episode])) % 5 == 0) begin
          if (held_writes(fault == "held_elsewhere" ? 0 : held_lane, episode_lengths[episode])) begin
            episode_index.push_back(accept_cycles.size());
            episode++;
            next_episode = cycle + 80;
          end else begin
            fail("read shape", $sformatf("held: lane %0d had no line in flight to write in cycle %0d", held_lane, cycle));
            while (episode_lengths.size() > episode)
              void'(episode_lengths.pop_back());
          end
        end
      end

      // The idle lane's page and those after it go in together, and the idle lane takes pages until it
      // holds as many as a busy lane. Pushed 40 cycles or more after its last read, the busy lanes' next
      // pages started after they had run dry at four lanes, so the push comes 5 to 15 cycles after it.
      if (shape == "idle" && idle_lane >= 0 && refill == null) begin
        if (idle_from < 0 && !lane_supplied(idle_lane))
          idle_from = cycle;
        if (idle_from >= 0 && cycle >= idle_from + longint'(idle_gap)) begin
          refill = push_fresh();
          refill_at = cycle;
          group.push_back(refill);
          for (int i = 0; i < 14 * int'(lanes); i++)
            group.push_back(push_fresh());
        end
      end

      cycles(1);
      if (shape == "idle" && refill == null) begin
        for (int lane = 0; lane < int'(lanes); lane++)
          if (lane != idle_lane && !lane_supplied(lane))
            dry = 1'b1;
        if (idle_lane < 0)
          dry = 1'b1;
      end else begin
        if (not_started() == 0 && model.planned.size() == 0)
          dry = 1'b1;
        for (int lane = 0; lane < int'(lanes); lane++)
          if (!lane_supplied(lane))
            dry = 1'b1;
      end
    end
    stop = cycle;
    collect_accepts = 1'b0;
    watch_stalls = 1'b0;
    destination.stop = 1'b0;
    foreach (source.flood_latencies[lane]) begin
      source.flood_latencies[lane].delete();
      source.flood_armed[lane] = 1'b0;
    end
    if (stop - start < 2 * window)
      fail("read issue", $sformatf("%s: steady span of %0d cycles, too short to judge", shape, stop - start));
    model.keep_times = 1'b0;
    keep_issues = 1'b0;
    drain(30000);

    // latency of the accepted beats
    fastest = 1000000;
    slowest = 0;
    foreach (group[i])
      for (int line = 0; line < PAGE_LINES; line++) begin
        int taken;
        taken = int'(group[i].return_cycle[line] - group[i].request_cycle[line]);
        if (taken < fastest)
          fastest = taken;
        if (taken > slowest)
          slowest = taken;
      end
    need = int'(window / 5) - 1 - (slowest - fastest + 4) / 5;

    // record faults: a read taken out misses a place, and a read put in beside another breaks the window count
    if (fault == "read_dropped" || fault == "read_extra")
      for (int i = 0; i < issue_times[0].size(); i++)
        if (issue_times[0][i] >= start + 500) begin
          if (fault == "read_dropped")
            issue_times[0].delete(i);
          else
            issue_times[0].insert(i + 1, issue_times[0][i] + 2);
          break;
        end

    // the idle lane is judged from its first read after the page that ended its idle time
    foreach (judge_from[lane])
      judge_from[lane] = start;
    if (shape == "idle" && idle_lane >= 0) begin
      judge_from[idle_lane] = stop;
      for (int i = 0; i < issue_times[idle_lane].size(); i++)
        if (refill_at >= 0 && issue_times[idle_lane][i] >= refill_at) begin
          judge_from[idle_lane] = issue_times[idle_lane][i];
          break;
        end
      if (stop - judge_from[idle_lane] < window + 105)
        fail("read issue", $sformatf("idle: lane %0d read again from cycle %0d, %0d cycles before the span ended, too few to judge",
             idle_lane, judge_from[idle_lane], stop - judge_from[idle_lane]));
    end

    // lane 1's first read after a short stretch of host writes taken out, so a place near it is missed
    if (fault == "held_short_missed" && shape == "held" && episode_index.size() > 0)
      for (int i = 0; i < issue_times[held_lane].size(); i++)
        if (issue_times[held_lane][i] > accept_cycles[episode_index[0]]) begin
          issue_times[held_lane].delete(i);
          break;
        end

    // one read of the lane under test moved a cycle, well after the writes or the idle time
    if (fault == "read_moved") begin
      int lane;
      longint after;
      lane = shape == "idle" ? idle_lane : held_lane;
      after = shape == "idle" || accept_cycles.size() == 0 ? judge_from[idle_lane] + 40 : accept_cycles[accept_cycles.size() - 1] + 40;
      if (lane >= 0)
        for (int i = 0; i < issue_times[lane].size(); i++)
          if (issue_times[lane][i] >= after) begin
            issue_times[lane][i]++;
            break;
          end
    end

    // one on-time read of the next lane moved past the longest port wait, next to the first late read of
    // the lane under test, or a cycle late well after the writes or the idle lane's return
    if ((fault == "port_wait_long" || fault == "port_wait_far") &&
        ((shape == "held" && accept_cycles.size() > 0) || (shape == "idle" && idle_lane >= 0))) begin
      int subject;
      int other;
      int subject_phase;
      int other_phase;
      longint after;
      subject = shape == "idle" ? idle_lane : held_lane;
      other = (subject + 1) % int'(lanes);
      subject_phase = lane_phase(subject, start, stop);
      other_phase = lane_phase(other, start, stop);
      after = shape == "idle" ? judge_from[idle_lane] : accept_cycles[0];
      if (fault == "port_wait_far")
        after = shape == "idle" ? after + 200 : accept_cycles[accept_cycles.size() - 1] + 40;
      else
        foreach (issue_times[subject][i])
          if (issue_times[subject][i] >= after && issue_times[subject][i] % 5 != subject_phase) begin
            after = issue_times[subject][i] - 2;
            break;
          end
        for (int i = 0; i < issue_times[other].size(); i++)
          if (issue_times[other][i] >= after && issue_times[other][i] % 5 == other_phase) begin
            issue_times[other][i] += fault == "port_wait_far" ? 1 : port_wait_limit() + 1;
            break;
          end
    end

    check_phases(shape, start, stop);
    for (int lane = 0; lane < int'(lanes); lane++) begin
      int fewest;
      int wrong_windows;
      int wrong_count;
      int wrong_due;
      int wrong_missed;
      int wrong_in;
      int wrong_out;
      int missed;
      int late;
      int fewest_reads;
      int fewest_copies;
      longint from;
      longint beats_from;
      longint at;
      longint wrong_at;
      longint first_missed;
      longint reads_at;
      longint copies_at;
      from = judge_from[lane];
      beats_from = lane == idle_lane ? from + 100 : from;
      issue_windows(lane, from, stop, window, fewest, at, wrong_windows, wrong_at, wrong_count, wrong_due, wrong_missed,
                    wrong_in, wrong_out);
      missed = missed_reads(lane, from, stop, first_missed);
      late = late_reads(lane, from, stop);
      fewest_in_window(model.read_times[lane], beats_from, stop, window, fewest_reads, reads_at);
      fewest_in_window(model.copy_times[lane], beats_from, stop, window, fewest_copies, copies_at);
      $display("read %s: lane %0d, cycles %0d to %0d: %0d reads at phase %0d, %0d late, %0d missed, fewest %0d in a window of %0d cycles (from cycle %0d), fewest %0d R beats (from cycle %0d) and %0d copy writes (from cycle %0d), %0d due",
               shape, lane, from, stop - 1, count_between(issue_times[lane], from, stop), read_phase[lane], late,
               missed, fewest, window, at, fewest_reads, reads_at, fewest_copies, copies_at, need - missed);
      if (wrong_windows > 0)
        fail("read issue", $sformatf("%s: lane %0d had %0d AR handshakes in the %0d cycles from cycle %0d, where its places less %0d missed and %0d late reads out at the end, plus %0d late reads in at the start, make %0d, and %0d windows differed",
             shape, lane, wrong_count, window, wrong_at, wrong_missed, wrong_out, wrong_in, wrong_due, wrong_windows));
      if (missed > 0 && !(shape == "held" && lane == held_lane) && !(shape == "idle" && lane != idle_lane))
        fail("read issue", $sformatf("%s: lane %0d missed %0d reads, the first in its place at cycle %0d",
             shape, lane, missed, first_missed));
      if (fewest_reads < need - missed || fewest_copies < need - missed)
        fail("read rate", $sformatf("%s: lane %0d got %0d R beats in the %0d cycles from cycle %0d and wrote %0d copies in those from cycle %0d, %0d due",
             shape, lane, fewest_reads, window, reads_at, fewest_copies, copies_at, need - missed));
    end

    // each read's excess over the lock table's cover
    begin
      int largest;
      int largest_lane;
      longint largest_issue;
      longint largest_place;
      longint largest_return;
      int over_six;
      largest = -1000000;
      largest_lane = -1;
      largest_issue = -1;
      largest_place = -1;
      largest_return = -1;
      over_six = 0;
      for (int lane = 0; lane < int'(lanes); lane++) begin
        longint late_times[$];
        longint late_places[$];
        longint missed[$];
        longint place_at[longint];
        int excess_at[longint];
        int lane_largest;
        place_at.delete();
        excess_at.delete();
        place_reads(lane, judge_from[lane], stop, late_times, late_places, missed);
        foreach (late_times[i])
          place_at[late_times[i]] = late_places[i];
        lane_largest = -1000000;
        foreach (group[i])
          if (group[i].lane == lane)
            for (int line = 0; line < PAGE_LINES; line++) begin
              longint issued;
              longint place;
              int excess;
              issued = group[i].request_cycle[line];
              if (issued < judge_from[lane] || issued >= stop)
                continue;
              place = issued;
              if (issue_late(lane, issued))
                place = place_at.exists(issued) ? place_at[issued] : place_of(lane, issued);
              excess = int'(group[i].return_cycle[line] - place - 76);
              excess_at[place] = excess;
              over_six += int'(excess > 6);
              if (excess > lane_largest)
                lane_largest = excess;
              if (excess > largest) begin
                largest = excess;
                largest_lane = lane;
                largest_issue = issued;
                largest_place = place;
                largest_return = group[i].return_cycle[line];
              end
            end
        $display("read %s: lane %0d, largest excess over the lock table's cover %0d cycles, %0d missed places",
                 shape, lane, lane_largest, missed.size());

        // A read that waits longer for its lock entry may take the next place, so a missed place is
        // laid to the reads 16 and 17 places before it.
        if (shape == "flood_all")
          foreach (missed[i]) begin
            int earlier;
            earlier = -1000000;
            for (longint place = missed[i] - 85; place <= missed[i] - 80; place += 5)
              if (excess_at.exists(place) && excess_at[place] > earlier)
                earlier = excess_at[place];
            if (earlier > 6)
              $display("read %s: lane %0d missed its place at cycle %0d after an excess of %0d cycles 16 or 17 places before",
                       shape, lane, missed[i], earlier);
            else
              fail("read excess", $sformatf("%s: lane %0d missed its place at cycle %0d, where its reads 16 and 17 places earlier had an excess of at most %0d cycles over the lock table's cover, six allowed",
                   shape, lane, missed[i], earlier));
          end
      end
      $display("read %s: src_rready low for at most %0d cycles in a row while a beat was offered, ending in cycle %0d, largest excess %0d cycles (lane %0d, read in cycle %0d for its place at cycle %0d, R handshake in cycle %0d), %0d reads over six",
               shape, stall_longest, stall_longest_end, largest, largest_lane, largest_issue, largest_place,
               largest_return, over_six);
      if (stall_bare > 0)
        fail("read stall", $sformatf("%s: src_rready low for %0d cycles in a row while a beat was offered, ending in cycle %0d, with a cycle among them in which no W beat was taken",
             shape, stall_bare, stall_bare_end));
    end

    // the floods as they came
    if (shape == "flood_all") begin
      int floods[4];
      int fewest;
      int overlapped;
      foreach (floods[lane])
        floods[lane] = 0;
      foreach (flood_lanes[i])
        floods[flood_lanes[i]]++;
      overlapped = 0;
      for (int i = 1; i < flood_starts.size(); i++)
        overlapped += int'(flood_starts[i] - flood_starts[i - 1] < longint'(flood_sizes[i - 1]) + 5);
      fewest = floods[0];
      for (int lane = 1; lane < int'(lanes); lane++)
        if (floods[lane] < fewest)
          fewest = floods[lane];
      $display("read %s: %0d floods of 6 to 10 reads, %0d to %0d a lane, %0d started within a flood's size plus five cycles of the one before",
               shape, flood_lanes.size(), fewest, floods[0], overlapped);
      if (fewest < 5)
        fail("read shape", $sformatf("%s: a lane flooded %0d times in the span, too few to judge", shape, fewest));
    end

    // held reads of lane 1 near each stretch of host writes, and none of any other lane
    if (shape == "held") begin
      longint missed[$];
      longint late_times[$];
      longint late_places[$];
      int late_short;
      int late_long;
      int written;
      written = 0;
      foreach (episode_lengths[e])
        written += episode_lengths[e];
      if (episode_index.size() != episode_lengths.size() || accept_cycles.size() != written) begin
        fail("read shape", $sformatf("held: %0d of %0d stretches written, %0d of %0d host writes accepted",
             episode_index.size(), episode_lengths.size(), accept_cycles.size(), written));
        episode_index.delete();
        episode_lengths.delete();
      end
      late_short = 0;
      late_long = 0;
      place_reads(held_lane, start, stop, late_times, late_places, missed);
      for (int length = 1; length <= 8; length++) begin
        int stretches;
        int stretches_late;
        int late;
        int worst;
        int missed_near;
        stretches = 0;
        stretches_late = 0;
        late = 0;
        worst = 0;
        missed_near = 0;
        foreach (episode_lengths[e])
          if (episode_lengths[e] == length) begin
            longint first;
            longint last;
            int late_here;
            int missed_here;
            missed_here = 0;
            first = accept_cycles[episode_index[e]];
            last = accept_cycles[episode_index[e] + length - 1];
            late_here = 0;
            stretches++;
            foreach (late_times[i])
              if (late_times[i] >= first && late_times[i] <= last + 25) begin
                late_here++;
                if (late_times[i] - late_places[i] > worst)
                  worst = int'(late_times[i] - late_places[i]);
              end
            foreach (missed[i])
              if (missed[i] >= first - 5 && missed[i] <= last + 25) begin
                missed_near++;
                missed_here++;
              end
            late += late_here;
            stretches_late += int'(late_here > 0);

            // a read held five cycles lands in the next place, which shows as a missed place instead
            if (length >= 5 && late_here == 0 && missed_here == 0)
              fail("read issue", $sformatf("held: host writes to lane %0d's lines in cycles %0d to %0d made none of its reads late, so the case held nothing back",
                   held_lane, first, last));
          end
        if (stretches == 0)
          continue;
        if (length < 5)
          late_short += late;
        else
          late_long += late;
        $display("read held: %0d stretches of %0d host writes to lane %0d, %0d of them with a late read, %0d late reads up to %0d cycles after their place, %0d missed places",
                 stretches, length, held_lane, stretches_late, late, worst, missed_near);
        if (length < 5 && missed_near > 0)
          fail("read issue", $sformatf("held: lane %0d missed %0d places near stretches of %0d host writes, which hold a read back less than five cycles",
               held_lane, missed_near, length));
      end
      if (late_short == 0)
        fail("read issue", $sformatf("held: no stretch of one to four host writes made a read of lane %0d late, so the case held nothing back",
             held_lane));

      // a place is missed only near a hold of five cycles or more
      foreach (missed[i]) begin
        bit near;
        near = 1'b0;
        foreach (episode_lengths[e])
          if (episode_lengths[e] >= 5 && missed[i] >= accept_cycles[episode_index[e]] - 5 &&
              missed[i] <= accept_cycles[episode_index[e] + episode_lengths[e] - 1] + 25)
            near = 1'b1;
        if (!near)
          fail("read issue", $sformatf("held: lane %0d missed its place at cycle %0d with no stretch of five or more host writes near it",
               held_lane, missed[i]));
      end

      // back in place within five places of each stretch
      for (int i = 0; i < issue_times[held_lane].size(); i++)
        if (issue_times[held_lane][i] >= start && issue_times[held_lane][i] < stop &&
            issue_late(held_lane, issue_times[held_lane][i])) begin
          bit near;
          near = 1'b0;
          foreach (episode_index[e])
            if (issue_times[held_lane][i] >= accept_cycles[episode_index[e]] &&
                issue_times[held_lane][i] <= accept_cycles[episode_index[e] + episode_lengths[e] - 1] + 25)
              near = 1'b1;
          if (!near)
            fail("read issue", $sformatf("held: lane %0d read in cycle %0d, %0d cycles after its place and more than five places after any host write",
                 held_lane, issue_times[held_lane][i], issue_times[held_lane][i] - place_of(held_lane, issue_times[held_lane][i])));
        end

      check_port_waits(shape, held_lane, start, stop);
    end

    // the idle lane's return, and the busy lanes kept in place
    if (shape == "idle" && idle_lane >= 0) begin
      if (refill == null)
        fail("read shape", $sformatf("idle: lane %0d never ran dry while the others copied", idle_lane));
      else begin
        $display("read idle: lane %0d ran dry in cycle %0d, %s taken in cycle %0d went to lane %0d and read in cycle %0d, %0d cycles after its place",
                 idle_lane, idle_from, refill.name(), refill.taken, refill.lane, judge_from[idle_lane],
                 judge_from[idle_lane] - place_of(idle_lane, judge_from[idle_lane]));
        if (refill.lane != idle_lane)
          fail("read shape", $sformatf("idle: %s went to lane %0d, not to the idle lane %0d", refill.name(), refill.lane, idle_lane));
      end

      // a late read after the first only where the three-cycle spacing pushed it
      for (int i = 1; i < issue_times[idle_lane].size(); i++)
        if (issue_times[idle_lane][i] > judge_from[idle_lane] && issue_times[idle_lane][i] < stop &&
            issue_late(idle_lane, issue_times[idle_lane][i]) && issue_times[idle_lane][i] - issue_times[idle_lane][i - 1] != 3)
          fail("read issue", $sformatf("idle: lane %0d read in cycle %0d, %0d cycles after its place and %0d after its previous read",
               idle_lane, issue_times[idle_lane][i], issue_times[idle_lane][i] - place_of(idle_lane, issue_times[idle_lane][i]),
               issue_times[idle_lane][i] - issue_times[idle_lane][i - 1]));

      check_port_waits(shape, idle_lane, start, stop);

      // a busy lane's missed place is a gap in the input when none of its pages had a line left to read
      for (int lane = 0; lane < int'(lanes); lane++) begin
        longint missed[$];
        longint longest;
        longint longest_at;
        if (lane == idle_lane)
          continue;
        missed_places(lane, start, stop, missed);
        foreach (missed[i]) begin
          longint last_read;
          longint next_read;
          last_read = -1;
          next_read = -1;
          foreach (issue_times[lane][j]) begin
            if (issue_times[lane][j] < missed[i])
              last_read = issue_times[lane][j];
            if (issue_times[lane][j] > missed[i] && next_read < 0)
              next_read = issue_times[lane][j];
          end
          if (page_open(group, lane, missed[i]))
            fail("read issue", $sformatf("idle: lane %0d missed its place at cycle %0d with lines left to read, reads in cycles %0d and %0d",
                 lane, missed[i], last_read, next_read));
          else
            fail("input gap", $sformatf("idle: lane %0d had no line to read at its place at cycle %0d, reads in cycles %0d and %0d, %s",
                 lane, missed[i], last_read, next_read, next_page_note(group, lane, missed[i])));
        end

        longest = 0;
        longest_at = -1;
        for (int j = 1; j < issue_times[lane].size(); j++)
          if (issue_times[lane][j] >= start && issue_times[lane][j] < stop &&
              issue_times[lane][j] - issue_times[lane][j - 1] > longest) begin
            longest = issue_times[lane][j] - issue_times[lane][j - 1];
            longest_at = issue_times[lane][j];
          end
        $display("read idle: lane %0d, %0d missed places, longest time between reads %0d cycles (to cycle %0d), first read of its first page taken after lane %0d's in cycle %0d, with %0d lines of its earlier pages left",
                 lane, missed.size(), longest, longest_at, idle_lane, first_read_after(group, lane, refill_at),
                 lines_left(group, lane, refill_at, first_read_after(group, lane, refill_at)));
      end
    end

    // the pair at the port
    if (shape == "phase" && burst_lane >= 0) begin
      int close;
      close = 0;
      for (int i = 0; i < issue_times[pair[1]].size(); i++)
        for (int j = 0; j < issue_times[pair[0]].size(); j++)
          if (issue_times[pair[1]][i] - issue_times[pair[0]][j] <= 1 && issue_times[pair[0]][j] - issue_times[pair[1]][i] <= 1)
            close++;
      $display("read phase: lanes %0d and %0d, pages taken %0d cycles apart, first reads in cycles %0d and %0d, %0d of %0d reads of lane %0d within a cycle of one of lane %0d, burst on lane %0d",
               pair[0], pair[1], group[1].taken - group[0].taken, issue_times[pair[0]][0], issue_times[pair[1]][0],
               close, issue_times[pair[1]].size(), pair[1], pair[0], burst_lane);
    end

    // the input as the source offered it
    most = 0;
    most_lane = 0;
    most_at = -1;
    for (int lane = 0; lane < int'(lanes); lane++) begin
      int count;
      longint at;
      count = most_within(source.offer_times[lane], 12, at);
      if (count > most || (together > 0 && lane == burst_lane)) begin
        most = count;
        most_lane = lane;
        most_at = at;
      end
    end
    $display("read %s: beats offered %0d to %0d cycles and accepted %0d to %0d cycles after their AR handshake, %0d offered past 72 cycles while the port was free, %0d beats of lane %0d in the 12 cycles to cycle %0d",
             shape, source.fastest_offer, source.slowest_offer, fastest, slowest, source.late_offers, most,
             most_lane, most_at);
    if (source.fastest_offer < lowest)
      fail("read shape", $sformatf("%s: a beat offered %0d cycles after its AR handshake, %0d set", shape,
           source.fastest_offer, lowest));
    if (most < together)
      fail("read shape", $sformatf("%s: lane %0d never had %0d beats offered in 12 cycles", shape, most_lane,
           together));
    end_read_shape();
  endtask

  // APB reset alone

  // Page A is copying and page B, whose source is A's destination, waits
  // behind it at the queue head. presetn alone is then asserted for 10 to
  // 200 pclk cycles with cpl_ready high, so that A finishes during the reset
  // in the longer rounds and may finish after it in the shorter ones. CTRL
  // must read 0 after the release, and B must not start until ENABLE is
  // written again.
  task automatic run_reset_apb_enable();
    light_traffic();
    host.rate_percent = 0;
    completions.ready_percent = 100;
    for (int round = 0; round < 8; round++) begin
      pme_descriptor first;
      pme_descriptor second;
      page_t pages[3];
      int delay;
      int hold;
      longint asserted;
      longint released;
      longint start;
      longint enabled;
      realtime released_at;
      string when;
      drain(5000);
      set_control(2'b01);
      foreach (pages[i])
        pages[i] = fresh_page();
      first = push(pages[0], pages[1]);
      second = push(pages[1], pages[2]);
      watch_page = second.source;
      watch_offer = -1;
      start = cycle;
      while (first.first_read < 0 && cycle - start < 2000)
        cycles(1);
      if (first.first_read < 0 || second.taken < 0) begin
        fail("apb reset enable", $sformatf("%s not started or %s not taken", first.name(), second.name()));
        break;
      end

      // holds of 10 to 40 pclk cycles may end before A's release, those of 60 to 200 end after it
      delay = pick(10, 60);
      hold = round % 2 == 0 ? pick(10, 40) : pick(60, 200);
      cycles(int'(first.first_read + delay - cycle));
      assert_apb_reset();
      asserted = cycle;
      pclk_cycles(hold - 1);
      release_apb_reset();
      released = cycle;
      released_at = $realtime;
      expect_register(12'h004, 32'h0, $sformatf("CTRL after an APB reset of %0d pclk cycles", hold));

      start = cycle;
      while ((first.release_taken < 0 || cycle - released < 300) && cycle - start < 5000)
        cycles(1);
      if (first.release_taken < 0)
        fail("apb reset enable", $sformatf("%s not released", first.name()));
      if (first.release_taken < released)
        when = "inside";
      else
        when = "after";
      $display("apb reset enable: round %0d, presetn low %0d cycles after the first read of %s for %0d pclk cycles, its release taken %0d cycles after the assertion (%s the reset)",
               round, asserted - first.first_read, first.name(), hold, first.release_taken - asserted, when);
      if (watch_offer >= released)
        fail("apb reset enable", $sformatf("first source read of %s offered %0d cycles (%0.1f ns) after presetn was released, ENABLE not written since",
             second.name(), watch_offer - released, watch_time - released_at));
      else if (watch_offer >= 0)
        fail("apb reset enable", $sformatf("first source read of %s offered %0d cycles after presetn was asserted, while it was low",
             second.name(), watch_offer - asserted));

      set_control(fault == "apb_enable_lost" ? 2'b00 : 2'b01);
      enabled = cycle;
      wait_started(second, 600);
      if (second.lane < 0)
        fail("apb reset enable", $sformatf("%s not started within 600 cycles of ENABLE", second.name()));
      else if (second.first_read >= enabled)
        $display("apb reset enable: %s first read %0d cycles after ENABLE was written again", second.name(),
                 second.first_read - enabled);
    end
    watch_page = '0;
    watch_offer = 0;
    drain(20000);
  endtask

  initial begin
    int seed;
    model = new();
    source = new(model);
    destination = new(model);
    host = new(model);
    descriptors = new(model);
    completions = new(model);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("error_lines=%d", error_lines));
    foreach (tag_source[i])
      tag_source[i] = '0;

    power_up();
    if (test != "registers")
      set_control(2'b01);

    // Sign-off takes at most twelve bench runs, so storm, the read rate
    // cases and reset_apb_enable follow the run of their kind, and run alone
    // by name. The wide and flood read shapes run alone only.
    case (test)
      "workload": run_workload();
      "random": run_random();
      "contention": begin
        run_contention();
        run_storm();
      end
      "lanes": run_lanes();
      "completion": run_completion();
      "overlap": run_overlap();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_apb": begin
        run_reset_apb();
        run_reset_apb_enable();
      end
      "latency": begin
        run_latency();
        run_read_rate();
        run_read_shape("spaced");
        run_read_shape("random");
        run_read_shape("burst");
      end
      "registers": run_registers();
      "slots": run_slots();
      "storm": run_storm();
      "read_rate": run_read_rate();
      "read_rate_spaced": run_read_shape("spaced");
      "read_rate_random": run_read_shape("random");
      "read_rate_burst": run_read_shape("burst");
      "read_rate_wide": run_read_shape("wide");
      "read_rate_flood": run_read_shape("flood");
      "read_rate_phase": run_read_shape("phase");
      "read_rate_held": run_read_shape("held");
      "read_rate_idle": run_read_shape("idle");
      "read_rate_flood_all": run_read_shape("flood_all");
      "reset_apb_enable": run_reset_apb_enable();
      default: fail("bench", {"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
