// ----------------------------------------------------------------------------
// veq_rls_div.sv : radix-4 divider for the RLS gain
// ----------------------------------------------------------------------------
module veq_rls_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [27:0] t_value,
  input  logic [27:0] c_new,
  output logic        clamp,
  output logic        ready,
  output logic [27:0] quotient
);

  // g = floor(c_new * 2^20 / gamma), gamma = 2^20 + max(t, 0).
  // The top 20 bits of the dividend are below gamma, so 14 digits suffice,
  // and every remainder, being below gamma, fits in 28 bits.

  logic [27:0] gamma;
  logic [29:0] gamma_x3;
  logic [27:0] remainder;
  logic [7:0]  dividend_low;
  logic [3:0]  digits_left;
  logic        running;
  logic [27:0] gamma_next;
  logic [29:0] shifted;
  // A difference is kept only when it is not negative and then lies below
  // gamma, so bits 29:28 are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] diff_1;
  logic [30:0] diff_2;
  logic [30:0] diff_3;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gamma floor
  assign gamma_next = t_value[27] ? 28'h0100000 : t_value + 28'h0100000;

  // One radix-4 digit
  assign shifted = {remainder, dividend_low[7:6]};
  assign diff_1  = {1'b0, shifted} - {3'b0, gamma};
  assign diff_2  = {1'b0, shifted} - {2'b0, gamma, 1'b0};
  assign diff_3  = {1'b0, shifted} - {1'b0, gamma_x3};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      ready   <= 1'b0;
      clamp   <= 1'b0;
    end else begin
      clamp <= start & t_value[27];
      if (clear) begin
        ready <= 1'b0;
      end
      if (start) begin
        running <= 1'b1;
      end else if (running && digits_left == 4'd0) begin
        running <= 1'b0;
        ready   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gamma        <= gamma_next;
      gamma_x3     <= {2'b0, gamma_next} + {1'b0, gamma_next, 1'b0};
      remainder    <= {8'd0, c_new[27:8]};
      dividend_low <= c_new[7:0];
      digits_left  <= 4'd13;
      quotient     <= '0;
    end else if (running) begin
      dividend_low <= {dividend_low[5:0], 2'b00};
      digits_left  <= digits_left - 4'd1;
      if (!diff_3[30]) begin
        remainder <= diff_3[27:0];
        quotient  <= {quotient[25:0], 2'd3};
      end else if (!diff_2[30]) begin
        remainder <= diff_2[27:0];
        quotient  <= {quotient[25:0], 2'd2};
      end else if (!diff_1[30]) begin
        remainder <= diff_1[27:0];
        quotient  <= {quotient[25:0], 2'd1};
      end else begin
        remainder <= shifted[27:0];
        quotient  <= {quotient[25:0], 2'd0};
      end
    end
  end

endmodule
