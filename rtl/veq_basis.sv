// ----------------------------------------------------------------------------
// veq_basis.sv : linear and cubic basis terms of one lane
// ----------------------------------------------------------------------------

module veq_basis (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        beat_en,

  input  logic [19:0] s6_symbol,

  output logic [23:0] s8_lin,
  output logic [23:0] s9_lin,
  output logic [23:0] s9_cub
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic basis_clk;

  veq_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_en | rst),
    .test_enable (test_enable),
    .gated_clk   (basis_clk)
  );

  // --------------------------------------------------------------------------
  // S7 power
  // --------------------------------------------------------------------------

  logic signed [9:0]  s6_i;
  logic signed [9:0]  s6_q;
  logic        [19:0] power;

  logic        [19:0] s7_symbol;
  logic        [19:0] s7_power;

  assign s6_i  = s6_symbol[9:0];
  assign s6_q  = s6_symbol[19:10];
  assign power = s6_i * s6_i + s6_q * s6_q;

  always_ff @(posedge basis_clk) begin
    s7_symbol <= s6_symbol;
    s7_power  <= power;
  end

  // --------------------------------------------------------------------------
  // S8 rounded power
  // --------------------------------------------------------------------------

  // The power is rounded to 12 bits with ties to even: half an LSB is added, and on an exact tie the
  // odd result is made even by clearing its LSB.
  logic [19:0] power_half;
  logic        power_tie;
  logic [12:0] power_rounded;
  logic [11:0] power_short;

  logic [19:0] s8_symbol;
  logic [11:0] s8_power;

  assign power_half    = s7_power + 20'd64;
  assign power_tie     = power_half[6:0] == 7'd0;
  assign power_rounded = {power_half[19:8], power_half[7] & ~power_tie};
  assign power_short   = power_rounded[12] ? 12'hfff : power_rounded[11:0];

  always_ff @(posedge basis_clk) begin
    s8_symbol <= s7_symbol;
    s8_power  <= power_short;
  end

  assign s8_lin = {s8_symbol[19], s8_symbol[19:10], 1'b0, s8_symbol[9], s8_symbol[9:0], 1'b0};

  // --------------------------------------------------------------------------
  // S9 cubic terms
  // --------------------------------------------------------------------------

  logic [19:0] s9_symbol;
  logic [23:0] cub;

  for (genvar comp = 0; comp < 2; comp++) begin : g_comp
    logic signed [9:0]  x;
    logic signed [12:0] gain;
    logic signed [22:0] product;
    logic signed [22:0] product_half;
    logic               tie;
    logic signed [14:0] rounded;

    assign x            = s8_symbol[10*comp +: 10];
    assign gain         = {1'b0, s8_power};
    assign product      = x * gain;
    assign product_half = product + 23'sd128;
    assign tie          = product_half[7:0] == 8'd0;
    assign rounded      = {product_half[22:9], product_half[8] & ~tie};

    always_comb begin
      if (rounded > 15'sd2047) begin
        cub[12*comp +: 12] = 12'h7ff;
      end else if (rounded < -15'sd2048) begin
        cub[12*comp +: 12] = 12'h800;
      end else begin
        cub[12*comp +: 12] = rounded[11:0];
      end
    end
  end

  always_ff @(posedge basis_clk) begin
    s9_symbol <= s8_symbol;
    s9_cub    <= cub;
  end

  assign s9_lin = {s9_symbol[19], s9_symbol[19:10], 1'b0, s9_symbol[9], s9_symbol[9:0], 1'b0};

endmodule
