// APB configuration registers and their crossings to and from clk_core.
// CTRL lives in pclk and is sent to the core by a free-running request and
// acknowledge handshake, so the core copies it again after a reset of its
// own. The status word goes the other way by the same kind of handshake, as a
// snapshot taken whenever the previous one has been acknowledged.
module pme_apb_config #(
  parameter int LANES = 4
) (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // the byte offset and the unused CTRL bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        apb_rst_n,

  // core side, on the ungated clock
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_reset,
  output logic        cfg_enable,
  output logic        cfg_clock_force,
  input  logic        stat_busy,
  input  logic        stat_queue_empty,
  input  logic [7:0]  stat_slots,
  input  logic [8:0]  stat_queued,
  input  logic [31:0] stat_pages,
  input  logic [31:0] stat_errors
);

  localparam int STATUS_W = 83;
  localparam logic [31:0] ID_VALUE = {24'h504D01, 8'(LANES)};

  // APB reset
  logic apb_reset;

  pme_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .rst_n       (apb_rst_n)
  );

  assign apb_reset = !apb_rst_n;

  // register decode
  logic [9:0] word;
  logic       access_write;
  logic       mapped;

  assign word = apb_paddr[11:2];
  assign access_write = apb_psel && apb_penable && apb_pwrite;
  assign mapped = word <= 10'd4;

  // CTRL
  logic [1:0] ctrl;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl <= '0;
    end else if (access_write && word == 10'd1) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // status copy in pclk
  logic [STATUS_W-1:0] status;
  logic                status_busy;
  logic                status_queue_empty;
  logic [7:0]          status_slots;
  logic [8:0]          status_queued;
  logic [31:0]         status_pages;
  logic [31:0]         status_errors;

  assign {status_busy, status_queue_empty, status_slots, status_queued, status_pages, status_errors} = status;

  // read data and error
  logic [31:0] read_value;

  always_comb begin
    case (word)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = {30'd0, ctrl};
      10'd2: read_value = {7'd0, status_queued, status_slots, 6'd0, status_queue_empty, status_busy};
      10'd3: read_value = status_pages;
      10'd4: read_value = status_errors;
      default: read_value = '0;
    endcase
  end

  // Both are loaded in every selected cycle, the reset included, because the
  // setup phase of the first access can come while the synchronized reset is
  // still high, and the access then completes from these registers.
  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      apb_prdata <= read_value;
      apb_pslverr <= !mapped;
    end else if (apb_reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // CTRL to the core
  logic       apb_alive;

  pme_sync u_apb_alive_sync (
    .clk      (clk_core),
    .async_in (apb_rst_n),
    .sync_out (apb_alive)
  );

  logic       ctrl_request;
  logic [1:0] ctrl_held;
  logic       ctrl_acknowledge;
  logic [1:0] ctrl_core;

  pme_cdc_send #(
    .WIDTH (2)
  ) u_ctrl_send (
    .clk         (pclk),
    .rst         (apb_reset),
    .data        (ctrl),
    .request     (ctrl_request),
    .held        (ctrl_held),
    .acknowledge (ctrl_acknowledge)
  );

  // The receiver is held in reset while the APB side is, so that no copy of
  // CTRL from before presetn can act after it. The sender restarts its
  // toggle from 0 at the same time, which keeps the pair in step.
  logic ctrl_receive_reset;

  assign ctrl_receive_reset = core_reset || !apb_alive;

  pme_cdc_receive #(
    .WIDTH (2)
  ) u_ctrl_receive (
    .clk         (clk_core),
    .rst         (ctrl_receive_reset),
    .request     (ctrl_request),
    .held        (ctrl_held),
    .acknowledge (ctrl_acknowledge),
    .data        (ctrl_core)
  );

  // The core drops CTRL as soon as it sees the APB reset, a cycle ahead of
  // the receiver's own clear.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      cfg_clock_force <= 1'b0;
    end else begin
      cfg_enable <= ctrl_core[0] && apb_alive;
      cfg_clock_force <= ctrl_core[1] && apb_alive;
    end
  end

  // status to pclk
  logic                status_request;
  logic [STATUS_W-1:0] status_held;
  logic                status_acknowledge;

  pme_cdc_send #(
    .WIDTH (STATUS_W)
  ) u_status_send (
    .clk         (clk_core),
    .rst         (core_reset),
    .data        ({stat_busy, stat_queue_empty, stat_slots, stat_queued, stat_pages, stat_errors}),
    .request     (status_request),
    .held        (status_held),
    .acknowledge (status_acknowledge)
  );

  // The copy is cleared only when both domains are in reset. An APB reset
  // alone keeps it, so the first read after that reset returns the core's
  // counts rather than zero.
  logic core_up;
  logic status_reset;

  pme_sync u_core_up_sync (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  assign status_reset = apb_reset && !core_up;

  pme_cdc_receive #(
    .WIDTH (STATUS_W)
  ) u_status_receive (
    .clk         (pclk),
    .rst         (status_reset),
    .request     (status_request),
    .held        (status_held),
    .acknowledge (status_acknowledge),
    .data        (status)
  );

endmodule
