// ----------------------------------------------------------------------------
// veq_beat_ctrl.sv : valid, context and flags of beats in flight
// ----------------------------------------------------------------------------

module veq_beat_ctrl #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             beat_en,

  input  logic [2:0]       s0_ctx,
  input  logic             s0_frame_start,

  input  logic             smp_take,
  input  logic             smp_lane,

  output logic             s10_valid,
  output logic [2:0]       s10_ctx,
  output logic [2:0]       s14_ctx,

  output logic             s18_valid,
  output logic             s19_valid,
  output logic [2:0]       s19_ctx,
  output logic             s19_frame_start,
  output logic [LANES-1:0] s19_sample,

  output logic             m_axis_tvalid
);

  localparam int LAST = 19;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic ctrl_clk;

  veq_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_en | rst),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  // --------------------------------------------------------------------------
  // S1 to S19
  // --------------------------------------------------------------------------

  logic [LAST:1]      valid;
  logic [LAST:1][2:0] ctx;
  logic [LAST:1]      frame_start;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], 1'b1};
    end
  end

  always_ff @(posedge ctrl_clk) begin
    ctx[LAST-1:1]         <= {ctx[LAST-2:1], s0_ctx};
    frame_start[LAST-1:1] <= {frame_start[LAST-2:1], s0_frame_start};
  end

  // The S19 fields drive the output stream, so they take beats only. They read 0 after a core reset
  // and hold the last beat between beats.
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctx[LAST]         <= '0;
      frame_start[LAST] <= 1'b0;
    end else if (valid[LAST-1]) begin
      ctx[LAST]         <= ctx[LAST-1];
      frame_start[LAST] <= frame_start[LAST-1];
    end
  end

  assign s10_valid       = valid[10];
  assign s10_ctx         = ctx[10];
  assign s14_ctx         = ctx[14];
  assign s18_valid       = valid[LAST-1];
  assign s19_valid       = valid[LAST];
  assign s19_ctx         = ctx[LAST];
  assign s19_frame_start = frame_start[LAST];

  // --------------------------------------------------------------------------
  // RLS sample flag, S11 to S19
  // --------------------------------------------------------------------------

  // The sample is taken as its beat leaves S10 and travels with it, so that the centroid read of the
  // sampled symbol at S19 can be given priority.
  logic [LAST:11][LANES-1:0] sample;
  logic [LANES-1:0]          sample_s10;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign sample_s10[lane] = smp_take & (smp_lane == 1'(lane));
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      sample <= '0;
    end else begin
      sample <= {sample[LAST-1:11], sample_s10};
    end
  end

  assign s19_sample = sample[LAST];

  // --------------------------------------------------------------------------
  // Output valid
  // --------------------------------------------------------------------------

  // The output is valid for one cycle after each enabled edge that loads a beat into S19
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= beat_en & valid[LAST-1];
    end
  end

endmodule
