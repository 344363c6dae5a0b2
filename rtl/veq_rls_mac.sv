// ----------------------------------------------------------------------------
// veq_rls_mac.sv : pipelined complex multiply-accumulate unit
// ----------------------------------------------------------------------------
module veq_rls_mac (
  input  logic               clk,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_conj_a,
  input  logic               in_conj_b,
  input  logic signed [28:0] in_a_re,
  input  logic signed [27:0] in_a_im,
  input  logic signed [28:0] in_b_re,
  input  logic signed [27:0] in_b_im,
  output logic signed [57:0] acc_re,
  output logic signed [57:0] acc_im
);

  // Three real products (a + jb)(c + jd):
  //   k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  //   re = k1 - k3, im = k1 + k2
  // A conjugated B negates d in the sums. A conjugated A negates b, which
  // turns the sign of k3 in the real part.
  //
  // The real parts carry unsigned 28-bit values only beside a zero imaginary
  // part, so every sum fits in 29 bits.
  //
  // An idle cycle enters zero operands, so the pipeline needs no enables and
  // the accumulator holds its value until the next group starts.

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------
  logic               op_first;
  logic               op_conj_a;
  logic signed [28:0] factor [3];
  logic signed [28:0] sum    [3];

  always_ff @(posedge clk) begin
    op_first  <= in_valid & in_first;
    op_conj_a <= in_conj_a;
    if (in_valid) begin
      factor[0] <= in_b_re;
      factor[1] <= in_a_re;
      factor[2] <= 29'(in_a_im);
      sum[0]    <= in_conj_a ? in_a_re - 29'(in_a_im) : in_a_re + 29'(in_a_im);
      sum[1]    <= in_conj_b ? -29'(in_b_im) - in_b_re : 29'(in_b_im) - in_b_re;
      sum[2]    <= in_conj_b ? in_b_re - 29'(in_b_im) : in_b_re + 29'(in_b_im);
    end else begin
      for (int p = 0; p < 3; p++) begin
        factor[p] <= '0;
        sum[p]    <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product stage, each factor cut into four slices
  // --------------------------------------------------------------------------
  // Four slices of 7, 7, 7 and 8 bits keep the carry chain of each partial
  // product short enough for one cycle with room to spare.
  logic               prod_first;
  logic               prod_conj_a;
  logic signed [36:0] slice [3][4];

  always_ff @(posedge clk) begin
    prod_first  <= op_first;
    prod_conj_a <= op_conj_a;
    for (int p = 0; p < 3; p++) begin
      slice[p][0] <= sum[p] * $signed({1'b0, factor[p][6:0]});
      slice[p][1] <= sum[p] * $signed({1'b0, factor[p][13:7]});
      slice[p][2] <= sum[p] * $signed({1'b0, factor[p][20:14]});
      slice[p][3] <= sum[p] * $signed(factor[p][28:21]);
    end
  end

  // --------------------------------------------------------------------------
  // Product sum stage
  // --------------------------------------------------------------------------
  // Products are kept modulo 2^58: k1 alone can pass that width, the real and
  // imaginary sums never do.
  logic               sum_first;
  logic               sum_conj_a;
  logic signed [57:0] product [3];

  always_ff @(posedge clk) begin
    sum_first  <= prod_first;
    sum_conj_a <= prod_conj_a;
    for (int p = 0; p < 3; p++) begin
      product[p] <= 58'(slice[p][0]) + (58'(slice[p][1]) <<< 7) + (58'(slice[p][2]) <<< 14) + (58'(slice[p][3]) <<< 21);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    acc_re <= (sum_first ? 58'sd0 : acc_re) + product[0] + (sum_conj_a ? product[2] : -product[2]);
    acc_im <= (sum_first ? 58'sd0 : acc_im) + product[0] + product[1];
  end

endmodule
