// ----------------------------------------------------------------------------
// veq_cordic_step.sv : one vectoring CORDIC iteration
// ----------------------------------------------------------------------------

module veq_cordic_step #(
  parameter int SHIFT       = 2,
  parameter int Y_IN_WIDTH  = 14,
  parameter int Y_OUT_WIDTH = 13
) (
  input  logic [14:0]                   x_in,
  input  logic signed [Y_IN_WIDTH-1:0]  y_in,
  output logic [14:0]                   x_out,
  output logic signed [Y_OUT_WIDTH-1:0] y_out
);

  logic                   rotate_down;
  logic signed [14:0]     y_wide;
  logic [14:0]            y_shifted;
  logic [Y_OUT_WIDTH-1:0] x_shifted;

  assign rotate_down = !y_in[Y_IN_WIDTH-1];

  // Shifted operands
  assign y_wide    = 15'(y_in);
  assign y_shifted = y_wide >>> SHIFT;
  assign x_shifted = Y_OUT_WIDTH'(x_in >> SHIFT);

  // x never goes negative and stays below 2^15, so it is kept unsigned. The
  // new y is formed modulo 2^Y_OUT_WIDTH because its range over every 12-bit
  // input fits that width.
  assign x_out = rotate_down ? x_in + y_shifted : x_in - y_shifted;
  assign y_out = rotate_down ? y_in[Y_OUT_WIDTH-1:0] - x_shifted : y_in[Y_OUT_WIDTH-1:0] + x_shifted;

endmodule
