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

  // The host port must not let the fence request of a page be taken while
  // a write to that page waits at the tap, so cpl_ready looks at the record.
  page_t tag_source[65536];
  logic cpl_permit = 1'b0;
  logic hold_releases = 1'b0;
  logic cpl_block;

  always_comb begin
    cpl_block = 1'b0;
    if (cpl_valid === 1'b1 && cpl_data[16] === 1'b0 && host_wr_valid &&
        tag_source[cpl_data[15:0]] == host_wr_addr[45:12])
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
      host.step(host_wr_ready);
      descriptors.step(desc_ready);
      if (src_arvalid === 1'b1 && first_offer < 0)
        first_offer = cycle;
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
    $display("pages checked %0d, host writes %0d, copy writes carrying host bytes %0d, host writes between a fence request and its release %0d",
             model.pages_checked, model.host_writes, model.merged_in_copy, model.fenced_writes);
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

    // writes in the cycles right after each fence request is taken, ahead of its release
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
    foreach (tag_source[i])
      tag_source[i] = '0;

    power_up();
    if (test != "registers")
      set_control(2'b01);
    case (test)
      "workload": run_workload();
      "random": run_random();
      "contention": run_contention();
      "lanes": run_lanes();
      "completion": run_completion();
      "overlap": run_overlap();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "latency": run_latency();
      "registers": run_registers();
      "slots": run_slots();
      default: fail("bench", {"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
