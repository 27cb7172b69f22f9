// Occlusion-PME page-migration copy engine, top level
module occlusion_pme #(
  parameter int LANES = 3,
  parameter int SCAN_CHAINS = 17
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,

  // scan
  input  logic                   scan_en,
  // the chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // host write tap
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [45:0]  host_wr_addr,
  input  logic [511:0] host_wr_data,
  input  logic [63:0]  host_wr_be,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // source read, AXI4 AR and R
  output logic         src_arvalid,
  input  logic         src_arready,
  output logic [45:0]  src_araddr,
  output logic [5:0]   src_arid,
  output logic [7:0]   src_arlen,
  output logic [2:0]   src_arsize,
  output logic [1:0]   src_arburst,
  input  logic         src_rvalid,
  output logic         src_rready,
  input  logic [511:0] src_rdata,
  input  logic [5:0]   src_rid,
  input  logic [1:0]   src_rresp,
  // every read is one beat
  // verilator lint_off UNUSEDSIGNAL
  input  logic         src_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // destination write, AXI4 AW, W and B
  output logic         dst_awvalid,
  input  logic         dst_awready,
  output logic [45:0]  dst_awaddr,
  output logic [5:0]   dst_awid,
  output logic [7:0]   dst_awlen,
  output logic [2:0]   dst_awsize,
  output logic [1:0]   dst_awburst,
  output logic         dst_wvalid,
  input  logic         dst_wready,
  output logic [511:0] dst_wdata,
  output logic [63:0]  dst_wstrb,
  output logic         dst_wlast,
  input  logic         dst_bvalid,
  output logic         dst_bready,
  input  logic [5:0]   dst_bid,
  input  logic [1:0]   dst_bresp,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // configuration, APB in pclk
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);


  import pme_pkg::*;

  localparam int SLOTS = SLOTS_PER_LANE * LANES;

  // always-on group: core reset and regional clock gates
  logic             core_rst_n;
  logic             core_reset;
  logic             clk_shared;
  logic [LANES-1:0] clk_lane;
  logic             shared_request;
  logic [LANES-1:0] lane_request;
  logic             skid_waiting;
  logic             cfg_enable;
  logic             cfg_clock_force;

  pme_always_on #(
    .LANES (LANES)
  ) u_always_on (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .core_reset      (core_reset),
    .shared_request  (shared_request),
    .lane_request    (lane_request),
    .skid_waiting    (skid_waiting),
    .cfg_clock_force (cfg_clock_force),
    .clk_shared      (clk_shared),
    .clk_lane        (clk_lane)
  );

  // configuration
  logic        apb_rst_n;
  logic        stat_busy;
  logic        stat_queue_empty;
  logic [7:0]  stat_slots;
  logic [8:0]  stat_queued;
  logic [31:0] stat_pages;
  logic [31:0] stat_errors;

  pme_apb_config #(
    .LANES (LANES)
  ) u_config (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pslverr      (apb_pslverr),
    .apb_rst_n        (apb_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_reset       (core_reset),
    .cfg_enable       (cfg_enable),
    .cfg_clock_force  (cfg_clock_force),
    .stat_busy        (stat_busy),
    .stat_queue_empty (stat_queue_empty),
    .stat_slots       (stat_slots),
    .stat_queued      (stat_queued),
    .stat_pages       (stat_pages),
    .stat_errors      (stat_errors)
  );

  // host write tap
  logic                         tap_ready;
  logic                         page_write;
  logic [4:0]                   page_index;
  logic                         match_set;
  logic                         match_clear;
  logic [4:0]                   match_index;
  logic [SLOTS-1:0][PAGE_W-1:0] slot_src_page;
  logic [LANES-1:0]             hit_valid;
  logic [2:0]                   hit_slot;
  logic [LINE_W-1:0]            hit_line;
  logic [DATA_W-1:0]            host_data;
  logic [BE_W-1:0]              host_be;
  logic [LANES-1:0][1:0]        credit_return;
  logic [LANES-1:0]             hole_request;
  logic [PAGE_W-1:0]            load_src_page;
  logic [PAGE_W-1:0]            load_dst_page;

  pme_host_tap #(
    .LANES (LANES)
  ) u_tap (
    .clk_core       (clk_core),
    .clk_shared     (clk_shared),
    .rst            (core_reset),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (tap_ready),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_be     (host_wr_be),
    .page_write     (page_write),
    .page_index     (page_index),
    .page_value     (load_src_page),
    .match_set      (match_set),
    .match_clear    (match_clear),
    .match_index    (match_index),
    .slot_page      (slot_src_page),
    .hit_valid      (hit_valid),
    .hit_slot       (hit_slot),
    .hit_line       (hit_line),
    .host_data      (host_data),
    .host_be        (host_be),
    .credit_return  (credit_return),
    .hole_request   (hole_request)
  );

  // descriptor queue
  logic              queue_ready;
  logic              head_valid;
  logic [PAGE_W-1:0] head_src_page;
  logic [PAGE_W-1:0] head_dst_page;
  logic [TAG_W-1:0]  head_tag;
  logic              head_pop;
  logic              queue_busy;

  pme_desc_queue u_queue (
    .clk_core         (clk_core),
    .clk_shared       (clk_shared),
    .rst              (core_reset),
    .desc_valid       (desc_valid),
    .desc_ready       (queue_ready),
    .desc_data        (desc_data),
    .skid_waiting     (skid_waiting),
    .head_valid       (head_valid),
    .head_src_page    (head_src_page),
    .head_dst_page    (head_dst_page),
    .head_tag         (head_tag),
    .head_pop         (head_pop),
    .queue_busy       (queue_busy),
    .stat_queue_empty (stat_queue_empty),
    .stat_queued      (stat_queued)
  );

  // scheduler
  logic [LANES-1:0]                     load_valid;
  logic [2:0]                           load_slot;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_ready;
  logic [LANES-1:0]                     go_valid;
  logic [2:0]                           go_slot;
  logic [LANES-1:0]                     free_valid;
  logic [2:0]                           free_slot;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_copied;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_idle;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_rd_err;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_wr_err;
  logic [LANES-1:0]                     lane_busy;
  logic [LANES-1:0]                     issue_tick;
  logic                                 scheduler_cpl_valid;

  pme_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk            (clk_shared),
    .rst            (core_reset),
    .cfg_enable     (cfg_enable),
    .head_valid     (head_valid),
    .head_src_page  (head_src_page),
    .head_dst_page  (head_dst_page),
    .head_tag       (head_tag),
    .head_pop       (head_pop),
    .queue_busy     (queue_busy),
    .page_write     (page_write),
    .page_index     (page_index),
    .match_set      (match_set),
    .match_clear    (match_clear),
    .match_index    (match_index),
    .slot_src_page  (slot_src_page),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_src_page  (load_src_page),
    .load_dst_page  (load_dst_page),
    .slot_ready     (slot_ready),
    .go_valid       (go_valid),
    .go_slot        (go_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .slot_copied    (slot_copied),
    .slot_idle      (slot_idle),
    .slot_rd_err    (slot_rd_err),
    .slot_wr_err    (slot_wr_err),
    .lane_busy      (lane_busy),
    .shared_request (shared_request),
    .lane_request   (lane_request),
    .issue_tick     (issue_tick),
    .cpl_valid      (scheduler_cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .stat_busy      (stat_busy),
    .stat_slots     (stat_slots),
    .stat_pages     (stat_pages),
    .stat_errors    (stat_errors)
  );

  // read front end at the west edge
  logic [LANES-1:0]             ar_valid;
  logic [LANES-1:0]             ar_ready;
  logic [LANES-1:0][ADDR_W-1:0] ar_addr;
  logic [LANES-1:0][3:0]        ar_lock;
  logic                         read_head_valid;
  logic [1:0]                   read_head_lane;
  logic [3:0]                   read_head_lock;
  logic [LANES-1:0]             read_release_valid;
  logic [3:0]                   read_release_lock;
  logic [1:0]                   read_head_resp;
  logic [DATA_W-1:0]            read_head_data;
  logic [LANES-1:0]             read_head_credit;
  logic                         front_arvalid;
  logic                         front_rready;

  pme_axi_read #(
    .LANES (LANES)
  ) u_axi_read (
    .clk         (clk_shared),
    .rst         (core_reset),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_addr     (ar_addr),
    .ar_lock     (ar_lock),
    .rbus_valid  (read_head_valid),
    .rbus_lane   (read_head_lane),
    .rbus_lock   (read_head_lock),
    .rbus_resp   (read_head_resp),
    .rbus_data   (read_head_data),
    .rbus_credit (read_head_credit),
    .release_valid (read_release_valid),
    .release_lock  (read_release_lock),
    .src_arvalid (front_arvalid),
    .src_arready (src_arready),
    .src_araddr  (src_araddr),
    .src_arid    (src_arid),
    .src_arlen   (src_arlen),
    .src_arsize  (src_arsize),
    .src_arburst (src_arburst),
    .src_rvalid  (src_rvalid),
    .src_rready  (front_rready),
    .src_rdata   (src_rdata),
    .src_rid     (src_rid),
    .src_rresp   (src_rresp)
  );

  // write back end at the east edge
  logic              write_tail_valid;
  logic              write_tail_ready;
  logic [1:0]        write_tail_lane;
  logic [ADDR_W-1:0] write_tail_addr;
  logic [DATA_W-1:0] write_tail_data;
  logic [BE_W-1:0]   write_tail_strb;
  logic              b_head_valid;
  logic [1:0]        b_head_lane;
  logic [1:0]        b_head_resp;
  logic              back_awvalid;
  logic              back_wvalid;
  logic              back_bready;

  pme_axi_write u_axi_write (
    .clk         (clk_shared),
    .rst         (core_reset),
    .chain_valid (write_tail_valid),
    .chain_ready (write_tail_ready),
    .chain_lane  (write_tail_lane),
    .chain_addr  (write_tail_addr),
    .chain_data  (write_tail_data),
    .chain_strb  (write_tail_strb),
    .bbus_valid  (b_head_valid),
    .bbus_lane   (b_head_lane),
    .bbus_resp   (b_head_resp),
    .dst_awvalid (back_awvalid),
    .dst_awready (dst_awready),
    .dst_awaddr  (dst_awaddr),
    .dst_awid    (dst_awid),
    .dst_awlen   (dst_awlen),
    .dst_awsize  (dst_awsize),
    .dst_awburst (dst_awburst),
    .dst_wvalid  (back_wvalid),
    .dst_wready  (dst_wready),
    .dst_wdata   (dst_wdata),
    .dst_wstrb   (dst_wstrb),
    .dst_wlast   (dst_wlast),
    .dst_bvalid  (dst_bvalid),
    .dst_bready  (back_bready),
    .dst_bid     (dst_bid),
    .dst_bresp   (dst_bresp)
  );

  // through-path stages, counted from the west
  // The outputs of the stages at either end have no neighbour to drive.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]                    read_valid;
  logic [LANES-1:0][1:0]               read_lane;
  logic [LANES-1:0][3:0]               read_lock;
  logic [LANES-1:0][1:0]               read_resp;
  logic [LANES-1:0][DATA_W-1:0]        read_data;
  logic [LANES-1:0][LANES-1:0]         read_credit;
  logic [LANES-1:0]                    chain_valid;
  logic [LANES-1:0]                    chain_taken;
  logic [LANES-1:0][1:0]               chain_lane;
  logic [LANES-1:0][ADDR_W-1:0]        chain_addr;
  logic [LANES-1:0][DATA_W-1:0]        chain_data;
  logic [LANES-1:0][BE_W-1:0]          chain_strb;
  logic [LANES-1:0]                    b_valid_west;
  logic [LANES-1:0][1:0]               b_lane_west;
  logic [LANES-1:0][1:0]               b_resp_west;
  // verilator lint_on UNUSEDSIGNAL

  assign read_head_credit = read_credit[0];
  assign write_tail_valid = chain_valid[LANES-1];
  assign write_tail_lane = chain_lane[LANES-1];
  assign write_tail_addr = chain_addr[LANES-1];
  assign write_tail_data = chain_data[LANES-1];
  assign write_tail_strb = chain_strb[LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // The lane's reset is registered behind its own gate, which keeps the core
    // reset's fanout local. The always-on group holds the gate open for the
    // edge after the release.
    logic lane_reset;

    always_ff @(posedge clk_lane[lane]) begin
      lane_reset <= core_reset;
    end

    // read bus
    logic              bus_in_valid;
    logic [1:0]        bus_in_lane;
    logic [3:0]        bus_in_lock;
    logic [1:0]        bus_in_resp;
    logic [DATA_W-1:0] bus_in_data;
    logic [LANES-1:0]  credit_in;
    logic              r_valid;
    logic [3:0]        r_lock;
    logic [DATA_W-1:0] r_data;
    logic [1:0]        r_resp;
    logic              r_credit;

    if (lane == 0) begin : g_west_end
      assign bus_in_valid = read_head_valid;
      assign bus_in_lane = read_head_lane;
      assign bus_in_lock = read_head_lock;
      assign bus_in_resp = read_head_resp;
      assign bus_in_data = read_head_data;
    end else begin : g_west
      assign bus_in_valid = read_valid[lane-1];
      assign bus_in_lane = read_lane[lane-1];
      assign bus_in_lock = read_lock[lane-1];
      assign bus_in_resp = read_resp[lane-1];
      assign bus_in_data = read_data[lane-1];
    end

    if (lane == LANES - 1) begin : g_credit_east_end
      assign credit_in = '0;
    end else begin : g_credit_east
      assign credit_in = read_credit[lane+1];
    end

    pme_read_bus_stage #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_read_stage (
      .clk        (clk_shared),
      .rst        (core_reset),
      .in_valid   (bus_in_valid),
      .in_lane    (bus_in_lane),
      .in_lock    (bus_in_lock),
      .in_resp    (bus_in_resp),
      .in_data    (bus_in_data),
      .out_valid  (read_valid[lane]),
      .out_lane   (read_lane[lane]),
      .out_lock   (read_lock[lane]),
      .out_resp   (read_resp[lane]),
      .out_data   (read_data[lane]),
      .r_valid    (r_valid),
      .r_lock     (r_lock),
      .r_data     (r_data),
      .r_resp     (r_resp),
      .r_credit   (r_credit),
      .credit_in  (credit_in),
      .credit_out (read_credit[lane])
    );

    // write chain
    logic              w_valid;
    logic              w_ready;
    logic [ADDR_W-1:0] w_addr;
    logic [DATA_W-1:0] w_data;
    logic [BE_W-1:0]   w_strb;
    logic              chain_in_valid;
    logic              chain_in_ready;
    logic [1:0]        chain_in_lane;
    logic [ADDR_W-1:0] chain_in_addr;
    logic [DATA_W-1:0] chain_in_data;
    logic [BE_W-1:0]   chain_in_strb;
    logic              chain_out_ready;

    if (lane == 0) begin : g_chain_west_end
      assign chain_in_valid = 1'b0;
      assign chain_in_lane = '0;
      assign chain_in_addr = '0;
      assign chain_in_data = '0;
      assign chain_in_strb = '0;
    end else begin : g_chain_west
      assign chain_in_valid = chain_valid[lane-1];
      assign chain_in_lane = chain_lane[lane-1];
      assign chain_in_addr = chain_addr[lane-1];
      assign chain_in_data = chain_data[lane-1];
      assign chain_in_strb = chain_strb[lane-1];
    end

    assign chain_taken[lane] = chain_in_ready;

    if (lane == LANES - 1) begin : g_chain_east_end
      assign chain_out_ready = write_tail_ready;
    end else begin : g_chain_east
      assign chain_out_ready = chain_taken[lane+1];
    end

    pme_write_chain_stage #(
      .LANE_INDEX (lane)
    ) u_write_stage (
      .clk       (clk_shared),
      .rst       (core_reset),
      .w_valid   (w_valid),
      .w_ready   (w_ready),
      .w_addr    (w_addr),
      .w_data    (w_data),
      .w_strb    (w_strb),
      .in_valid  (chain_in_valid),
      .in_ready  (chain_in_ready),
      .in_lane   (chain_in_lane),
      .in_addr   (chain_in_addr),
      .in_data   (chain_in_data),
      .in_strb   (chain_in_strb),
      .out_valid (chain_valid[lane]),
      .out_ready (chain_out_ready),
      .out_lane  (chain_lane[lane]),
      .out_addr  (chain_addr[lane]),
      .out_data  (chain_data[lane]),
      .out_strb  (chain_strb[lane])
    );

    // write responses, westward
    logic       b_in_valid;
    logic [1:0] b_in_lane;
    logic [1:0] b_in_resp;
    logic       b_valid;
    logic [1:0] b_resp;

    if (lane == LANES - 1) begin : g_b_east_end
      assign b_in_valid = b_head_valid;
      assign b_in_lane = b_head_lane;
      assign b_in_resp = b_head_resp;
    end else begin : g_b_east
      assign b_in_valid = b_valid_west[lane+1];
      assign b_in_lane = b_lane_west[lane+1];
      assign b_in_resp = b_resp_west[lane+1];
    end

    pme_b_stage #(
      .LANE_INDEX (lane)
    ) u_b_stage (
      .clk       (clk_shared),
      .rst       (core_reset),
      .in_valid  (b_in_valid),
      .in_lane   (b_in_lane),
      .in_resp   (b_in_resp),
      .out_valid (b_valid_west[lane]),
      .out_lane  (b_lane_west[lane]),
      .out_resp  (b_resp_west[lane]),
      .b_valid   (b_valid),
      .b_resp    (b_resp)
    );

    // lane
    // read bus registers on the way, one in every even lane with a lane east of it
    pme_lane #(
      .LANE_INDEX (lane),
      .BUS_DELAY  ((lane < LANES - 2 ? lane : LANES - 2) / 2 + 1)
    ) u_lane (
      .clk           (clk_lane[lane]),
      .rst           (lane_reset),
      .hit_valid     (hit_valid[lane]),
      .hit_slot      (hit_slot),
      .hit_line      (hit_line),
      .host_data     (host_data),
      .host_be       (host_be),
      .credit_return (credit_return[lane]),
      .hole_request  (hole_request[lane]),
      .load_valid    (load_valid[lane]),
      .load_slot     (load_slot),
      .load_src_page (load_src_page),
      .load_dst_page (load_dst_page),
      .slot_ready    (slot_ready[lane]),
      .go_valid      (go_valid[lane]),
      .go_slot       (go_slot),
      .free_valid    (free_valid[lane]),
      .free_slot     (free_slot),
      .slot_copied   (slot_copied[lane]),
      .slot_idle     (slot_idle[lane]),
      .slot_rd_err   (slot_rd_err[lane]),
      .slot_wr_err   (slot_wr_err[lane]),
      .lane_busy     (lane_busy[lane]),
      .issue_tick    (issue_tick[lane]),
      .ar_valid      (ar_valid[lane]),
      .ar_ready      (ar_ready[lane]),
      .ar_addr       (ar_addr[lane]),
      .ar_lock       (ar_lock[lane]),
      .release_valid (read_release_valid[lane]),
      .release_lock  (read_release_lock),
      .r_valid       (r_valid),
      .r_lock        (r_lock),
      .r_data        (r_data),
      .r_resp        (r_resp),
      .r_credit      (r_credit),
      .w_valid       (w_valid),
      .w_ready       (w_ready),
      .w_addr        (w_addr),
      .w_data        (w_data),
      .w_strb        (w_strb),
      .b_valid       (b_valid),
      .b_resp        (b_resp)
    );
  end

  // Both resets are asserted synchronously to their own clock. The pins gate
  // the readies and valids, so that they fall in the cycle of assertion
  // without the synchronizers' clear-to-output delay in the path, and the
  // registers behind them stay at 0 until the synchronized release.
  // apb_pready has no register behind it, so it takes that level as well.
  assign host_wr_ready = tap_ready && rst_core_n;
  assign desc_ready = queue_ready && rst_core_n;
  assign src_arvalid = front_arvalid && rst_core_n;
  assign src_rready = front_rready && rst_core_n;
  assign dst_awvalid = back_awvalid && rst_core_n;
  assign dst_wvalid = back_wvalid && rst_core_n;
  assign dst_bready = back_bready && rst_core_n;
  assign cpl_valid = scheduler_cpl_valid && rst_core_n;
  assign apb_pready = apb_rst_n && presetn;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
