// ----------------------------------------------------------------------------
// veq_rls.sv : RLS engine with sampling, publication and status
// ----------------------------------------------------------------------------
module veq_rls #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_timed,
  input  logic                    beat_en,
  input  logic                    s10_valid,
  input  logic [2:0]              s10_ctx,
  input  logic [LANES*8*2*12-1:0] s10_phi,
  output logic                    smp_take,
  output logic                    smp_lane,
  input  logic                    d_valid,
  input  logic [23:0]             d_value,
  output logic                    krn_req,
  output logic                    krn_we,
  output logic [5:0]              krn_addr,
  output logic [27:0]             krn_wdata,
  input  logic                    krn_gnt,
  input  logic                    krn_rvalid,
  input  logic [27:0]             krn_rdata,
  output logic                    pub_valid,
  output logic [2:0]              pub_ctx,
  output logic [8*28-1:0]         pub_kernel,
  input  logic                    cfg_adapt,
  input  logic [27:0]             cfg_mu,
  input  logic [27:0]             cfg_delta,
  input  logic                    ev_kernel_write,
  input  logic                    ev_reinit,
  input  logic [2:0]              ev_ctx,
  output logic [31:0]             st_pub_count,
  output logic [31:0]             st_max_interval,
  output logic [15:0]             st_gamma_clamps,
  output logic                    st_ssat,
  input  logic                    st_ssat_clear
);

  // --------------------------------------------------------------------------
  // Beat counter and sampling
  // --------------------------------------------------------------------------
  localparam int PERIOD = 192;

  logic [7:0] beat_count;
  logic       count_zero;
  logic       lane;
  logic       s10_edge;
  logic       period_edge;

  assign s10_edge    = beat_en & s10_valid;
  assign period_edge = s10_edge & count_zero;
  assign smp_take    = period_edge & cfg_adapt;
  assign smp_lane    = (LANES > 1) ? lane : 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      count_zero <= 1'b1;
      lane       <= 1'b0;
    end else if (s10_edge) begin
      if (beat_count == 8'(PERIOD - 1)) begin
        beat_count <= '0;
        count_zero <= 1'b1;
        lane       <= ~lane;
      end else begin
        beat_count <= beat_count + 8'd1;
        count_zero <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update in flight, discard and context state
  // --------------------------------------------------------------------------
  // An event shows in the cycle that performs its operation, which is ordered
  // before a sample or publication at the same edge. At a sample edge it makes
  // the new update restore with zero low bits, and at a publication edge it
  // discards the update that is due. A kernel write cannot be granted at a
  // publication edge, because the publication holds the memory, so only a
  // re-initialization can stop a publication.
  logic       upd_pending;
  logic       upd_discard;
  logic [2:0] upd_ctx;
  logic       upd_reinit;
  logic       upd_restore;
  logic       upd_low_zero;
  logic [27:0] upd_delta;
  logic [27:0] upd_mu;
  logic [7:0] reinit_pending;
  logic [7:0] wlow_zero;
  logic       work_valid;
  logic [2:0] work_ctx;
  logic       ev_any;
  logic [7:0] ev_hit;
  logic [7:0] reinit_hit;
  logic       restore_needed;
  logic       pub_due;
  logic       pub_now;
  logic       upd_done;

  assign ev_any         = ev_kernel_write | ev_reinit;
  assign ev_hit         = ev_any ? (8'd1 << ev_ctx) : 8'd0;
  assign reinit_hit     = ev_reinit ? (8'd1 << ev_ctx) : 8'd0;
  assign restore_needed = ~(work_valid & (work_ctx == s10_ctx)) | ev_hit[s10_ctx];
  assign pub_due        = period_edge & upd_pending & ~upd_discard;
  assign pub_now        = pub_due & ~reinit_hit[upd_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_pending    <= 1'b0;
      upd_discard    <= 1'b0;
      reinit_pending <= '1;
      wlow_zero      <= '1;
      work_valid     <= 1'b0;
    end else begin
      if (period_edge) begin
        upd_pending <= smp_take;
      end
      if (smp_take) begin
        upd_discard <= 1'b0;
      end else if (upd_pending && ev_hit[upd_ctx]) begin
        upd_discard <= 1'b1;
      end
      for (int c = 0; c < 8; c++) begin
        if (smp_take && s10_ctx == 3'(c)) begin
          reinit_pending[c] <= 1'b0;
        end else if (reinit_hit[c]) begin
          reinit_pending[c] <= 1'b1;
        end
        if (smp_take && s10_ctx == 3'(c)) begin
          wlow_zero[c] <= 1'b0;
        end else if (ev_hit[c]) begin
          wlow_zero[c] <= 1'b1;
        end
      end
      if (upd_done) begin
        work_valid <= ~(upd_discard | ev_hit[upd_ctx]);
      end else if (ev_hit[work_ctx]) begin
        work_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_take) begin
      upd_ctx      <= s10_ctx;
      upd_reinit   <= reinit_pending[s10_ctx] | reinit_hit[s10_ctx];
      upd_restore  <= restore_needed;
      upd_low_zero <= wlow_zero[s10_ctx] | ev_hit[s10_ctx];
      upd_delta    <= cfg_delta;
      upd_mu       <= cfg_mu;
    end
    if (upd_done) begin
      work_ctx <= upd_ctx;
    end
  end

  // --------------------------------------------------------------------------
  // Publication register
  // --------------------------------------------------------------------------
  // The memory copy is written after the publication edge. A hit on the
  // published context during that burst keeps the register valid until the
  // burst ends, so that a fetch never reads a word not yet written.
  //
  // A core reset does not stop a burst, because the kernel memory keeps its
  // words. In reset the burst has the memory to itself and moves on by one
  // word in every cycle, shifting in zeros, so it ends within eight reset
  // cycles and an unknown power-up state is gone by then. The register is
  // invalidated only when its burst has ended. This part takes the reset from
  // the flop behind the synchronizer, one edge after the rest of the core, so
  // that its registers and the memory see a reset that changes only at clk
  // edges.
  logic [8*28-1:0] w_high;
  logic [7:0]      burst_left;
  logic [7:0]      burst_after;
  logic            burst_on;
  logic [2:0]      burst_word;
  logic            burst_next;
  logic            pub_hit;
  logic            pub_kill;
  logic            kill_pending;

  // Words still to write, bits burst_word to 7 set
  assign burst_on = burst_left[7];

  always_comb begin
    burst_word = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (burst_left[i] & ~burst_left[i-1]) begin
        burst_word = 3'(i);
      end
    end
  end

  always_comb begin
    if (pub_now) begin
      burst_after = krn_gnt ? 8'hfe : 8'hff;
    end else if (rst_timed | (burst_on & krn_gnt)) begin
      burst_after = {burst_left[6:0], 1'b0};
    end else begin
      burst_after = burst_left;
    end
  end

  assign burst_next = burst_after[7];
  assign pub_hit    = ev_hit[pub_now ? upd_ctx : pub_ctx];
  assign pub_kill   = rst_timed | pub_hit | (kill_pending & ~pub_now) | (pub_due & ~pub_now);

  always_ff @(posedge clk) begin
    pub_valid    <= (pub_now | pub_valid) & ~(pub_kill & ~burst_next);
    kill_pending <= pub_kill & burst_next;
    burst_left   <= burst_after;
  end

  // The register loads whenever a publication is due, so that its load does
  // not wait for the re-initialization event. A publication that the event
  // stops leaves the register invalid.
  always_ff @(posedge clk) begin
    if (pub_due) begin
      pub_ctx    <= upd_ctx;
      pub_kernel <= w_high;
    end
  end

  // --------------------------------------------------------------------------
  // Kernel memory: publication writes, then restore reads
  // --------------------------------------------------------------------------
  logic       restore_on;
  logic [3:0] restore_asked;
  logic [3:0] restore_got;
  logic [2:0] restore_index;
  logic       restore_req;

  assign restore_req = restore_on & ~restore_asked[3] & ~burst_on & ~pub_due;

  always_comb begin
    krn_req   = pub_now | burst_on | restore_req;
    krn_we    = pub_now | burst_on;
    krn_addr  = {upd_ctx, restore_asked[2:0]};
    krn_wdata = pub_kernel[28*burst_word +: 28];
    if (pub_due) begin
      krn_addr  = {upd_ctx, 3'd0};
      krn_wdata = w_high[27:0];
    end else if (burst_on) begin
      krn_addr  = {pub_ctx, burst_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_on    <= 1'b0;
      restore_asked <= '0;
      restore_got   <= '0;
    end else if (smp_take) begin
      restore_on    <= restore_needed;
      restore_asked <= '0;
      restore_got   <= '0;
    end else begin
      if (restore_req && krn_gnt) begin
        restore_asked <= restore_asked + 4'd1;
      end
      if (krn_rvalid) begin
        restore_got <= restore_got + 4'd1;
        if (restore_got == 4'd7) begin
          restore_on <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restore_req && krn_gnt) begin
      restore_index <= restore_asked[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer, datapath and matrix banks
  // --------------------------------------------------------------------------
  logic        have_d;
  logic        g_ready;
  logic        rd_req;
  logic [2:0]  rd_i;
  logic [2:0]  rd_j;
  logic        rd_kind;
  logic        iss_valid;
  logic [2:0]  iss_op;
  logic [2:0]  iss_i;
  logic [2:0]  iss_j;
  logic        iss_first;
  logic        iss_last;
  logic        seq_busy;
  logic        rd_valid;
  logic [2:0]  rd_row;
  logic [2:0]  rd_col;
  logic        rd_upd;
  logic        rd_sigma;
  logic [63:0] rd_word;
  logic        wr_req;
  logic [2:0]  wr_i;
  logic [2:0]  wr_j;
  logic [27:0] wr_re;
  logic [27:0] wr_im;
  logic [7:0]  wr_spare_ij;
  logic [7:0]  wr_spare_ji;
  logic        gamma_clamp;
  logic        s_saturated;

  veq_rls_seq u_seq (
    .clk          (clk),
    .rst          (rst),
    .start        (smp_take),
    .restore_done (~restore_on),
    .have_d       (have_d),
    .g_ready      (g_ready),
    .rd_req       (rd_req),
    .rd_i         (rd_i),
    .rd_j         (rd_j),
    .rd_kind      (rd_kind),
    .iss_valid    (iss_valid),
    .iss_op       (iss_op),
    .iss_i        (iss_i),
    .iss_j        (iss_j),
    .iss_first    (iss_first),
    .iss_last     (iss_last),
    .busy         (seq_busy),
    .done         (upd_done)
  );

  veq_rls_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk           (clk),
    .rst           (rst),
    .smp_take      (smp_take),
    .smp_lane      (smp_lane),
    .s10_phi       (s10_phi),
    .upd_ctx       (upd_ctx),
    .upd_reinit    (upd_reinit),
    .upd_mu        (upd_mu),
    .upd_low_spare (upd_restore & ~upd_low_zero),
    .upd_low_zero  (upd_low_zero),
    .d_valid       (d_valid),
    .d_value       (d_value),
    .have_d        (have_d),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_i         (iss_i),
    .iss_j         (iss_j),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .rd_valid      (rd_valid),
    .rd_row        (rd_row),
    .rd_col        (rd_col),
    .rd_upd        (rd_upd),
    .rd_sigma      (rd_sigma),
    .rd_word       (rd_word),
    .wr_req        (wr_req),
    .wr_i          (wr_i),
    .wr_j          (wr_j),
    .wr_re         (wr_re),
    .wr_im         (wr_im),
    .wr_spare_ij   (wr_spare_ij),
    .wr_spare_ji   (wr_spare_ji),
    .krn_load      (krn_rvalid),
    .krn_index     (restore_index),
    .krn_word      (krn_rdata),
    .g_ready       (g_ready),
    .w_high        (w_high),
    .gamma_clamp   (gamma_clamp),
    .s_saturated   (s_saturated)
  );

  veq_rls_matrix u_matrix (
    .clk         (clk),
    .rst         (rst),
    .ctx         (upd_ctx),
    .reinit      (upd_reinit),
    .delta       (upd_delta),
    .rd_req      (rd_req),
    .rd_i        (rd_i),
    .rd_j        (rd_j),
    .rd_kind     (rd_kind),
    .rd_valid    (rd_valid),
    .rd_row      (rd_row),
    .rd_col      (rd_col),
    .rd_upd      (rd_upd),
    .rd_sigma    (rd_sigma),
    .rd_word     (rd_word),
    .wr_req      (wr_req),
    .wr_i        (wr_i),
    .wr_j        (wr_j),
    .wr_re       (wr_re),
    .wr_im       (wr_im),
    .wr_spare_ij (wr_spare_ij),
    .wr_spare_ji (wr_spare_ji)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic [31:0] since_pub;
  logic        seen_pub;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_pub_count    <= '0;
      st_max_interval <= '0;
      st_gamma_clamps <= '0;
      st_ssat         <= 1'b0;
      since_pub       <= '0;
      seen_pub        <= 1'b0;
    end else begin
      if (since_pub != '1) begin
        since_pub <= since_pub + 32'd1;
      end
      if (pub_now) begin
        st_pub_count <= st_pub_count + 32'd1;
        since_pub    <= 32'd1;
        seen_pub     <= 1'b1;
        if (seen_pub && since_pub > st_max_interval) begin
          st_max_interval <= since_pub;
        end
      end
      if (gamma_clamp && st_gamma_clamps != '1) begin
        st_gamma_clamps <= st_gamma_clamps + 16'd1;
      end
      if (s_saturated) begin
        st_ssat <= 1'b1;
      end else if (st_ssat_clear) begin
        st_ssat <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // An update ends before the next period edge, which samples or publishes.
  always_ff @(posedge clk) begin
    if (!rst && period_edge) begin
      assert (!seq_busy);
    end
  end

  // A burst ends long before the next publication, which reloads pub_kernel.
  always_ff @(posedge clk) begin
    if (pub_now) begin
      assert (!burst_on);
    end
  end

  // A publication that is due holds the kernel memory, so no kernel write is
  // granted beside it, and only a re-initialization can stop it.
  always_ff @(posedge clk) begin
    if (period_edge && upd_pending && !upd_discard) begin
      assert (!ev_kernel_write);
    end
  end

endmodule
