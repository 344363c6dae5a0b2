// ----------------------------------------------------------------------------
// veq_window.sv : S10 window of basis terms for the tap arrays
// ----------------------------------------------------------------------------

module veq_window #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic                      beat_en,
  input  logic                      s10_valid,

  // The S8 terms are read in the one-lane configuration only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*24-1:0]       s8_lin,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*24-1:0]       s9_lin,
  input  logic [LANES*24-1:0]       s9_cub,

  output logic [LANES*8*2*12-1:0]   phi
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic window_clk;

  veq_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_en | rst),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  // --------------------------------------------------------------------------
  // Term registers
  // --------------------------------------------------------------------------

  // The current beat's terms sit in S10, the next beat's in S9. The previous beat's terms are taken
  // from S10 as it advances, and are zero while S10 holds no beat yet, so that symbols before the
  // first beat after a reset count as zero.
  if (LANES == 2) begin : g_two
    logic [23:0] lin0_current;
    logic [23:0] lin1_current;
    logic [23:0] cub0_current;
    logic [23:0] cub1_current;
    logic [23:0] lin0_previous;
    logic [23:0] lin1_previous;
    logic [23:0] cub1_previous;

    always_ff @(posedge window_clk) begin
      lin0_current  <= s9_lin[23:0];
      lin1_current  <= s9_lin[47:24];
      cub0_current  <= s9_cub[23:0];
      cub1_current  <= s9_cub[47:24];
      lin0_previous <= lin0_current & {24{s10_valid}};
      lin1_previous <= lin1_current & {24{s10_valid}};
      cub1_previous <= cub1_current & {24{s10_valid}};
    end

    // Lane 0 holds symbol 2m, lane 1 symbol 2m+1
    assign phi[191:0] = {cub1_previous, cub0_current, cub1_current, lin0_previous,
                         lin1_previous, lin0_current, lin1_current, s9_lin[23:0]};

    assign phi[383:192] = {cub0_current, cub1_current, s9_cub[23:0], lin1_previous,
                           lin0_current, lin1_current, s9_lin[23:0], s9_lin[47:24]};
  end else begin : g_one
    logic [23:0] lin_current;
    logic [23:0] cub_current;
    logic [23:0] lin_previous;
    logic [23:0] cub_previous;
    logic [23:0] lin_before;

    always_ff @(posedge window_clk) begin
      lin_current  <= s9_lin;
      cub_current  <= s9_cub;
      lin_previous <= lin_current & {24{s10_valid}};
      cub_previous <= cub_current & {24{s10_valid}};
      lin_before   <= lin_previous;
    end

    assign phi = {cub_previous, cub_current, s9_cub, lin_before,
                  lin_previous, lin_current, s9_lin, s8_lin};
  end

endmodule
