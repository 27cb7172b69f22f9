// Read bus register stage in one lane's band, with the westward credit return
// and, in the far lanes, the lane's end of the lock release notice
module pme_read_bus_stage
  import pme_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0,
  parameter bit NOTICE = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  // beat from the west
  input  logic              in_valid,
  input  logic [1:0]        in_lane,
  input  logic [3:0]        in_lock,
  input  logic [1:0]        in_resp,
  input  logic [DATA_W-1:0] in_data,

  // beat to the east
  output logic              out_valid,
  output logic [1:0]        out_lane,
  output logic [3:0]        out_lock,
  output logic [1:0]        out_resp,
  output logic [DATA_W-1:0] out_data,

  // this lane
  output logic              r_valid,
  output logic [3:0]        r_lock,
  output logic [DATA_W-1:0] r_data,
  output logic [1:0]        r_resp,
  input  logic              r_credit,

  // lock release notice from the west edge, and this lane's copy
  // verilator lint_off UNUSEDSIGNAL
  input  logic              notice_in_valid,
  input  logic [1:0]        notice_in_lane,
  input  logic [3:0]        notice_in_lock,
  // verilator lint_on UNUSEDSIGNAL
  output logic              notice_valid,
  output logic [3:0]        notice_lock,

  // credit return from the east, and on to the west
  // bits of lanes to the west of this stage are unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]  credit_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0]  credit_out
);

  // beat register, loaded every cycle
  always_ff @(posedge clk) begin
    out_lane <= in_lane;
    out_lock <= in_lock;
    out_resp <= in_resp;
    out_data <= in_data;
  end

  assign r_lock = out_lock;
  assign r_data = out_data;
  assign r_resp = out_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= in_valid && in_lane == 2'(LANE_INDEX);
    end
  end

  // pass east only what lanes further east can use
  if (LANE_INDEX < LANES - 1) begin : g_pass
    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= in_valid && in_lane != 2'(LANE_INDEX);
      end
    end
  end else begin : g_last
    assign out_valid = 1'b0;
  end

  if (NOTICE) begin : g_notice
    always_ff @(posedge clk) begin
      if (rst) begin
        notice_valid <= 1'b0;
      end else begin
        notice_valid <= notice_in_valid && notice_in_lane == 2'(LANE_INDEX);
      end
      notice_lock <= notice_in_lock;
    end
  end else begin : g_no_notice
    assign notice_valid = 1'b0;
    assign notice_lock = '0;
  end

  // Credits of lanes further east cross the die as wire from the lane's own
  // register to one register in the west end stage, so that the far lanes'
  // R buffers are not short of credit at full rate. Our own lane's pulse
  // passes straight on.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    if (lane > LANE_INDEX && LANE_INDEX > 0) begin : g_pass
      assign credit_out[lane] = credit_in[lane];
    end else if (lane > LANE_INDEX) begin : g_east
      logic credit_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          credit_q <= 1'b0;
        end else begin
          credit_q <= credit_in[lane];
        end
      end

      assign credit_out[lane] = credit_q;
    end else if (lane == LANE_INDEX) begin : g_own
      assign credit_out[lane] = r_credit;
    end else begin : g_west
      assign credit_out[lane] = 1'b0;
    end
  end

endmodule
