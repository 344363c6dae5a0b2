// ----------------------------------------------------------------------------
// veq_input.sv : stream capture and raw symbol delay
// ----------------------------------------------------------------------------

module veq_input #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  s_axis_tvalid,
  input  logic [20*LANES-1:0]   s_axis_tdata,
  input  logic [3:0]            s_axis_tuser,

  output logic                  beat_en,
  output logic [2:0]            s0_ctx,
  output logic                  s0_frame_start,
  output logic [20*LANES-1:0]   s6_symbol
);

  localparam int DEPTH = 6;

  // --------------------------------------------------------------------------
  // S0 capture
  // --------------------------------------------------------------------------

  logic [20*LANES-1:0] s0_symbol;

  // Beats that arrive while the core reset is active are dropped, so none of them can enable the pipeline.
  always_ff @(posedge clk) begin
    beat_en        <= s_axis_tvalid & ~rst;
    s0_symbol      <= s_axis_tdata;
    s0_ctx         <= s_axis_tuser[2:0];
    s0_frame_start <= s_axis_tuser[3];
  end

  // --------------------------------------------------------------------------
  // S1 to S6 delay, one gated group per lane
  // --------------------------------------------------------------------------

  logic gate_enable;

  assign gate_enable = beat_en | rst;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    lane_clk;
    logic [DEPTH-1:0][19:0]  delay;

    veq_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      delay <= {delay[DEPTH-2:0], s0_symbol[20*lane +: 20]};
    end

    assign s6_symbol[20*lane +: 20] = delay[DEPTH-1];
  end

endmodule
