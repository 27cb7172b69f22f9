// Always-on group on the ungated clk_core.
// It holds the core reset synchronizer and the regional clock gates. Each gate
// is enabled by the scheduler's registered request, and is held on while the
// core is in reset, for two cycles after, and while CTRL.CLOCK_FORCE is set.
// The shared gate also opens for a descriptor waiting in the port's skid
// buffer, which is how an idle block wakes.
module pme_always_on #(
  parameter int LANES = 4
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  // core reset
  output logic             core_rst_n,
  output logic             core_reset,

  // enable terms
  input  logic             shared_request,
  input  logic [LANES-1:0] lane_request,
  input  logic             skid_waiting,
  input  logic             cfg_clock_force,

  // gated clocks
  output logic             clk_shared,
  output logic [LANES-1:0] clk_lane
);

  pme_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  assign core_reset = !core_rst_n;

  // The gates are held on from registers only, one edge after the reset
  // asserts and for two edges after its release. Taken straight from the
  // synchronizer, the reset's assertion would reach the gate enables, which
  // are captured at tap latency, from the pin within the same cycle.
  logic reset_tail;
  logic reset_hold;
  logic force_on;

  always_ff @(posedge clk_core) begin
    reset_tail <= core_reset;
    reset_hold <= reset_tail;
  end

  assign force_on = reset_tail || reset_hold || cfg_clock_force;

  // shared gate
  logic shared_clock_on;

  assign shared_clock_on = shared_request || skid_waiting || force_on;

  pme_clock_gate u_shared_gate (
    .clk         (clk_core),
    .enable      (shared_clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk_shared)
  );

  // lane gates
  logic [LANES-1:0] lane_clock_on;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_clock_on[lane] = lane_request[lane] || force_on;

    pme_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (lane_clock_on[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[lane])
    );
  end

endmodule
