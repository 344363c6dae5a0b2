// ----------------------------------------------------------------------------
// veq_taps.sv : tap array of one lane
// ----------------------------------------------------------------------------

module veq_taps #(
  parameter int ROWS_S11 = 10,
  parameter int ROWS_S12 = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               beat_en,

  input  logic [8*2*12-1:0]  phi,
  input  logic [8*2*6*3-1:0] digits,
  input  logic [31:0]        correction,

  output logic [23:0]        s13_y
);

  localparam int WIDTH = 28;
  localparam int ROWS  = 8 * 2 * 6 + 1;

  // --------------------------------------------------------------------------
  // Bits that can be nonzero at each stage
  // --------------------------------------------------------------------------

  function automatic veq_arith_pkg::row_masks_t product_masks();
    veq_arith_pkg::row_masks_t masks;
    masks = '0;
    for (int row = 0; row < ROWS - 1; row++) begin
      masks[row] = 32'h1fff << (2 * (row / 16));
    end
    masks[ROWS-1] = 32'hffff;
    return masks;
  endfunction

  function automatic veq_arith_pkg::row_masks_t offset_masks(veq_arith_pkg::row_masks_t masks_s11);
    veq_arith_pkg::row_masks_t masks;
    masks = masks_s11;
    masks[ROWS_S11] = 32'hfff0000;
    return masks;
  endfunction

  localparam veq_arith_pkg::row_masks_t MASK_S11 = veq_arith_pkg::reduce_masks(product_masks(), ROWS, ROWS_S11, WIDTH);
  localparam veq_arith_pkg::row_masks_t MASK_S12 = veq_arith_pkg::reduce_masks(offset_masks(MASK_S11), ROWS_S11 + 1,
                                                                              ROWS_S12, WIDTH);

  // --------------------------------------------------------------------------
  // One sum per output component
  // --------------------------------------------------------------------------

  // Output I sums wtI*phiI - wtQ*phiQ and output Q sums wtI*phiQ + wtQ*phiI. The coefficients arrive as
  // radix-4 Booth digits {neg, two, one}, so the subtraction only inverts the neg bit of the wtQ digits.
  // Every row is a 13-bit digit product with its sign bit inverted, and one more row corrects the sum
  // for the inverted sign bits, the negated digits and the rounding (see veq_arith_pkg).
  for (genvar out = 0; out < 2; out++) begin : g_out
    logic [ROWS-1:0][WIDTH-1:0]     rows;
    logic [ROWS_S11-1:0][WIDTH-1:0] tree_s11;
    logic [ROWS_S12-1:0][WIDTH-1:0] tree_s12;
    logic [1:0][WIDTH-1:0]          tree_s13;

    logic [ROWS_S11-1:0][WIDTH-1:0] s11_rows;
    logic [ROWS_S12-1:0][WIDTH-1:0] s12_rows;
    logic                           taps_clk;

    veq_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_en | rst),
      .test_enable (test_enable),
      .gated_clk   (taps_clk)
    );

    // Digit products
    for (genvar term = 0; term < 8; term++) begin : g_term
      for (genvar product = 0; product < 2; product++) begin : g_product
        localparam int  COEFF_COMP = product;
        localparam int  PHI_COMP   = out ^ product;
        localparam bit  NEGATE     = (out == 0) && (product == 1);

        logic [11:0] operand;

        assign operand = phi[(term*2+PHI_COMP)*12 +: 12];

        for (genvar digit = 0; digit < 6; digit++) begin : g_digit
          logic [2:0]  code;
          logic        negative;
          logic [12:0] magnitude;
          logic [12:0] signed_product;

          assign code           = digits[((term*2+COEFF_COMP)*6+digit)*3 +: 3];
          assign negative       = code[2] ^ NEGATE;
          assign magnitude      = ({13{code[0]}} & {operand[11], operand}) | ({13{code[1]}} & {operand, 1'b0});
          assign signed_product = magnitude ^ {13{negative}};

          assign rows[digit*16+term*2+product] = WIDTH'({~signed_product[12], signed_product[11:0]}) << (2 * digit);
        end
      end
    end

    // The constant upper half of the correction row joins at S12, so that no S11 register holds a constant
    assign rows[ROWS-1] = {12'd0, correction[16*out +: 16]};

    // S11
    veq_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS_IN  (ROWS),
      .ROWS_OUT (ROWS_S11)
    ) u_tree_s11 (
      .rows_in  (rows),
      .rows_out (tree_s11)
    );

    // Bits that can never be set carry no register
    for (genvar row = 0; row < ROWS_S11; row++) begin : g_s11_row
      for (genvar column = 0; column < WIDTH; column++) begin : g_bit
        if (MASK_S11[row][column]) begin : g_flop
          always_ff @(posedge taps_clk) begin
            s11_rows[row][column] <= tree_s11[row][column];
          end
        end else begin : g_zero
          assign s11_rows[row][column] = tree_s11[row][column];
        end
      end
    end

    // S12
    veq_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS_IN  (ROWS_S11 + 1),
      .ROWS_OUT (ROWS_S12)
    ) u_tree_s12 (
      .rows_in  ({{veq_arith_pkg::ROW_OFFSET[27:16], 16'd0}, s11_rows}),
      .rows_out (tree_s12)
    );

    for (genvar row = 0; row < ROWS_S12; row++) begin : g_s12_row
      for (genvar column = 0; column < WIDTH; column++) begin : g_bit
        if (MASK_S12[row][column]) begin : g_flop
          always_ff @(posedge taps_clk) begin
            s12_rows[row][column] <= tree_s12[row][column];
          end
        end else begin : g_zero
          assign s12_rows[row][column] = tree_s12[row][column];
        end
      end
    end

    // S13 carry-propagate add, rounding and saturation
    logic [WIDTH-1:0]   total;
    logic               tie;
    logic signed [17:0] rounded;
    logic [11:0]        s13_value;

    veq_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS_IN  (ROWS_S12),
      .ROWS_OUT (2)
    ) u_tree_s13 (
      .rows_in  (s12_rows),
      .rows_out (tree_s13)
    );

    assign total   = tree_s13[0] + tree_s13[1];
    assign tie     = total[9:0] == 10'd0;
    assign rounded = {total[27:11], total[10] & ~tie};

    always_ff @(posedge taps_clk) begin
      if (rounded > 18'sd2047) begin
        s13_value <= 12'h7ff;
      end else if (rounded < -18'sd2048) begin
        s13_value <= 12'h800;
      end else begin
        s13_value <= rounded[11:0];
      end
    end

    assign s13_y[12*out +: 12] = s13_value;
  end

endmodule
