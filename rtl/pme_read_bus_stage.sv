// Read bus stage in one lane's band, with the westward credit return. Lanes
// 0 and 2 register the bus where a lane lies east of them, and the other
// lanes take their beats from the register to their west. At three lanes a
// beat so reaches every lane one cycle after it leaves the R port.
module pme_read_bus_stage
  import pme_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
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

  // credit return from the east, and on to the west
  // bits of lanes to the west of this stage are unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]  credit_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0]  credit_out
);

  if (LANE_INDEX % 2 == 0 && LANE_INDEX < LANES - 1) begin : g_register
    // beat register, loaded every cycle
    always_ff @(posedge clk) begin
      out_lane <= in_lane;
      out_lock <= in_lock;
      out_resp <= in_resp;
      out_data <= in_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        r_valid <= 1'b0;
      end else begin
        r_valid <= in_valid && in_lane == 2'(LANE_INDEX);
      end
    end

    // pass east only what lanes further east can use
    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= in_valid && in_lane != 2'(LANE_INDEX);
      end
    end

    assign r_lock = out_lock;
    assign r_data = out_data;
    assign r_resp = out_resp;
  end else begin : g_wire
    // The lane takes its beats from the register in the lane to its west.
    assign out_valid = in_valid && in_lane != 2'(LANE_INDEX);
    assign out_lane = in_lane;
    assign out_lock = in_lock;
    assign out_resp = in_resp;
    assign out_data = in_data;

    assign r_valid = in_valid && in_lane == 2'(LANE_INDEX);
    assign r_lock = in_lock;
    assign r_data = in_data;
    assign r_resp = in_resp;
  end

  // Credits are wires from each lane's own register to the counters at the
  // R port, so that a freed entry is counted two cycles after its copy write.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    if (lane > LANE_INDEX) begin : g_pass
      assign credit_out[lane] = credit_in[lane];
    end else if (lane == LANE_INDEX) begin : g_own
      assign credit_out[lane] = r_credit;
    end else begin : g_west
      assign credit_out[lane] = 1'b0;
    end
  end

endmodule
