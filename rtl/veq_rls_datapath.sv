// ----------------------------------------------------------------------------
// veq_rls_datapath.sv : RLS operand files, MAC, rounding and divider
// ----------------------------------------------------------------------------
module veq_rls_datapath #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    smp_take,
  input  logic                    smp_lane,
  input  logic [LANES*8*2*12-1:0] s10_phi,
  input  logic [2:0]              upd_ctx,
  input  logic                    upd_reinit,
  input  logic [27:0]             upd_mu,
  input  logic                    upd_low_spare,
  input  logic                    upd_low_zero,
  input  logic                    d_valid,
  input  logic [23:0]             d_value,
  output logic                    have_d,
  input  logic                    iss_valid,
  input  logic [2:0]              iss_op,
  input  logic [2:0]              iss_i,
  input  logic [2:0]              iss_j,
  input  logic                    iss_first,
  input  logic                    iss_last,
  input  logic                    rd_valid,
  input  logic [2:0]              rd_row,
  input  logic [2:0]              rd_col,
  input  logic                    rd_upd,
  input  logic                    rd_sigma,
  input  logic [63:0]             rd_word,
  output logic                    wr_req,
  output logic [2:0]              wr_i,
  output logic [2:0]              wr_j,
  output logic [27:0]             wr_re,
  output logic [27:0]             wr_im,
  output logic [7:0]              wr_spare_ij,
  output logic [7:0]              wr_spare_ji,
  input  logic                    krn_load,
  input  logic [2:0]              krn_index,
  input  logic [27:0]             krn_word,
  output logic                    g_ready,
  output logic [8*28-1:0]         w_high,
  output logic                    gamma_clamp,
  output logic                    s_saturated
);

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------
  localparam logic [2:0] OP_CNEW  = 3'd0;
  localparam logic [2:0] OP_SIGMA = 3'd1;
  localparam logic [2:0] OP_DOT   = 3'd2;
  localparam logic [2:0] OP_T     = 3'd3;
  localparam logic [2:0] OP_ERROR = 3'd4;
  localparam logic [2:0] OP_GAIN  = 3'd5;
  localparam logic [2:0] OP_W     = 3'd6;
  localparam logic [2:0] OP_S     = 3'd7;

  localparam logic [27:0] C_ONE   = 28'h4000000;

  // --------------------------------------------------------------------------
  // Sampled regressor and centroid
  // --------------------------------------------------------------------------
  logic        [191:0] lane_phi;
  logic signed [11:0]  phi_re [8];
  logic signed [11:0]  phi_im [8];
  logic signed [11:0]  d_re;
  logic signed [11:0]  d_im;

  if (LANES > 1) begin : g_lanes
    assign lane_phi = s10_phi[192*smp_lane +: 192];
  end else begin : g_one_lane
    // One lane: the lane select is constant and is not read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_lane;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_lane = smp_lane;
    assign lane_phi    = s10_phi[191:0];
  end

  always_ff @(posedge clk) begin
    if (smp_take) begin
      for (int k = 0; k < 8; k++) begin
        phi_re[k] <= lane_phi[24*k +: 12];
        phi_im[k] <= lane_phi[24*k+12 +: 12];
      end
    end
    if (d_valid) begin
      d_re <= d_value[11:0];
      d_im <= d_value[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      have_d <= 1'b0;
    end else if (d_valid) begin
      have_d <= 1'b1;
    end else if (smp_take) begin
      have_d <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Working files
  // --------------------------------------------------------------------------
  logic signed [27:0] sigma_re [8];
  logic signed [27:0] sigma_im [8];
  logic signed [27:0] gain_re  [8];
  logic signed [27:0] gain_im  [8];
  logic signed [27:0] w_re     [8];
  logic signed [27:0] w_im     [8];
  logic        [27:0] c_ctx    [8];
  logic signed [27:0] err_re;
  logic signed [27:0] err_im;
  logic signed [27:0] dot_s;
  logic        [27:0] c_new;
  logic        [27:0] t_value;
  logic        [27:0] g_value;
  logic               diag_wide;
  logic               quiet;
  logic               held;
  logic               renorm;

  // The recursion doubles S only while every diagonal entry read from the
  // matrix is below 2^26, so that it cannot double one out of s28. A
  // re-initialized S is not read and is doubled as before.
  always_ff @(posedge clk) begin
    if (smp_take) begin
      diag_wide <= 1'b0;
    end else if (rd_sigma && rd_row == rd_col && !upd_reinit && !rd_word[27] && rd_word[26]) begin
      diag_wide <= 1'b1;
    end
  end

  // A quiet sampled symbol (main term power below 2^8) is too weak to be
  // decided, so its update holds S, c and w. The divider gets a dividend of 0,
  // which makes g and k 0, and c keeps its value. A faded symbol (below) is
  // held the same way.
  function automatic logic is_quiet(input logic signed [11:0] main_re, input logic signed [11:0] main_im);
    logic [11:0] mag_re;
    logic [11:0] mag_im;
    mag_re = main_re[11] ? 12'(-main_re) : main_re;
    mag_im = main_im[11] ? 12'(-main_im) : main_im;
    if (mag_re[11:4] != '0 || mag_im[11:4] != '0) begin
      return 1'b0;
    end
    return 9'(mag_re[3:0] * mag_re[3:0]) + 9'(mag_im[3:0] * mag_im[3:0]) < 9'd256;
  endfunction

  assign quiet = is_quiet(phi_re[2], phi_im[2]);

  // --------------------------------------------------------------------------
  // Level averages of the context
  // --------------------------------------------------------------------------
  // The level word {faded, L[17:0], F[12:0]} rides in the spare bytes of row 0,
  // columns 4 to 7, and the error word {age[1:0], untrusted, count[4:0], E[12:0]} in
  // those of row 1; a re-initialized context reads both as 0. F is updated in
  // the cycle after the last byte of row 1 is read, faded in the next and L in
  // the one after, so that no path takes more than one of the three.
  // An update whose symbol is quiet, faded or swelled, or whose error word
  // was left untrusted by the last update of a locked context, is held: S, c
  // and w keep their values. An untrusted update of a context that is not
  // locked keeps w only: S and c adapt as usual.
  logic [31:0] level_word;
  logic        level_read;
  logic        level_fast;
  logic        level_faded_step;
  logic        level_slow;
  logic [9:0]  level_a;
  logic [12:0] level_f;
  logic [17:0] level_l;
  logic        level_faded;
  logic        level_swelled;
  logic [12:0] fast_next;
  logic        faded_next;
  logic [17:0] slow_decay;
  logic [17:0] slow_floor;
  logic [20:0] trust_word;
  logic        trust_read;
  logic        trust_hold;
  logic        trust_full;
  logic [12:0] trust_e;
  logic [4:0]  trust_count;
  logic [1:0]  trust_age;
  logic        trust_locked;

  function automatic logic [9:0] level_of(input logic signed [11:0] main_re, input logic signed [11:0] main_im);
    logic [11:0] mag_re;
    logic [11:0] mag_im;
    logic [10:0] high;
    logic [10:0] low;
    logic [10:0] sum;
    mag_re = main_re[11] ? 12'(-main_re) : main_re;
    mag_im = main_im[11] ? 12'(-main_im) : main_im;
    if (mag_re >= mag_im) begin
      high = 11'(mag_re >> 1);
      low  = 11'(mag_im >> 1);
    end else begin
      high = 11'(mag_im >> 1);
      low  = 11'(mag_re >> 1);
    end
    sum = high + (low >> 1);
    return sum[10] ? 10'd1023 : sum[9:0];
  endfunction

  assign level_read  = rd_sigma && rd_row == 3'd0 && rd_col[2];
  assign trust_read  = rd_sigma && rd_row == 3'd1 && rd_col[2];
  assign trust_e     = trust_word[12:0];
  assign trust_count = trust_word[17:13];
  assign trust_age   = trust_word[20:19];
  assign trust_locked = trust_count[4];

  // The symbol level is registered, since phi holds for the whole update
  always_ff @(posedge clk) begin
    level_a <= level_of(phi_re[2], phi_im[2]);
  end

  assign {level_faded, level_l, level_f} = level_word;
  assign fast_next   = level_f - {3'd0, level_f[12:3]} + {3'd0, level_a};
  assign faded_next  = level_faded ? ({level_f, 7'd0} < 20'(3 * {2'd0, level_l}))
                                   : ({1'b0, level_f, 6'd0} < {2'd0, level_l});
  assign slow_decay  = level_l - {8'd0, level_l[17:8]} + {8'd0, level_a};
  assign slow_floor  = {level_f, 5'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      level_fast       <= 1'b0;
      level_faded_step <= 1'b0;
      level_slow       <= 1'b0;
    end else begin
      level_fast       <= trust_read && rd_col[1:0] == 2'd3;
      level_faded_step <= level_fast;
      level_slow       <= level_faded_step;
    end
  end

  // Byte lanes by case: synthesis reads a part-select write at a variable
  // offset with an 8-bit mask and loses bytes 1 to 3.
  always_ff @(posedge clk) begin
    if (level_read) begin
      case (rd_col[1:0])
        2'd0: begin
          level_word[7:0] <= rd_word[63:56];
        end
        2'd1: begin
          level_word[15:8] <= rd_word[63:56];
        end
        2'd2: begin
          level_word[23:16] <= rd_word[63:56];
        end
        default: begin
          level_word[31:24] <= rd_word[63:56];
        end
      endcase
    end else if (level_fast) begin
      level_word[12:0] <= fast_next;
    end else if (level_faded_step) begin
      level_word[31] <= faded_next;
    end else if (level_slow && !level_faded && !level_swelled && !quiet && !trust_full) begin
      level_word[30:13] <= (slow_decay >= slow_floor || trust_locked) ? slow_decay : slow_floor;
    end
  end

  // A locked context's symbol is swelled while 64 F > 3 L, and held
  always_ff @(posedge clk) begin
    if (level_faded_step) begin
      level_swelled <= trust_locked && ({1'b0, level_f, 6'd0} > 20'(3 * {2'd0, level_l}));
    end
  end

  // --------------------------------------------------------------------------
  // Error average of the context
  // --------------------------------------------------------------------------
  // E averages the error level a_e of the updates. Until the context is locked
  // (count at 16), count counts the successive updates with 8 E < F. A locked
  // context's next update is untrusted, and held, while 5 E >= min(F, L / 32).
  // From the second update after a re-initialization or a kernel write on
  // (age, which counts updates up to 3), the next update of a context that is
  // not locked is untrusted, and keeps w, while 9 E >= 2 F. trust_hold keeps
  // the bit read for this update, and trust_full whether it holds S and c
  // too, because the word's own bits take the decision for the next one once
  // e is formed.
  logic        err_written;
  logic        trust_amp;
  logic        trust_avg;
  logic [9:0]  trust_a;
  logic [12:0] error_next;
  logic [15:0] error_five;
  logic [16:0] error_nine;
  logic [12:0] error_kw;
  logic [12:0] level_ref;

  function automatic logic [9:0] error_of(input logic signed [27:0] e_re, input logic signed [27:0] e_im);
    logic [27:0] mag_re;
    logic [27:0] mag_im;
    logic [11:0] high;
    logic [11:0] low;
    logic [11:0] sum;
    mag_re = e_re[27] ? 28'(-e_re) : e_re;
    mag_im = e_im[27] ? 28'(-e_im) : e_im;
    if (mag_re[27:16] >= mag_im[27:16]) begin
      high = mag_re[27:16];
      low  = mag_im[27:16];
    end else begin
      high = mag_im[27:16];
      low  = mag_re[27:16];
    end
    sum = high + (low >> 1);
    return (sum > 12'd1023) ? 10'd1023 : sum[9:0];
  endfunction

  assign error_next = trust_e - {3'd0, trust_e[12:3]} + {3'd0, trust_a};
  assign error_five = {trust_e, 2'd0} + {3'd0, trust_e};
  assign error_nine = {1'b0, trust_e, 3'd0} + {4'd0, trust_e};
  assign error_kw   = {2'd0, level_f[12:2]};
  assign level_ref  = (level_f <= level_l[17:5]) ? level_f : level_l[17:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      trust_amp   <= 1'b0;
      trust_avg   <= 1'b0;
    end else begin
      trust_amp   <= err_written;
      trust_avg   <= trust_amp;
    end
  end

  always_ff @(posedge clk) begin
    if (err_written) begin
      trust_a <= error_of(err_re, err_im);
    end
  end

  // Byte lanes by case, as for the level word. After a kernel write the
  // word reads as E = F / 4 with count, untrusted and age 0, so that the
  // context locks again on the new kernel and an error that stays at that
  // share of the level keeps the kernel from the third update on. F has been
  // read from row 0 by then. A re-initialized context reads F as 0 and its
  // word as 0.
  always_ff @(posedge clk) begin
    if (trust_read) begin
      case (rd_col[1:0])
        2'd0: begin
          trust_word[7:0] <= upd_low_zero ? error_kw[7:0] : rd_word[63:56];
        end
        2'd1: begin
          trust_word[15:8] <= upd_low_zero ? {3'd0, error_kw[12:8]} : rd_word[63:56];
        end
        2'd2: begin
          trust_word[20:16] <= upd_low_zero ? 5'd0 : rd_word[60:56];
          trust_hold        <= ~upd_low_zero & rd_word[58];
          trust_full        <= ~upd_low_zero & rd_word[58] & rd_word[57];
        end
        default: begin
        end
      endcase
    end else if (trust_amp) begin
      trust_word[12:0] <= error_next;
    end else if (trust_avg) begin
      if (trust_locked) begin
        trust_word[18] <= (error_five >= {3'd0, level_ref});
      end else begin
        trust_word[18]    <= (trust_age != 2'd0) && (error_nine >= {3'd0, level_f, 1'd0});
        trust_word[17:13] <= ({trust_e, 3'd0} < {3'd0, level_f}) ? trust_count + 5'd1 : 5'd0;
      end
      trust_word[20:19] <= (trust_age == 2'd3) ? 2'd3 : trust_age + 2'd1;
    end
  end

  assign held   = quiet | level_faded | level_swelled | trust_full;
  assign renorm = c_new[27] & ~diag_wide & ~held;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic               sigma_issue;
  logic               mac_valid;
  logic [2:0]         mac_op;
  logic [2:0]         idx_i;
  logic [2:0]         idx_j;
  logic               mac_first;
  logic               mac_last;
  logic [2:0]         phi_index;
  logic [2:0]         sigma_index;
  logic [2:0]         w_index;
  logic [27:0]        c_sample;
  logic signed [28:0] a_re;
  logic signed [27:0] a_im;
  logic signed [28:0] b_re;
  logic signed [27:0] b_im;
  logic               conj_a;
  logic               conj_b;

  // Tags of the MAC stages: operand, slices, product, accumulator
  logic               tag_valid [4];
  logic               tag_last  [4];
  logic [2:0]         tag_op    [4];
  logic [2:0]         tag_i     [4];
  logic [2:0]         tag_j     [4];
  logic               round_go;

  // The sigma operand select comes straight from a register, because it steers the whole operand mux.
  assign sigma_issue = rd_sigma;
  assign mac_valid   = sigma_issue | iss_valid;
  assign mac_op      = sigma_issue ? OP_SIGMA : iss_op;
  assign idx_i       = sigma_issue ? rd_row : iss_i;
  assign idx_j       = sigma_issue ? rd_col : iss_j;
  assign mac_first   = sigma_issue ? (rd_col == 3'd0) : iss_first;
  assign mac_last    = sigma_issue ? (rd_col == 3'd7) : iss_last;
  assign phi_index   = (mac_op == OP_SIGMA) ? idx_j : idx_i;
  assign sigma_index = (mac_op == OP_S) ? idx_j : idx_i;
  assign round_go    = tag_valid[3] & tag_last[3];
  assign w_index     = (round_go && tag_op[3] == OP_W) ? tag_i[3] : idx_i;
  assign c_sample    = upd_reinit ? C_ONE : c_ctx[upd_ctx];

  always_comb begin
    a_re   = 29'(sigma_re[sigma_index]);
    a_im   = sigma_im[sigma_index];
    b_re   = 29'(phi_re[phi_index]);
    b_im   = 28'(phi_im[phi_index]);
    conj_a = 1'b0;
    conj_b = 1'b0;
    case (mac_op)
      OP_CNEW: begin
        a_re = {1'b0, upd_mu};
        a_im = '0;
        b_re = {1'b0, c_sample};
        b_im = '0;
      end
      OP_SIGMA: begin
        a_re   = 29'(signed'(rd_word[27:0]));
        a_im   = signed'(rd_word[55:28]);
        conj_b = 1'b1;
      end
      OP_T: begin
        a_re = {1'b0, c_new};
        a_im = '0;
        b_re = 29'(dot_s);
        b_im = '0;
      end
      OP_ERROR: begin
        a_re = 29'(w_re[w_index]);
        a_im = w_im[w_index];
      end
      OP_GAIN: begin
        b_re = {1'b0, g_value};
        b_im = '0;
      end
      OP_W: begin
        a_re = 29'(err_re);
        a_im = err_im;
        b_re = 29'(gain_re[idx_i]);
        b_im = gain_im[idx_i];
      end
      OP_S: begin
        conj_a = 1'b1;
        b_re   = 29'(gain_re[idx_i]);
        b_im   = gain_im[idx_i];
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // MAC
  // --------------------------------------------------------------------------
  logic signed [57:0] acc_re;
  logic signed [57:0] acc_im;

  veq_rls_mac u_mac (
    .clk       (clk),
    .in_valid  (mac_valid),
    .in_first  (mac_first),
    .in_conj_a (conj_a),
    .in_conj_b (conj_b),
    .in_a_re   (a_re),
    .in_a_im   (a_im),
    .in_b_re   (b_re),
    .in_b_im   (b_im),
    .acc_re    (acc_re),
    .acc_im    (acc_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= mac_valid;
      for (int s = 1; s < 4; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_last[0] <= mac_last;
    tag_op[0]   <= mac_op;
    tag_i[0]    <= idx_i;
    tag_j[0]    <= idx_j;
    for (int s = 1; s < 4; s++) begin
      tag_last[s] <= tag_last[s-1];
      tag_op[s]   <= tag_op[s-1];
      tag_i[s]    <= tag_i[s-1];
      tag_j[s]    <= tag_j[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Rounding, first stage: field select and round-up bit
  // --------------------------------------------------------------------------
  function automatic logic [36:0] round_field(input logic signed [57:0] acc, input logic [2:0] op);
    logic [35:0] field;
    logic        half;
    logic        rest;
    case (op)
      OP_SIGMA, OP_ERROR: begin
        field = 36'(acc >>> 9);
        half  = acc[8];
        rest  = |acc[7:0] | acc[9];
      end
      OP_DOT: begin
        field = 36'(acc >>> 13);
        half  = acc[12];
        rest  = |acc[11:0] | acc[13];
      end
      OP_W, OP_S: begin
        field = 36'(acc >>> 24);
        half  = acc[23];
        rest  = |acc[22:0] | acc[24];
      end
      default: begin
        field = 36'(acc >>> 26);
        half  = acc[25];
        rest  = |acc[24:0] | acc[26];
      end
    endcase
    return {field, half & rest};
  endfunction

  logic               fin_valid;
  logic [2:0]         fin_op;
  logic [2:0]         fin_i;
  logic [2:0]         fin_j;
  logic signed [35:0] fin_q_re;
  logic signed [35:0] fin_q_im;
  logic               fin_up_re;
  logic               fin_up_im;
  logic signed [27:0] fin_base_re;
  logic signed [27:0] fin_base_im;
  logic               fin_neg;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= round_go;
    end
  end

  always_ff @(posedge clk) begin
    fin_op                <= tag_op[3];
    fin_i                 <= tag_i[3];
    fin_j                 <= tag_j[3];
    {fin_q_re, fin_up_re} <= round_field(acc_re, tag_op[3]);
    {fin_q_im, fin_up_im} <= round_field(acc_im, tag_op[3]);
    case (tag_op[3])
      OP_W: begin
        fin_base_re <= w_re[w_index];
        fin_base_im <= w_im[w_index];
        fin_neg     <= 1'b0;
      end
      OP_S: begin
        fin_base_re <= signed'(rd_word[27:0]);
        fin_base_im <= signed'(rd_word[55:28]);
        fin_neg     <= 1'b1;
      end
      OP_ERROR: begin
        fin_base_re <= 28'(d_re) <<< 15;
        fin_base_im <= 28'(d_im) <<< 15;
        fin_neg     <= 1'b1;
      end
      default: begin
        fin_base_re <= '0;
        fin_base_im <= '0;
        fin_neg     <= 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Rounding, second stage: add, scale and saturate
  // --------------------------------------------------------------------------
  localparam logic signed [38:0] S28_MAX = 39'sd134217727;
  localparam logic signed [38:0] S28_MIN = -39'sd134217728;
  localparam logic signed [38:0] SYM_MIN = -39'sd134217727;
  localparam logic signed [38:0] U28_MAX = 39'sd268435455;

  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic signed [38:0] val_re;
  logic signed [38:0] val_im;
  logic signed [27:0] res_re;
  logic signed [27:0] res_im;
  logic               clip_re;
  logic               clip_im;

  // base - (q + up) is formed as base + ~q + !up
  assign sum_re = 38'(fin_base_re) + (fin_neg ? ~38'(fin_q_re) : 38'(fin_q_re)) + 38'(fin_neg ^ fin_up_re);
  assign sum_im = 38'(fin_base_im) + (fin_neg ? ~38'(fin_q_im) : 38'(fin_q_im)) + 38'(fin_neg ^ fin_up_im);

  always_comb begin
    val_re = 39'(sum_re);
    val_im = 39'(sum_im);
    if (fin_op == OP_S) begin
      if (fin_i == fin_j) begin
        val_im = '0;
      end
      if (renorm) begin
        val_re = val_re <<< 1;
        val_im = val_im <<< 1;
      end
    end
    clip_re = 1'b0;
    clip_im = 1'b0;
    res_re  = 28'(val_re);
    res_im  = 28'(val_im);
    if (fin_op == OP_CNEW) begin
      if (val_re < 0) begin
        res_re = '0;
      end else if (val_re > U28_MAX) begin
        res_re = 28'(U28_MAX);
      end
    end else if (fin_op == OP_S) begin
      clip_re = (val_re > S28_MAX) | (val_re < SYM_MIN);
      clip_im = (val_im > S28_MAX) | (val_im < SYM_MIN);
      if (val_re > S28_MAX) begin
        res_re = 28'(S28_MAX);
      end else if (val_re < SYM_MIN) begin
        res_re = 28'(SYM_MIN);
      end
      if (val_im > S28_MAX) begin
        res_im = 28'(S28_MAX);
      end else if (val_im < SYM_MIN) begin
        res_im = 28'(SYM_MIN);
      end
    end else begin
      if (val_re > S28_MAX) begin
        res_re = 28'(S28_MAX);
      end else if (val_re < S28_MIN) begin
        res_re = 28'(S28_MIN);
      end
      if (val_im > S28_MAX) begin
        res_im = 28'(S28_MAX);
      end else if (val_im < S28_MIN) begin
        res_im = 28'(S28_MIN);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  logic t_written;
  logic spare_load;
  logic [7:0] spare_byte;

  assign spare_load = rd_valid & ~rd_upd & upd_low_spare & ~rd_col[2];
  assign spare_byte = rd_word[63:56];

  always_ff @(posedge clk) begin
    if (rst) begin
      t_written    <= 1'b0;
      err_written  <= 1'b0;
      wr_req       <= 1'b0;
      s_saturated  <= 1'b0;
    end else begin
      t_written    <= fin_valid && fin_op == OP_T;
      err_written  <= fin_valid && fin_op == OP_ERROR;
      wr_req       <= fin_valid && fin_op == OP_S;
      s_saturated  <= fin_valid && fin_op == OP_S && (clip_re || clip_im);
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid) begin
      case (fin_op)
        OP_CNEW: begin
          c_new <= res_re;
        end
        OP_SIGMA: begin
          sigma_re[fin_i] <= res_re;
          sigma_im[fin_i] <= res_im;
        end
        OP_DOT: begin
          dot_s <= res_re;
        end
        OP_T: begin
          t_value <= res_re;
        end
        OP_ERROR: begin
          err_re <= res_re;
          err_im <= res_im;
        end
        OP_GAIN: begin
          gain_re[fin_i] <= res_re;
          gain_im[fin_i] <= res_im;
        end
        OP_S: begin
          wr_i  <= fin_i;
          wr_j  <= fin_j;
          wr_re <= res_re;
          wr_im <= res_im;
        end
        default: begin
        end
      endcase
    end
  end

  // c of the context, halved after a renormalization and kept by a held
  // update. It is written with t, after the last sigma read has settled renorm.
  always_ff @(posedge clk) begin
    if (t_written) begin
      if (held) begin
        c_ctx[upd_ctx] <= c_sample;
      end else if (renorm) begin
        c_ctx[upd_ctx] <= {1'b0, c_new[27:1]} + {27'd0, c_new[1] & c_new[0]};
      end else begin
        c_ctx[upd_ctx] <= c_new;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Working kernel: update, restore from the kernel memory, spare bytes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      // An untrusted update keeps w
      if (fin_valid && fin_op == OP_W && fin_i == 3'(k) && !trust_hold) begin
        w_re[k] <= res_re;
        w_im[k] <= res_im;
      end else begin
        if (krn_load && krn_index == 3'(k)) begin
          w_re[k][27:14] <= krn_word[13:0];
          w_im[k][27:14] <= krn_word[27:14];
          if (upd_low_zero) begin
            w_re[k][13:0] <= '0;
            w_im[k][13:0] <= '0;
          end
        end
        if (spare_load && rd_row == 3'(k)) begin
          case (rd_col[1:0])
            2'd0: begin
              w_re[k][7:0] <= spare_byte;
            end
            2'd1: begin
              w_re[k][13:8] <= spare_byte[5:0];
              w_im[k][1:0]  <= spare_byte[7:6];
            end
            2'd2: begin
              w_im[k][9:2] <= spare_byte;
            end
            default: begin
              w_im[k][13:10] <= spare_byte[3:0];
            end
          endcase
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_high
    assign w_high[28*k +: 28] = {w_im[k][27:14], w_re[k][27:14]};
  end

  // Spare byte b of the low bits {w_im[13:0], w_re[13:0]}
  function automatic logic [7:0] spare_of(input logic [13:0] low_re, input logic [13:0] low_im, input logic [1:0] b);
    logic [27:0] low;
    low = {low_im, low_re};
    case (b)
      2'd0:    return low[7:0];
      2'd1:    return low[15:8];
      2'd2:    return low[23:16];
      default: return {4'd0, low[27:24]};
    endcase
  endfunction

  // Byte b of the level word or the error word
  function automatic logic [7:0] level_byte(input logic [31:0] word, input logic [1:0] b);
    case (b)
      2'd0:    return word[7:0];
      2'd1:    return word[15:8];
      2'd2:    return word[23:16];
      default: return word[31:24];
    endcase
  endfunction

  assign wr_spare_ij = !wr_j[2] ? spare_of(w_re[wr_i][13:0], w_im[wr_i][13:0], wr_j[1:0])
                     : (wr_i == 3'd0) ? level_byte(level_word, wr_j[1:0])
                     : (wr_i == 3'd1) ? level_byte({11'd0, trust_word}, wr_j[1:0]) : 8'd0;
  assign wr_spare_ji = wr_i[2] ? 8'd0 : spare_of(w_re[wr_j][13:0], w_im[wr_j][13:0], wr_i[1:0]);

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------
  veq_rls_div u_div (
    .clk      (clk),
    .rst      (rst),
    .clear    (smp_take),
    .start    (t_written),
    .t_value  (t_value),
    .c_new    (c_new & {28{~held}}),
    .clamp    (gamma_clamp),
    .ready    (g_ready),
    .quotient (g_value)
  );

endmodule
