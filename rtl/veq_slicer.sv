// ----------------------------------------------------------------------------
// veq_slicer.sv : ring and sector decision of one lane
// ----------------------------------------------------------------------------

// Registers load on beat_en as plain enables, so synthesis can turn them into
// clock gates. ctx_in must carry the context of the beat in S14, because its
// thresholds are read as it moves to S15.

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
  // S14: power, half-plane fold, iteration 0
  // --------------------------------------------------------------------------

  logic signed [11:0] y_real;
  logic signed [11:0] y_imag;
  logic [23:0]        power;
  logic               fold;
  logic [14:0]        x_start;
  logic signed [14:0] y_start;
  logic [15:0]        z_start;

  assign y_real = y_in[11:0];
  assign y_imag = y_in[23:12];
  assign power  = 24'(y_real * y_real) + 24'(y_imag * y_imag);

  // Left half-plane is turned by half a turn, then scaled by 4
  assign fold    = y_real[11];
  assign x_start = fold ? 15'(-13'(y_real)) << 2 : 15'(y_real) << 2;
  assign y_start = fold ? 15'(-13'(y_imag)) << 2 : 15'(y_imag) << 2;
  assign z_start = {fold, 15'd0};

  logic [14:0]        x_0;
  logic signed [13:0] y_0;
  logic [15:0]        z_0;

  veq_cordic_step #(.SHIFT(0), .ANGLE(ANGLE_0), .Y_IN_WIDTH(15), .Y_OUT_WIDTH(14)) u_step_0 (
    .x_in  (x_start),
    .y_in  (y_start),
    .z_in  (z_start),
    .x_out (x_0),
    .y_out (y_0),
    .z_out (z_0)
  );

  logic [23:0]        y_s14;
  logic [23:0]        power_s14;
  logic [14:0]        x_s14;
  logic signed [13:0] yv_s14;
  logic [15:0]        z_s14;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s14     <= y_in;
      power_s14 <= power;
      x_s14     <= x_0;
      yv_s14    <= y_0;
      z_s14     <= z_0;
    end
  end

  // --------------------------------------------------------------------------
  // S15: ring, iterations 1 to 3
  // --------------------------------------------------------------------------

  logic [23:0] threshold_0;
  logic [23:0] threshold_1;
  logic [23:0] threshold_2;
  logic [1:0]  ring;

  assign threshold_0 = cfg_thr[(ctx_in*3+0)*24 +: 24];
  assign threshold_1 = cfg_thr[(ctx_in*3+1)*24 +: 24];
  assign threshold_2 = cfg_thr[(ctx_in*3+2)*24 +: 24];
  assign ring        = 2'(power_s14 >= threshold_0) + 2'(power_s14 >= threshold_1) + 2'(power_s14 >= threshold_2);

  logic [14:0]        x_1;
  logic signed [13:0] y_1;
  logic [15:0]        z_1;
  logic [14:0]        x_2;
  logic signed [12:0] y_2;
  logic [15:0]        z_2;
  logic [14:0]        x_3;
  logic signed [11:0] y_3;
  logic [15:0]        z_3;

  veq_cordic_step #(.SHIFT(1), .ANGLE(ANGLE_1), .Y_IN_WIDTH(14), .Y_OUT_WIDTH(14)) u_step_1 (
    .x_in  (x_s14),
    .y_in  (yv_s14),
    .z_in  (z_s14),
    .x_out (x_1),
    .y_out (y_1),
    .z_out (z_1)
  );

  veq_cordic_step #(.SHIFT(2), .ANGLE(ANGLE_2), .Y_IN_WIDTH(14), .Y_OUT_WIDTH(13)) u_step_2 (
    .x_in  (x_1),
    .y_in  (y_1),
    .z_in  (z_1),
    .x_out (x_2),
    .y_out (y_2),
    .z_out (z_2)
  );

  veq_cordic_step #(.SHIFT(3), .ANGLE(ANGLE_3), .Y_IN_WIDTH(13), .Y_OUT_WIDTH(12)) u_step_3 (
    .x_in  (x_2),
    .y_in  (y_2),
    .z_in  (z_2),
    .x_out (x_3),
    .y_out (y_3),
    .z_out (z_3)
  );

  logic [23:0]        y_s15;
  logic [2:0]         ctx_s15;
  logic [1:0]         ring_s15;
  logic [14:0]        x_s15;
  logic signed [11:0] yv_s15;
  logic [15:0]        z_s15;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s15    <= y_s14;
      ctx_s15  <= ctx_in;
      ring_s15 <= ring;
      x_s15    <= x_3;
      yv_s15   <= y_3;
      z_s15    <= z_3;
    end
  end

  // --------------------------------------------------------------------------
  // S16: iterations 4 to 6
  // --------------------------------------------------------------------------

  logic [14:0]        x_4;
  logic signed [11:0] y_4;
  logic [15:0]        z_4;
  logic [14:0]        x_5;
  logic signed [10:0] y_5;
  logic [15:0]        z_5;
  logic [14:0]        x_6;
  logic signed [9:0]  y_6;
  logic [15:0]        z_6;

  veq_cordic_step #(.SHIFT(4), .ANGLE(ANGLE_4), .Y_IN_WIDTH(12), .Y_OUT_WIDTH(12)) u_step_4 (
    .x_in  (x_s15),
    .y_in  (yv_s15),
    .z_in  (z_s15),
    .x_out (x_4),
    .y_out (y_4),
    .z_out (z_4)
  );

  veq_cordic_step #(.SHIFT(5), .ANGLE(ANGLE_5), .Y_IN_WIDTH(12), .Y_OUT_WIDTH(11)) u_step_5 (
    .x_in  (x_4),
    .y_in  (y_4),
    .z_in  (z_4),
    .x_out (x_5),
    .y_out (y_5),
    .z_out (z_5)
  );

  veq_cordic_step #(.SHIFT(6), .ANGLE(ANGLE_6), .Y_IN_WIDTH(11), .Y_OUT_WIDTH(10)) u_step_6 (
    .x_in  (x_5),
    .y_in  (y_5),
    .z_in  (z_5),
    .x_out (x_6),
    .y_out (y_6),
    .z_out (z_6)
  );

  logic [23:0]        y_s16;
  logic [2:0]         ctx_s16;
  logic [1:0]         ring_s16;
  logic [14:0]        x_s16;
  logic signed [9:0]  yv_s16;
  logic [15:0]        z_s16;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s16    <= y_s15;
      ctx_s16  <= ctx_s15;
      ring_s16 <= ring_s15;
      x_s16    <= x_6;
      yv_s16   <= y_6;
      z_s16    <= z_6;
    end
  end

  // --------------------------------------------------------------------------
  // S17: iterations 7 to 9
  // --------------------------------------------------------------------------

  logic [14:0]        x_7;
  logic signed [8:0]  y_7;
  logic [15:0]        z_7;
  logic [14:0]        x_8;
  logic signed [7:0]  y_8;
  logic [15:0]        z_8;
  logic [14:0]        x_9;
  logic signed [6:0]  y_9;
  logic [15:0]        z_9;

  veq_cordic_step #(.SHIFT(7), .ANGLE(ANGLE_7), .Y_IN_WIDTH(10), .Y_OUT_WIDTH(9)) u_step_7 (
    .x_in  (x_s16),
    .y_in  (yv_s16),
    .z_in  (z_s16),
    .x_out (x_7),
    .y_out (y_7),
    .z_out (z_7)
  );

  veq_cordic_step #(.SHIFT(8), .ANGLE(ANGLE_8), .Y_IN_WIDTH(9), .Y_OUT_WIDTH(8)) u_step_8 (
    .x_in  (x_7),
    .y_in  (y_7),
    .z_in  (z_7),
    .x_out (x_8),
    .y_out (y_8),
    .z_out (z_8)
  );

  veq_cordic_step #(.SHIFT(9), .ANGLE(ANGLE_9), .Y_IN_WIDTH(8), .Y_OUT_WIDTH(7)) u_step_9 (
    .x_in  (x_8),
    .y_in  (y_8),
    .z_in  (z_8),
    .x_out (x_9),
    .y_out (y_9),
    .z_out (z_9)
  );

  logic [23:0]        y_s17;
  logic [2:0]         ctx_s17;
  logic [1:0]         ring_s17;
  logic [14:0]        x_s17;
  logic signed [6:0]  yv_s17;
  logic [15:0]        z_s17;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s17    <= y_s16;
      ctx_s17  <= ctx_s16;
      ring_s17 <= ring_s16;
      x_s17    <= x_9;
      yv_s17   <= y_9;
      z_s17    <= z_9;
    end
  end

  // --------------------------------------------------------------------------
  // S18: iterations 10 and 11
  // --------------------------------------------------------------------------

  // Only the angle of the last iteration is used, so its x and y are left
  // unread and synthesis removes them.
  logic [14:0]        x_10;
  logic signed [5:0]  y_10;
  logic [15:0]        z_10;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]        x_11;
  logic signed [4:0]  y_11;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        z_11;

  veq_cordic_step #(.SHIFT(10), .ANGLE(ANGLE_10), .Y_IN_WIDTH(7), .Y_OUT_WIDTH(6)) u_step_10 (
    .x_in  (x_s17),
    .y_in  (yv_s17),
    .z_in  (z_s17),
    .x_out (x_10),
    .y_out (y_10),
    .z_out (z_10)
  );

  veq_cordic_step #(.SHIFT(11), .ANGLE(ANGLE_11), .Y_IN_WIDTH(6), .Y_OUT_WIDTH(5)) u_step_11 (
    .x_in  (x_10),
    .y_in  (y_10),
    .z_in  (z_10),
    .x_out (x_11),
    .y_out (y_11),
    .z_out (z_11)
  );

  // Ring table entry of the beat, one-hot by {context, ring}
  logic [31:0] entry_select;

  assign entry_select = 32'd1 << {ctx_s17, ring_s17};

  logic [23:0] y_s18;
  logic [31:0] entry_select_s18;
  logic [15:0] angle_s18;

  always_ff @(posedge clk) begin
    if (beat_en) begin
      y_s18            <= y_s17;
      entry_select_s18 <= entry_select;
      angle_s18        <= z_11;
    end
  end

  // --------------------------------------------------------------------------
  // S19: sector, point index, output register
  // --------------------------------------------------------------------------

  // The entry is read live at this edge, so only its select is registered
  logic [20:0] ring_entry;
  logic [6:0]  count;
  logic [7:0]  offset;
  logic [5:0]  base;

  always_comb begin
    ring_entry = '0;
    for (int entry = 0; entry < 32; entry++) begin
      ring_entry = ring_entry | (cfg_ring[entry*21 +: 21] & {21{entry_select_s18[entry]}});
    end
  end

  assign count      = ring_entry[6:0];
  assign offset     = ring_entry[14:7];
  assign base       = ring_entry[20:15];

  logic [15:0] angle_delta;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] sector_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  sector;
  logic [5:0]  index;

  assign angle_delta    = {angle_s18[15:8] - offset, angle_s18[7:0]};
  assign sector_product = 23'(angle_delta * count) + 23'd32768;
  assign sector         = sector_product[22:16];

  // A sector equal to the count is the wrap back to sector 0
  assign index = (sector == count) ? base : base + sector[5:0];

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
