// ----------------------------------------------------------------------------
// veq_slicer.sv : ring and sector decision of one lane
// ----------------------------------------------------------------------------

// Registers load on beat_en as plain enables, so synthesis can turn them into
// clock gates. ctx_in must carry the context of the beat in S14, because its
// thresholds are read as it moves to S15. The ring table is read as the beat
// moves to S18.

module veq_slicer (
  input  logic              clk,
  input  logic              rst,
  input  logic              beat_en,
  input  logic [23:0]       y_in,
  input  logic [2:0]        ctx_in,
  input  logic [8*3*24-1:0] cfg_thr,
  input  logic [8*4*21-1:0] cfg_ring,
  output logic [23:0]       y_out,
  output logic [5:0]        index_out
);

  // --------------------------------------------------------------------------
  // CORDIC angles, atan(2^-i) in 1/65536 turns
  // --------------------------------------------------------------------------

  localparam logic [15:0] ANGLE_0  = 16'd8192;
  localparam logic [15:0] ANGLE_1  = 16'd4836;
  localparam logic [15:0] ANGLE_2  = 16'd2555;
  localparam logic [15:0] ANGLE_3  = 16'd1297;
  localparam logic [15:0] ANGLE_4  = 16'd651;
  localparam logic [15:0] ANGLE_5  = 16'd326;
  localparam logic [15:0] ANGLE_6  = 16'd163;
  localparam logic [15:0] ANGLE_7  = 16'd81;
  localparam logic [15:0] ANGLE_8  = 16'd41;
  localparam logic [15:0] ANGLE_9  = 16'd20;
  localparam logic [15:0] ANGLE_10 = 16'd10;
  localparam logic [15:0] ANGLE_11 = 16'd5;

  // Each iteration keeps y only as wide as its range over every 24-bit input
  // word. The unit bench checks the angle of every word.

  // --------------------------------------------------------------------------
  // S14: power, half-plane fold, iterations 0 and 1
  // --------------------------------------------------------------------------

  logic signed [11:0] y_real;
  logic signed [11:0] y_imag;
  logic [23:0]        power;

  assign y_real = y_in[11:0];
  assign y_imag = y_in[23:12];
  assign power  = 24'(y_real * y_real) + 24'(y_imag * y_imag);

  // After the fold and the scaling by 4, iterations 0 and 1 shift without
  // loss, so x and y after iteration 1 are plain sums of |yI| and |yQ|. Both
  // outcomes are formed at once and chosen by a magnitude compare, which takes
  // the carry chains of the fold and of iteration 0 off the path.
  logic               fold;
  logic               imag_zero;
  logic               down_0;
  logic               down_1;
  logic [10:0]        real_flip;
  logic [10:0]        imag_flip;
  logic signed [11:0] imag_turned_flip;
  logic signed [11:0] real_turned_flip;
  logic               real_turned_negate;

  assign fold      = y_real[11];
  assign imag_zero = y_imag == 12'd0;
  assign down_0    = fold ? (y_imag[11] | imag_zero) : !y_imag[11];

  // |yI| = real_flip + fold and |yQ| = imag_flip + sign, without a carry chain
  assign real_flip = y_real[10:0] ^ {11{fold}};
  assign imag_flip = y_imag[10:0] ^ {11{y_imag[11]}};

  logic imag_above;
  logic imag_equal;

  assign imag_above = ({2'b0, imag_flip} + 13'(y_imag[11])) > ({2'b0, real_flip} + 13'(fold));
  assign imag_equal = ({2'b0, imag_flip} + 13'(y_imag[11])) == ({2'b0, real_flip} + 13'(fold));
  assign down_1     = down_0 ? (imag_above | imag_equal) : !imag_above;

  // Set when iteration 1 turns the same way as iteration 0
  logic imag_same;

  assign imag_same = imag_above | (imag_equal & down_0);

  // The turned parts are s*yQ and -d0*s*yI, with s the sign of the fold
  assign imag_turned_flip   = y_imag ^ {12{fold}};
  assign real_turned_negate = down_0 != fold;
  assign real_turned_flip   = y_real ^ {12{real_turned_negate}};

  logic [14:0]        x_same;
  logic [14:0]        x_other;
  logic signed [13:0] y_same;
  logic signed [13:0] y_other;
  logic [14:0]        x_1;
  logic signed [13:0] y_1;

  assign x_same  = 15'd2 * ({4'b0, real_flip} + 15'(fold)) + 15'd6 * ({4'b0, imag_flip} + 15'(y_imag[11]));
  assign x_other = 15'd6 * ({4'b0, real_flip} + 15'(fold)) + 15'd2 * ({4'b0, imag_flip} + 15'(y_imag[11]));
  assign y_same  = 14'sd2 * (14'(imag_turned_flip) + 14'(fold)) + 14'sd6 * (14'(real_turned_flip) + 14'(real_turned_negate));
  assign y_other = 14'sd6 * (14'(imag_turned_flip) + 14'(fold)) + 14'sd2 * (14'(real_turned_flip) + 14'(real_turned_negate));
  assign x_1     = imag_same ? x_same : x_other;
  assign y_1     = imag_same ? y_same : y_other;

  logic [15:0] angle_14;

  assign angle_14 = {fold, 15'd0} + (down_0 ? ANGLE_0 : -ANGLE_0)
                    + (down_1 ? ANGLE_1 : -ANGLE_1);

  logic [23:0]        y_s14;
  logic [23:0]        power_s14;
  logic [15:0]        angle_s14;
  logic [14:0]        x_s14;
  logic signed [13:0] yv_s14;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s14     <= y_in;
      power_s14 <= power;
      angle_s14 <= angle_14;
      x_s14     <= x_1;
      yv_s14    <= y_1;
    end
  end

  // --------------------------------------------------------------------------
  // S15: ring, iterations 2 and 3, angle
  // --------------------------------------------------------------------------

  logic [23:0] threshold_0;
  logic [23:0] threshold_1;
  logic [23:0] threshold_2;
  logic [1:0]  ring;

  assign threshold_0 = cfg_thr[(ctx_in*3+0)*24 +: 24];
  assign threshold_1 = cfg_thr[(ctx_in*3+1)*24 +: 24];
  assign threshold_2 = cfg_thr[(ctx_in*3+2)*24 +: 24];
  assign ring        = 2'(power_s14 >= threshold_0) + 2'(power_s14 >= threshold_1) + 2'(power_s14 >= threshold_2);

  logic [14:0]        x_2;
  logic signed [12:0] y_2;
  logic [14:0]        x_3;
  logic signed [11:0] y_3;

  veq_cordic_step #(.SHIFT(2), .Y_IN_WIDTH(14), .Y_OUT_WIDTH(13)) u_step_2 (
    .x_in  (x_s14),
    .y_in  (yv_s14),
    .x_out (x_2),
    .y_out (y_2)
  );

  veq_cordic_step #(.SHIFT(3), .Y_IN_WIDTH(13), .Y_OUT_WIDTH(12)) u_step_3 (
    .x_in  (x_2),
    .y_in  (y_2),
    .x_out (x_3),
    .y_out (y_3)
  );

  logic [15:0] angle_15;

  assign angle_15 = angle_s14 + (!yv_s14[13] ? ANGLE_2 : -ANGLE_2)
                    + (!y_2[12] ? ANGLE_3 : -ANGLE_3);

  logic [23:0]        y_s15;
  logic [2:0]         ctx_s15;
  logic [1:0]         ring_s15;
  logic [15:0]        angle_s15;
  logic [14:0]        x_s15;
  logic signed [11:0] yv_s15;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s15     <= y_s14;
      ctx_s15   <= ctx_in;
      ring_s15  <= ring;
      angle_s15 <= angle_15;
      x_s15     <= x_3;
      yv_s15    <= y_3;
    end
  end

  // --------------------------------------------------------------------------
  // S16: iterations 4 and 5, angle
  // --------------------------------------------------------------------------

  logic [14:0]        x_4;
  logic signed [11:0] y_4;
  logic [14:0]        x_5;
  logic signed [10:0] y_5;

  veq_cordic_step #(.SHIFT(4), .Y_IN_WIDTH(12), .Y_OUT_WIDTH(12)) u_step_4 (
    .x_in  (x_s15),
    .y_in  (yv_s15),
    .x_out (x_4),
    .y_out (y_4)
  );

  veq_cordic_step #(.SHIFT(5), .Y_IN_WIDTH(12), .Y_OUT_WIDTH(11)) u_step_5 (
    .x_in  (x_4),
    .y_in  (y_4),
    .x_out (x_5),
    .y_out (y_5)
  );

  logic [15:0] angle_16;

  assign angle_16 = angle_s15 + (!yv_s15[11] ? ANGLE_4 : -ANGLE_4)
                    + (!y_4[11] ? ANGLE_5 : -ANGLE_5);

  logic [23:0]        y_s16;
  logic [2:0]         ctx_s16;
  logic [1:0]         ring_s16;
  logic [15:0]        angle_s16;
  logic [14:0]        x_s16;
  logic signed [10:0] yv_s16;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s16     <= y_s15;
      ctx_s16   <= ctx_s15;
      ring_s16  <= ring_s15;
      angle_s16 <= angle_16;
      x_s16     <= x_5;
      yv_s16    <= y_5;
    end
  end

  // --------------------------------------------------------------------------
  // S17: iterations 6 and 7, angle, ring entry select
  // --------------------------------------------------------------------------

  logic [14:0]        x_6;
  logic signed [9:0]  y_6;
  logic [14:0]        x_7;
  logic signed [8:0]  y_7;

  veq_cordic_step #(.SHIFT(6), .Y_IN_WIDTH(11), .Y_OUT_WIDTH(10)) u_step_6 (
    .x_in  (x_s16),
    .y_in  (yv_s16),
    .x_out (x_6),
    .y_out (y_6)
  );

  veq_cordic_step #(.SHIFT(7), .Y_IN_WIDTH(10), .Y_OUT_WIDTH(9)) u_step_7 (
    .x_in  (x_6),
    .y_in  (y_6),
    .x_out (x_7),
    .y_out (y_7)
  );

  logic [15:0] angle_17;

  assign angle_17 = angle_s16 + (!yv_s16[10] ? ANGLE_6 : -ANGLE_6)
                    + (!y_6[9] ? ANGLE_7 : -ANGLE_7);

  // One-hot by {context, ring}
  logic [31:0] entry_select;

  assign entry_select = 32'd1 << {ctx_s16, ring_s16};

  logic [23:0]        y_s17;
  logic [31:0]        entry_select_s17;
  logic [15:0]        angle_s17;
  logic [14:0]        x_s17;
  logic signed [8:0]  yv_s17;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s17            <= y_s16;
      entry_select_s17 <= entry_select;
      angle_s17        <= angle_17;
      x_s17            <= x_7;
      yv_s17           <= y_7;
    end
  end

  // --------------------------------------------------------------------------
  // S18: iterations 8 to 11, ring table read, angle offset
  // --------------------------------------------------------------------------

  // Only the sign of the last y is used, so the rest of the last step is
  // left unread and synthesis removes it.
  logic [14:0]        x_8;
  logic signed [7:0]  y_8;
  logic [14:0]        x_9;
  logic signed [6:0]  y_9;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]        x_10;
  logic signed [5:0]  y_10;
  /* verilator lint_on UNUSEDSIGNAL */

  veq_cordic_step #(.SHIFT(8), .Y_IN_WIDTH(9), .Y_OUT_WIDTH(8)) u_step_8 (
    .x_in  (x_s17),
    .y_in  (yv_s17),
    .x_out (x_8),
    .y_out (y_8)
  );

  veq_cordic_step #(.SHIFT(9), .Y_IN_WIDTH(8), .Y_OUT_WIDTH(7)) u_step_9 (
    .x_in  (x_8),
    .y_in  (y_8),
    .x_out (x_9),
    .y_out (y_9)
  );

  veq_cordic_step #(.SHIFT(10), .Y_IN_WIDTH(7), .Y_OUT_WIDTH(6)) u_step_10 (
    .x_in  (x_9),
    .y_in  (y_9),
    .x_out (x_10),
    .y_out (y_10)
  );

  logic [20:0] ring_entry;

  always_comb begin
    ring_entry = '0;
    for (int entry = 0; entry < 32; entry++) begin
      ring_entry = ring_entry | (cfg_ring[entry*21 +: 21] & {21{entry_select_s17[entry]}});
    end
  end

  logic [15:0] angle_delta;

  assign angle_delta = angle_s17 + (!yv_s17[8] ? ANGLE_8 : -ANGLE_8)
                     + (!y_8[7] ? ANGLE_9 : -ANGLE_9)
                     + (!y_9[6] ? ANGLE_10 : -ANGLE_10)
                     + (!y_10[5] ? ANGLE_11 : -ANGLE_11)
                     - {ring_entry[14:7], 8'd0};

  logic [23:0] y_s18;
  logic [15:0] angle_delta_s18;
  logic [6:0]  count_s18;
  logic [5:0]  base_s18;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s18           <= y_s17;
      angle_delta_s18 <= angle_delta;
      count_s18       <= ring_entry[6:0];
      base_s18        <= ring_entry[20:15];
    end
  end

  // --------------------------------------------------------------------------
  // S19: sector, point index, output register
  // --------------------------------------------------------------------------

  // The base is added inside the product sum, and the wrap is the sign of a
  // second sum on the same partial products, so that no carry chain follows
  // the product.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] sector_sum;
  logic [23:0] wrap_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        wrap;
  logic [5:0]  index;

  assign sector_sum = 24'(angle_delta_s18 * count_s18) + 24'd32768 + {2'd0, base_s18, 16'd0};
  assign wrap_sum   = 24'(angle_delta_s18 * count_s18) + 24'd32768 - {1'd0, count_s18, 16'd0};

  // The sector reaches the count only at the wrap back to sector 0
  assign wrap  = !wrap_sum[23];
  assign index = wrap ? base_s18 : sector_sum[21:16];

  // The output registers are reset so that the stream data is known after a
  // core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      y_out     <= '0;
      index_out <= '0;
    end else if (beat_en) begin
      y_out     <= y_s18;
      index_out <= index;
    end
  end

endmodule
