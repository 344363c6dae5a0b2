// ----------------------------------------------------------------------------
// veq_coeff.sv : kernel fetch, staged and active coefficient sets
// ----------------------------------------------------------------------------

module veq_coeff #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  beat_en,

  input  logic [2:0]            s0_ctx,
  input  logic                  s0_frame_start,

  input  logic                  pub_valid,
  input  logic [2:0]            pub_ctx,
  input  logic [8*28-1:0]       pub_kernel,

  output logic                  fch_req,
  output logic [5:0]            fch_addr,
  input  logic                  fch_rvalid,
  input  logic [27:0]           fch_rdata,

  output logic [LANES*288-1:0]  digits,
  output logic [LANES*32-1:0]   correction
);

  localparam int GROUPS = 9;

  // Every negated wtQ row of output I adds one at each digit when the coefficient is zero
  localparam logic [15:0] ZERO_CORRECTION_I = veq_arith_pkg::ROW_OFFSET[15:0] + 16'(8 * 1365);
  localparam logic [15:0] ZERO_CORRECTION_Q = veq_arith_pkg::ROW_OFFSET[15:0];

  // --------------------------------------------------------------------------
  // Frame-start acceptance
  // --------------------------------------------------------------------------

  // A frame start is accepted only if none was accepted among the nine beats before it, which sit in
  // S1 to S9 while it is in S0.
  logic       pipe_clk;
  logic [9:1] accepted;
  logic       accept;

  veq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (beat_en | rst),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  assign accept = beat_en & s0_frame_start & ~|accepted;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[8:1], s0_frame_start & ~|accepted};
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic       pub_hit;
  logic       fetching;
  logic [2:0] fetch_ctx;
  logic [2:0] fetch_term;
  logic [2:0] read_term;

  assign pub_hit = pub_valid & (pub_ctx == s0_ctx);

  // The first read goes out in the cycle of the frame start, straight from S0
  assign fch_req  = (accept & ~pub_hit) | fetching;
  assign fch_addr = fetching ? {fetch_ctx, fetch_term} : {s0_ctx, 3'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching   <= 1'b0;
      fetch_term <= 3'd0;
    end else if (accept & ~pub_hit) begin
      fetching   <= 1'b1;
      fetch_term <= 3'd1;
    end else if (fetching) begin
      fetching   <= fetch_term != 3'd7;
      fetch_term <= fetch_term + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fetch_ctx <= s0_ctx;
    end
  end

  always_ff @(posedge clk) begin
    read_term <= fch_addr[2:0];
  end

  // --------------------------------------------------------------------------
  // Staged set
  // --------------------------------------------------------------------------

  logic [7:0][23:0] staged;

  for (genvar term = 0; term < 8; term++) begin : g_staged
    logic        load;
    logic        term_clk;
    logic [27:0] word;
    logic [23:0] clamped;
    logic [23:0] value;

    assign load = (accept & pub_hit) | (fch_rvalid & (read_term == 3'(term)));
    assign word = (accept & pub_hit) ? pub_kernel[28*term +: 28] : fch_rdata;

    for (genvar comp = 0; comp < 2; comp++) begin : g_comp
      logic [13:0] wide;

      assign wide = word[14*comp +: 14];

      always_comb begin
        if (~wide[13] & (wide[12] | wide[11])) begin
          clamped[12*comp +: 12] = 12'h7ff;
        end else if (wide[13] & ~(wide[12] & wide[11])) begin
          clamped[12*comp +: 12] = 12'h800;
        end else begin
          clamped[12*comp +: 12] = wide[11:0];
        end
      end
    end

    veq_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (test_enable),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= clamped;
      end
    end

    assign staged[term] = value;
  end

  // --------------------------------------------------------------------------
  // Radix-4 Booth digits and row correction
  // --------------------------------------------------------------------------

  // Digit i of a coefficient is {neg, two, one} of bits 2i+1, 2i, 2i-1
  function automatic logic [17:0] booth_digits(logic [11:0] coefficient);
    logic [12:0] padded;
    logic [2:0]  bits;
    logic [17:0] code;
    padded = {coefficient, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      bits = padded[2*digit +: 3];
      code[3*digit]   = bits[1] ^ bits[0];
      code[3*digit+1] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      code[3*digit+2] = bits[2];
    end
    return code;
  endfunction

  // Weight of the neg bits of a coefficient's digits
  function automatic logic [15:0] neg_weight(logic [11:0] coefficient);
    logic [15:0] weight;
    weight = '0;
    for (int digit = 0; digit < 6; digit++) begin
      weight[2*digit] = coefficient[2*digit+1];
    end
    return weight;
  endfunction

  logic [287:0] staged_digits;
  logic [15:0]  correction_i;
  logic [15:0]  correction_q;

  always_comb begin
    correction_i = ZERO_CORRECTION_I;
    correction_q = ZERO_CORRECTION_Q;
    for (int term = 0; term < 8; term++) begin
      staged_digits[36*term +: 18]      = booth_digits(staged[term][11:0]);
      staged_digits[36*term + 18 +: 18] = booth_digits(staged[term][23:12]);
      correction_i = correction_i + neg_weight(staged[term][11:0]) - neg_weight(staged[term][23:12]);
      correction_q = correction_q + neg_weight(staged[term][11:0]) + neg_weight(staged[term][23:12]);
    end
  end

  // --------------------------------------------------------------------------
  // Active sets, one copy per lane
  // --------------------------------------------------------------------------

  // Each coefficient group has its own copy of the S9 acceptance flag as swap enable, so that the
  // enable of every group's clock gate starts at a register beside it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUPS-1:0] swap;

    always_ff @(posedge pipe_clk) begin
      if (rst) begin
        swap <= '0;
      end else begin
        swap <= {GROUPS{accepted[8]}};
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic group_clk;

      veq_clock_gate u_gate (
        .clk         (clk),
        .enable      ((beat_en & swap[group]) | rst),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      if (group < 8) begin : g_term
        logic [35:0] code;

        always_ff @(posedge group_clk) begin
          if (rst) begin
            code <= '0;
          end else begin
            code <= staged_digits[36*group +: 36];
          end
        end

        assign digits[288*lane + 36*group +: 36] = code;
      end else begin : g_correction
        logic [31:0] word;

        always_ff @(posedge group_clk) begin
          if (rst) begin
            word <= {ZERO_CORRECTION_Q, ZERO_CORRECTION_I};
          end else begin
            word <= {correction_q, correction_i};
          end
        end

        assign correction[32*lane +: 32] = word;
      end
    end
  end

endmodule
