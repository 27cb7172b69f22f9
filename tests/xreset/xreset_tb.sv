// Occlusion-PME control outputs from an unknown start through both resets
module pme_xreset_tb;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 4 * APB_PERIOD_NS;
  localparam real CORE_RESET_DELAY_NS = 0.15;
  localparam real APB_RESET_DELAY_NS = 2.0;
  localparam int IDLE_CYCLES = 300;
  localparam int READ_LATENCY = 20;
  localparam int WRITE_LATENCY = 6;
  localparam int HOST_WRITES = 6;
  localparam longint CYCLE_LIMIT = 4000;
  localparam logic [33:0] SOURCE_PAGE = 34'h0_1234_5678;
  localparam logic [33:0] DESTINATION_PAGE = 34'h2_0bad_cafe;
  localparam logic [15:0] TAG = 16'h5a3c;

  // Every input is driven to a known value from time zero, and the state
  // starts unknown. The resets are set in the first step so that their
  // falling edge reaches the asynchronous resets.
  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n;
  logic         presetn;
  logic [16:0]  scan_out;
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
  logic         src_rvalid_q = 1'b0;
  logic         src_rvalid;
  logic         src_rready;
  logic [511:0] src_rdata = '0;
  logic [5:0]   src_rid = '0;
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
  logic         dst_bvalid_q = 1'b0;
  logic         dst_bvalid;
  logic         dst_bready;
  logic [5:0]   dst_bid = '0;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // tier controller ends and the host port, cleared by the core reset
  assign src_arready = rst_core_n;
  assign src_rvalid = src_rvalid_q && rst_core_n;
  assign dst_awready = rst_core_n;
  assign dst_wready = rst_core_n;
  assign dst_bvalid = dst_bvalid_q && rst_core_n;
  assign cpl_ready = rst_core_n;

  occlusion_pme dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_in      (17'b0),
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
    .src_rresp    (2'b00),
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
    .dst_bresp    (2'b00),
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

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  int unsigned errors = 0;

  // A run with a fault ends at its twentieth error, since unknown values
  // can slow the simulation by orders of magnitude.
  function automatic void fail(string text);
    errors++;
    $error("%0.3f ns: %s", $realtime, text);
    if (errors >= 20)
      $fatal(1, "XRESET FAIL");
  endfunction

  // Ports are driven at the falling edge and sampled shortly before the
  // rising edge, so that every value has settled and the testbench stays clear
  // of races with the cell models' flops.
  localparam real CORE_SAMPLE_NS = CORE_PERIOD_NS / 2.0 - 0.1;
  localparam real APB_SAMPLE_NS = APB_PERIOD_NS / 2.0 - 0.5;

  longint cycle = 0;
  longint release_cycle = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  logic [8:0] core_controls;
  logic [1:0] apb_controls;

  assign core_controls = {host_wr_ready, desc_ready, src_arvalid, src_rready, dst_awvalid, dst_wvalid,
                          dst_wlast, dst_bready, cpl_valid};
  assign apb_controls = {apb_pready, apb_pslverr};

  // control outputs
  always @(negedge clk_core) begin
    cycle++;
    #(CORE_SAMPLE_NS);
    if (core_released && $isunknown(core_controls))
      fail($sformatf("cycle %0d after the core reset: host_wr_ready %b desc_ready %b src_arvalid %b src_rready %b dst_awvalid %b dst_wvalid %b dst_wlast %b dst_bready %b cpl_valid %b",
           cycle - release_cycle, host_wr_ready, desc_ready, src_arvalid, src_rready, dst_awvalid, dst_wvalid, dst_wlast,
           dst_bready, cpl_valid));
    if (!core_released &&
        {host_wr_ready, desc_ready, src_arvalid, src_rready, dst_awvalid, dst_wvalid, dst_bready, cpl_valid} !== 8'b0)
      fail($sformatf("valid or ready not low in the core reset: %b", core_controls));
  end

  always @(negedge pclk) begin
    #(APB_SAMPLE_NS);
    if (apb_released && $isunknown(apb_controls))
      fail($sformatf("after the APB reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    if (!apb_released && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b in the APB reset", apb_pready));
  end

  // source tier controller: reads answered in order after a fixed latency
  logic [51:0] reads[$];
  longint read_due[$];
  int unsigned read_count = 0;
  bit read_taken = 1'b0;
  bit beat_taken = 1'b0;
  logic [51:0] read_request;

  always @(negedge clk_core) begin
    if (beat_taken)
      src_rvalid_q = 1'b0;
    if (read_taken) begin
      reads.push_back(read_request);
      read_due.push_back(cycle + READ_LATENCY);
      read_count++;
    end
    if (!src_rvalid_q && reads.size() > 0 && read_due[0] <= cycle) begin
      src_rvalid_q = 1'b1;
      src_rid = reads[0][51:46];
      src_rdata = {8{reads[0][45:0], 18'h2a5a5}};
      void'(reads.pop_front());
      void'(read_due.pop_front());
    end
    #(CORE_SAMPLE_NS);
    read_taken = src_arvalid === 1'b1 && src_arready === 1'b1;
    read_request = {src_arid, src_araddr};
    beat_taken = src_rvalid === 1'b1 && src_rready === 1'b1;
  end

  // destination tier controller: a response once both halves of a write are in
  logic [5:0] write_ids[$];
  int unsigned write_data_count = 0;
  int unsigned write_address_count = 0;
  logic [5:0] responses[$];
  longint response_due[$];
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  bit response_taken = 1'b0;
  logic [5:0] address_id;

  always @(negedge clk_core) begin
    if (response_taken)
      dst_bvalid_q = 1'b0;
    if (address_taken) begin
      write_ids.push_back(address_id);
      write_address_count++;
    end
    if (data_taken)
      write_data_count++;
    if (write_ids.size() > 0 && write_data_count > write_address_count - write_ids.size()) begin
      responses.push_back(write_ids.pop_front());
      response_due.push_back(cycle + WRITE_LATENCY);
    end
    if (!dst_bvalid_q && responses.size() > 0 && response_due[0] <= cycle) begin
      dst_bvalid_q = 1'b1;
      dst_bid = responses.pop_front();
      void'(response_due.pop_front());
    end
    #(CORE_SAMPLE_NS);
    address_taken = dst_awvalid === 1'b1 && dst_awready === 1'b1;
    address_id = dst_awid;
    data_taken = dst_wvalid === 1'b1 && dst_wready === 1'b1;
    response_taken = dst_bvalid === 1'b1 && dst_bready === 1'b1;
  end

  // completion port
  int unsigned fences = 0;
  int unsigned releases = 0;

  always @(negedge clk_core) begin
    #(CORE_SAMPLE_NS);
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      if (cpl_data[15:0] !== TAG)
        fail($sformatf("completion %08h names another tag", cpl_data));
      else if (cpl_data[16] === 1'b0)
        fences++;
      else if (fences == 0)
        fail($sformatf("release %08h ahead of its fence request", cpl_data));
      else
        releases++;
    end
  end

  // sequencing

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // a valid raised at this falling edge stays up to the rising edge at which its ready is high
  task automatic wait_core_ready(bit descriptor_port);
    longint start;
    start = cycle;
    forever begin
      #(CORE_SAMPLE_NS);
      if ((descriptor_port ? desc_ready : host_wr_ready) === 1'b1)
        break;
      if (cycle - start > 1000) begin
        fail($sformatf("%s not ready for 1000 cycles", descriptor_port ? "desc_ready" : "host_wr_ready"));
        break;
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
  endtask

  task automatic apb_access(bit write, bit [11:0] offset, bit [31:0] value, output bit [31:0] read_value);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = offset;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    #(APB_SAMPLE_NS);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      #(APB_PERIOD_NS);
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to offset %03h not completed", offset));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("PSLVERR %b at offset %03h", apb_pslverr, offset));
    read_value = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_register(bit [11:0] offset, bit [31:0] mask, bit [31:0] expected, string name);
    bit [31:0] value;
    apb_access(1'b0, offset, 32'h0, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  task automatic host_write(int line);
    @(negedge clk_core);
    host_wr_valid = 1'b1;
    host_wr_addr = {SOURCE_PAGE, 6'(line), 6'd0};
    host_wr_data = {16{32'(line) ^ 32'hc3a5_0f1e}};
    host_wr_be = 64'h00ff_0000_ff00_00ff;
    wait_core_ready(1'b0);
    host_wr_valid = 1'b0;
  endtask

  initial begin
    bit [31:0] ignored;
    rst_core_n = 1'b0;
    presetn = 1'b0;

    // Both resets for their minimum length. Each is released shortly after
    // an edge of its own clock, inside its input budget.
    #(RESET_NS);
    @(posedge pclk);
    #(APB_RESET_DELAY_NS);
    presetn = 1'b1;
    @(posedge clk_core);
    #(CORE_RESET_DELAY_NS);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    core_released = 1'b1;
    apb_released = 1'b1;

    // idle
    core_cycles(IDLE_CYCLES);
    expect_register(12'h000, 32'hffff_ff00, 32'h504d_0100, "ID");
    expect_register(12'h008, 32'hffff_ffff, 32'h0000_0002, "STATUS when idle");

    // one page with host writes during its copy
    apb_access(1'b1, 12'h004, 32'h1, ignored);
    @(negedge clk_core);
    desc_valid = 1'b1;
    desc_data = {44'h0, TAG, DESTINATION_PAGE, SOURCE_PAGE};
    wait_core_ready(1'b1);
    desc_valid = 1'b0;
    while (read_count < 8 && cycle < CYCLE_LIMIT)
      core_cycles(1);
    for (int i = 0; i < HOST_WRITES; i++)
      host_write(7 * i + 1);
    while (releases == 0 && cycle < CYCLE_LIMIT)
      core_cycles(1);
    if (releases != 1 || fences != 1)
      fail($sformatf("%0d fence requests and %0d releases by cycle %0d", fences, releases, cycle));
    if (read_count != 64)
      fail($sformatf("%0d source reads for one page", read_count));

    // idle again, with the page counted
    core_cycles(100);
    expect_register(12'h00c, 32'hffff_ffff, 32'h1, "PAGES");
    expect_register(12'h008, 32'hffff_ffff, 32'h0000_0002, "STATUS after the page");

    // each reset alone, for its minimum length
    @(posedge clk_core);
    #(CORE_RESET_DELAY_NS);
    rst_core_n = 1'b0;
    core_released = 1'b0;
    repeat (int'(RESET_NS / CORE_PERIOD_NS) + 1)
      @(posedge clk_core);
    #(CORE_RESET_DELAY_NS);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    core_released = 1'b1;
    core_cycles(100);
    expect_register(12'h00c, 32'hffff_ffff, 32'h0, "PAGES after the core reset");
    expect_register(12'h004, 32'hffff_ffff, 32'h1, "CTRL after the core reset");
    @(posedge pclk);
    #(APB_RESET_DELAY_NS);
    presetn = 1'b0;
    apb_released = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    apb_released = 1'b1;
    core_cycles(100);
    expect_register(12'h004, 32'hffff_ffff, 32'h0, "CTRL after the APB reset");
    core_cycles(20);

    $display("%0d core cycles, %0d source reads, %0d destination writes, %0d errors", cycle, read_count,
             write_address_count, errors);
    if (errors != 0)
      $fatal(1, "XRESET FAIL");
    $display("XRESET PASS");
    $finish;
  end

endmodule
