// ----------------------------------------------------------------------------
// tb_rls.sv : unit testbench of the RLS engine
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_rls;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst;
  logic         rst_timed = 1'b1;
  logic         beat_en;
  logic         s10_valid;
  logic [2:0]   s10_ctx;
  logic [383:0] s10_phi;
  logic         smp_take;
  logic         smp_lane;
  logic         d_valid;
  logic [23:0]  d_value;
  logic         krn_req;
  logic         krn_we;
  logic [5:0]   krn_addr;
  logic [27:0]  krn_wdata;
  logic         krn_gnt;
  logic         krn_rvalid;
  logic [27:0]  krn_rdata;
  logic         pub_valid;
  logic [2:0]   pub_ctx;
  logic [223:0] pub_kernel;
  logic         cfg_adapt;
  logic [27:0]  cfg_mu;
  logic [27:0]  cfg_delta;
  logic         ev_kernel_write;
  logic         ev_reinit;
  logic [2:0]   ev_ctx;
  logic [31:0]  st_pub_count;
  logic [31:0]  st_max_interval;
  logic [15:0]  st_gamma_clamps;
  logic         st_ssat;
  logic         st_ssat_clear;

  always #5 clk = ~clk;

  // Reset flop behind the synchronizer
  always_ff @(posedge clk) begin
    rst_timed <= rst;
  end

  veq_rls #(
    .LANES (2)
  ) u_dut (
    .clk             (clk),
    .rst             (rst),
    .rst_timed       (rst_timed),
    .beat_en         (beat_en),
    .s10_valid       (s10_valid),
    .s10_ctx         (s10_ctx),
    .s10_phi         (s10_phi),
    .smp_take        (smp_take),
    .smp_lane        (smp_lane),
    .d_valid         (d_valid),
    .d_value         (d_value),
    .krn_req         (krn_req),
    .krn_we          (krn_we),
    .krn_addr        (krn_addr),
    .krn_wdata       (krn_wdata),
    .krn_gnt         (krn_gnt),
    .krn_rvalid      (krn_rvalid),
    .krn_rdata       (krn_rdata),
    .pub_valid       (pub_valid),
    .pub_ctx         (pub_ctx),
    .pub_kernel      (pub_kernel),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cfg_delta       (cfg_delta),
    .ev_kernel_write (ev_kernel_write),
    .ev_reinit       (ev_reinit),
    .ev_ctx          (ev_ctx),
    .st_pub_count    (st_pub_count),
    .st_max_interval (st_max_interval),
    .st_gamma_clamps (st_gamma_clamps),
    .st_ssat         (st_ssat),
    .st_ssat_clear   (st_ssat_clear)
  );

  // --------------------------------------------------------------------------
  // Kernel memory with a fetch that takes it away in some cycles
  // --------------------------------------------------------------------------
  logic [27:0] kernel_mem [64];
  logic        fetch_busy;
  logic [5:0]  ahb_addr;
  logic [27:0] ahb_data;

  // The kernel store lets a publication burst go ahead of a fetch while
  // rst_timed is asserted.
  assign krn_gnt = krn_req & ~(fetch_busy & ~rst_timed);

  always_ff @(posedge clk) begin
    krn_rvalid <= krn_gnt & ~krn_we;
    if (krn_gnt && !krn_we) begin
      krn_rdata <= kernel_mem[krn_addr];
    end
    if (krn_gnt && krn_we) begin
      kernel_mem[krn_addr] <= krn_wdata;
    end
    if (ev_kernel_write) begin
      kernel_mem[ahb_addr] <= ahb_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  function automatic logic [63:0] bank_word(input int bank, input int address);
    case (bank)
      0:       return u_dut.u_matrix.g_bank[0].u_bank.u_macro.mem[address];
      1:       return u_dut.u_matrix.g_bank[1].u_bank.u_macro.mem[address];
      2:       return u_dut.u_matrix.g_bank[2].u_bank.u_macro.mem[address];
      default: return u_dut.u_matrix.g_bank[3].u_bank.u_macro.mem[address];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and comparison
  // --------------------------------------------------------------------------
  string dir;
  int    f_stim;
  int    f_upd;
  int    f_pub;
  int    f_fin;
  int    cycle;
  int    updates_checked = 0;
  int    pubs_checked = 0;
  int    smp_cycle;
  int    smp_idle;
  int    len_sustained = 0;
  int    len_max = 0;
  int    next_pub = -1;
  int    pub_ctx_exp;
  int    pub_check_valid;
  logic [27:0] pub_exp [8];
  bit    check_pub_now;

  task automatic read_pub();
    int n;
    n = $fscanf(f_pub, "%h %h %h", next_pub, pub_ctx_exp, pub_check_valid);
    if (n != 3) begin
      next_pub = -1;
      return;
    end
    for (int k = 0; k < 8; k++) begin
      n = $fscanf(f_pub, "%h", pub_exp[k]);
    end
  endtask

  task automatic check_update();
    int ctx;
    int discard;
    logic [27:0] c_exp;
    logic [63:0] word;
    logic [55:0] w_exp;
    int n;
    n = $fscanf(f_upd, "%h %h %h", ctx, discard, c_exp);
    if (n != 3) begin
      check(0, $sformatf("update %0d has no expected record", updates_checked));
      return;
    end
    check(ctx == int'(u_dut.upd_ctx), $sformatf("update %0d context %0d, expected %0d", updates_checked, u_dut.upd_ctx, ctx));
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 32; a++) begin
        n = $fscanf(f_upd, "%h", word);
        if (discard != 0) begin
          word[63:56] = bank_word(2 * (ctx / 4) + b, 32 * (ctx % 4) + a) >> 56;
        end
        check(bank_word(2 * (ctx / 4) + b, 32 * (ctx % 4) + a) == word,
              $sformatf("update %0d ctx %0d bank %0d address %0d: %h, expected %h", updates_checked, ctx, b, a,
                        bank_word(2 * (ctx / 4) + b, 32 * (ctx % 4) + a), word));
      end
    end
    check(u_dut.u_datapath.c_ctx[ctx] == c_exp, $sformatf("update %0d c %h, expected %h", updates_checked,
          u_dut.u_datapath.c_ctx[ctx], c_exp));
    for (int k = 0; k < 8; k++) begin
      n = $fscanf(f_upd, "%h", w_exp);
      if (discard == 0) begin
        check({u_dut.u_datapath.w_im[k], u_dut.u_datapath.w_re[k]} == w_exp,
              $sformatf("update %0d w[%0d] %h, expected %h", updates_checked, k,
                        {u_dut.u_datapath.w_im[k], u_dut.u_datapath.w_re[k]}, w_exp));
      end
    end
    updates_checked++;
  endtask

  initial begin
    logic [3:0]   f_rst;
    logic [3:0]   f_beat;
    logic [3:0]   f_valid;
    logic [3:0]   f_ctx;
    logic [383:0] f_phi;
    logic [3:0]   f_dv;
    logic [23:0]  f_d;
    logic [3:0]   f_kw;
    logic [3:0]   f_ri;
    logic [3:0]   f_evctx;
    logic [7:0]   f_kwaddr;
    logic [27:0]  f_kwdata;
    logic [3:0]   f_adapt;
    logic [27:0]  f_mu;
    logic [27:0]  f_delta;
    logic [3:0]   f_clr;
    logic [3:0]   f_busy;
    logic [3:0]   f_smp;
    logic [3:0]   f_lane;
    logic [27:0]  fin_kernel;
    logic [31:0]  fin_count;
    logic [31:0]  fin_interval;
    logic [15:0]  fin_clamps;
    logic [3:0]   fin_ssat;
    bit           update_due;
    int           n;
    int           tail;

    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir= given");
    end
    $readmemh({dir, "/kernel_init.hex"}, kernel_mem);
    f_stim = $fopen({dir, "/stim.txt"}, "r");
    f_upd  = $fopen({dir, "/updates.txt"}, "r");
    f_pub  = $fopen({dir, "/pubs.txt"}, "r");
    f_fin  = $fopen({dir, "/final.txt"}, "r");
    if (f_stim == 0 || f_upd == 0 || f_pub == 0 || f_fin == 0) begin
      $fatal(1, "vector files missing in %s", dir);
    end
    read_pub();

    rst             = 1'b1;
    beat_en         = 1'b0;
    s10_valid       = 1'b0;
    s10_ctx         = '0;
    s10_phi         = '0;
    d_valid         = 1'b0;
    d_value         = '0;
    cfg_adapt       = 1'b0;
    cfg_mu          = '0;
    cfg_delta       = '0;
    ev_kernel_write = 1'b0;
    ev_reinit       = 1'b0;
    ev_ctx          = '0;
    st_ssat_clear   = 1'b0;
    fetch_busy      = 1'b0;
    ahb_addr        = '0;
    ahb_data        = '0;
    repeat (4) @(negedge clk);

    cycle      = 0;
    tail       = 0;
    update_due = 0;
    check_pub_now = 0;
    forever begin
      @(negedge clk);

      // results of the previous edge
      if (update_due) begin
        check_update();
        update_due = 0;
      end
      if (check_pub_now) begin
        check(pub_ctx == 3'(pub_ctx_exp), $sformatf("publication at %0d context %0d, expected %0d", cycle - 1, pub_ctx, pub_ctx_exp));
        for (int k = 0; k < 8; k++) begin
          check(pub_kernel[28*k +: 28] == pub_exp[k], $sformatf("publication at %0d word %0d %h, expected %h",
                cycle - 1, k, pub_kernel[28*k +: 28], pub_exp[k]));
        end
        if (pub_check_valid != 0) begin
          check(pub_valid, $sformatf("publication at %0d not valid", cycle - 1));
        end
        pubs_checked++;
        check_pub_now = 0;
        read_pub();
      end

      n = $fscanf(f_stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  f_rst, f_beat, f_valid, f_ctx, f_phi, f_dv, f_d, f_kw, f_ri, f_evctx, f_kwaddr, f_kwdata,
                  f_adapt, f_mu, f_delta, f_clr, f_busy, f_smp, f_lane);
      if (n != 19) begin
        rst             = 1'b0;
        beat_en         = 1'b0;
        d_valid         = 1'b0;
        ev_kernel_write = 1'b0;
        ev_reinit       = 1'b0;
        st_ssat_clear   = 1'b0;
        fetch_busy      = 1'b0;
        cfg_adapt       = 1'b0;
        tail++;
        if (tail > 400) begin
          break;
        end
      end else begin
        rst             = f_rst[0];
        beat_en         = f_beat[0];
        s10_valid       = f_valid[0];
        s10_ctx         = f_ctx[2:0];
        s10_phi         = f_phi;
        d_valid         = f_dv[0];
        d_value         = f_d;
        ev_kernel_write = f_kw[0];
        ev_reinit       = f_ri[0];
        ev_ctx          = f_evctx[2:0];
        ahb_addr        = f_kwaddr[5:0];
        ahb_data        = f_kwdata;
        cfg_adapt       = f_adapt[0];
        cfg_mu          = f_mu;
        cfg_delta       = f_delta;
        st_ssat_clear   = f_clr[0];
        fetch_busy      = f_busy[0];
        #1;
        check(smp_take == f_smp[0], $sformatf("cycle %0d smp_take %0d, expected %0d", cycle, smp_take, f_smp[0]));
        if (f_smp[0] != 0) begin
          check(smp_lane == f_lane[0], $sformatf("cycle %0d smp_lane %0d, expected %0d", cycle, smp_lane, f_lane[0]));
        end
        check(u_dut.pub_now == (cycle == next_pub), $sformatf("cycle %0d publication %0d, expected %0d",
              cycle, u_dut.pub_now, cycle == next_pub));
        if (cycle == next_pub) begin
          check_pub_now = 1;
        end
      end

      // update length, from the sample edge to the last matrix write
      #1;
      if (smp_take) begin
        smp_cycle = cycle;
        smp_idle  = 0;
      end else if (!beat_en) begin
        smp_idle++;
      end
      if (u_dut.upd_done && !rst) begin
        update_due = 1;
        if (cycle - smp_cycle > len_max) begin
          len_max = cycle - smp_cycle;
        end
        if (smp_idle == 0 && cycle - smp_cycle > len_sustained) begin
          len_sustained = cycle - smp_cycle;
        end
      end
      cycle++;
    end

    // ------------------------------------------------------------------------
    // Final state
    // ------------------------------------------------------------------------
    n = $fscanf(f_upd, "%h", fin_count);
    check(n != 1, "expected updates left over");
    check(next_pub == -1, "expected publications left over");
    for (int a = 0; a < 64; a++) begin
      n = $fscanf(f_fin, "%h", fin_kernel);
      check(n == 1 && kernel_mem[a] == fin_kernel, $sformatf("kernel memory %0d %h, expected %h", a, kernel_mem[a], fin_kernel));
    end
    n = $fscanf(f_fin, "%h %h %h %h", fin_count, fin_interval, fin_clamps, fin_ssat);
    check(n == 4, "final status missing");
    check(st_pub_count == fin_count, $sformatf("PUB_COUNT %0d, expected %0d", st_pub_count, fin_count));
    check(st_max_interval == fin_interval, $sformatf("PUB_MAX_INTERVAL %0d, expected %0d", st_max_interval, fin_interval));
    check(st_gamma_clamps == fin_clamps, $sformatf("GAMMA_CLAMPS %0d, expected %0d", st_gamma_clamps, fin_clamps));
    check(st_ssat == fin_ssat[0], $sformatf("SSAT %0d, expected %0d", st_ssat, fin_ssat[0]));

    $display("rls unit: %0d cycles, %0d updates, %0d publications checked", cycle, updates_checked, pubs_checked);
    $display("rls unit: update length %0d cycles in sustained traffic, %0d at most", len_sustained, len_max);
    $display("rls unit: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "rls unit: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
