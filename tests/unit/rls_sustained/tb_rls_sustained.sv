// ----------------------------------------------------------------------------
// tb_rls_sustained.sv : RLS update length under sustained traffic
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_rls_sustained;

  localparam int PERIOD      = 192;
  localparam int S10_DEPTH   = 10;
  localparam int RESET_LEN   = 4;
  localparam int TAIL_PERIOD = 3;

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

  assign krn_gnt = krn_req & ~fetch_busy;

  always_ff @(posedge clk) begin
    krn_rvalid <= krn_gnt & ~krn_we;
    if (krn_gnt && !krn_we) begin
      krn_rdata <= kernel_mem[krn_addr];
    end
    if (krn_gnt && krn_we) begin
      kernel_mem[krn_addr] <= krn_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // A local xorshift generator keeps the stimulus of a seed the same in every
  // simulator.
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [11:0] random_sample();
    int draw;
    draw = random_range(0, 99);
    if (draw < 5) begin
      return (random_word() & 1) != 0 ? 12'h800 : 12'h7ff;
    end else if (draw < 60) begin
      return 12'(random_range(-700, 700));
    end
    return 12'(random_word());
  endfunction

  function automatic logic [383:0] random_phi();
    logic [383:0] value;
    for (int k = 0; k < 32; k++) begin
      value[12*k +: 12] = random_sample();
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Checks and figures
  // --------------------------------------------------------------------------
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", what);
    end
  endtask

  int seed;
  int updates_target;
  int min_publications;
  int d_delay;

  int cycle;
  int edges           = 0;
  int samples         = 0;
  int publications    = 0;
  int updates         = 0;
  int late_edges      = 0;
  int dropped         = 0;
  int update_open     = 0;
  int sample_cycle    = -1;
  int done_cycle      = -1;
  int edge_cycle      = -1;
  int edge_cycle_last = -1;
  int length_min      = -1;
  int length_max      = -1;
  int slack_min       = -1;
  int spacing_min     = -1;
  int spacing_max     = -1;
  int lane_last       = -1;
  int length_count [int];

  // Period edge, sample, publication and end of update in the current cycle
  task automatic observe();
    int length;
    int slack;

    if (u_dut.period_edge) begin
      if (edge_cycle >= 0) begin
        if (spacing_min < 0 || cycle - edge_cycle < spacing_min) spacing_min = cycle - edge_cycle;
        if (cycle - edge_cycle > spacing_max) spacing_max = cycle - edge_cycle;
      end
      edge_cycle_last = edge_cycle;
      edge_cycle      = cycle;
      edges++;
      if (u_dut.seq_busy || update_open != 0) begin
        late_edges++;
        fail($sformatf("cycle %0d: period edge with the update of cycle %0d still running after %0d cycles",
                       cycle, sample_cycle, cycle - sample_cycle));
      end else if (done_cycle > edge_cycle_last) begin
        slack = cycle - done_cycle - 1;
        if (slack_min < 0 || slack < slack_min) slack_min = slack;
      end
    end

    if (u_dut.pub_now) begin
      publications++;
    end

    if (u_dut.upd_done) begin
      if (update_open == 0) begin
        fail($sformatf("cycle %0d: update done without a sample", cycle));
      end else begin
        updates++;
        length = cycle - sample_cycle;
        if (length_min < 0 || length < length_min) length_min = length;
        if (length > length_max) length_max = length;
        if (length_count.exists(length)) begin
          length_count[length]++;
        end else begin
          length_count[length] = 1;
        end
      end
      update_open = 0;
      done_cycle  = cycle;
    end

    // A sample taken while the sequencer is busy starts no update.
    if (smp_take) begin
      if (lane_last >= 0 && int'(smp_lane) == lane_last) begin
        fail($sformatf("cycle %0d: sample on lane %0d twice in a row", cycle, smp_lane));
      end
      lane_last = int'(smp_lane);
      samples++;
      if (u_dut.seq_busy) begin
        dropped++;
      end else begin
        sample_cycle = cycle;
        update_open  = 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    int          beats;
    int          frame_left;
    int          limit;
    int          d_cycle;
    int          stop_cycle;
    logic [23:0] d_next;
    bit          fetch_plan [];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("updates=%d", updates_target)) updates_target = 64;
    if (!$value$plusargs("min_publications=%d", min_publications)) min_publications = 50;
    if (!$value$plusargs("d_delay=%d", d_delay)) d_delay = 11;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0193);
    if (random_state == 0) random_state = 32'h1;
    repeat (8) void'(random_word());

    for (int a = 0; a < 64; a++) begin
      kernel_mem[a] = 28'(random_word());
    end

    // Fetch bursts in 30 % of the periods, 8 cycles long, in the first 120
    // cycles after the sample, where the restore reads are made
    limit = RESET_LEN + S10_DEPTH + PERIOD * (updates_target + TAIL_PERIOD);
    fetch_plan = new[limit + 1];
    for (int p = 0; p < updates_target; p++) begin
      int start;
      int n;
      start = RESET_LEN + S10_DEPTH + PERIOD * p;
      if (random_range(0, 99) < 30) begin
        n = start + random_range(0, 20);
        while (n < start + 120) begin
          for (int m = n; m < n + 8; m++) fetch_plan[m] = 1'b1;
          case (random_range(0, 3))
            0:       n += 10;
            1:       n += 12;
            2:       n += 20;
            default: n += 30;
          endcase
        end
      end
    end

    rst             = 1'b1;
    beat_en         = 1'b0;
    s10_valid       = 1'b0;
    s10_ctx         = '0;
    s10_phi         = '0;
    d_valid         = 1'b0;
    d_value         = '0;
    cfg_adapt       = 1'b1;
    cfg_mu          = 28'd67786290;
    cfg_delta       = 28'h100_0000;
    ev_kernel_write = 1'b0;
    ev_reinit       = 1'b0;
    ev_ctx          = '0;
    st_ssat_clear   = 1'b0;
    fetch_busy      = 1'b0;

    beats      = 0;
    frame_left = 0;
    d_cycle    = -1;
    d_next     = '0;
    stop_cycle = -1;

    // A beat in every cycle, and S10 valid from the tenth beat on, as in the
    // block after a reset with the input stream running. The loop ends by its
    // condition, because Verilator 5.046 loses a module variable written in a
    // loop that a break leaves after a delay.
    cycle = 0;
    while (cycle < limit && (stop_cycle < 0 || cycle <= stop_cycle)) begin
      @(negedge clk);
      rst        = cycle < RESET_LEN;
      beat_en    = !rst;
      fetch_busy = fetch_plan[cycle];
      d_valid    = cycle == d_cycle;
      d_value    = d_next;
      cfg_adapt  = samples < updates_target;
      if (beat_en && beats >= S10_DEPTH) begin
        if (frame_left == 0) begin
          frame_left = random_range(10, 400);
          s10_ctx    = 3'(random_range(0, 7));
        end
        frame_left--;
        s10_valid = 1'b1;
        s10_phi   = random_phi();
      end
      if (beat_en) beats++;
      #1;

      if (!rst) begin
        observe();
      end

      // The desired symbol arrives two cycles after the ninth beat that
      // follows the sample (d_delay 11). The last sample turns adaptation
      // off, so that its update is published at the next period edge.
      if (smp_take) begin
        d_cycle = cycle + d_delay;
        d_next  = {12'(random_sample()), 12'(random_sample())};
        if (samples == updates_target) begin
          stop_cycle = cycle + PERIOD * TAIL_PERIOD - 2;
        end
      end
      cycle++;
    end

    // ------------------------------------------------------------------------
    // Verdict of the bench
    // ------------------------------------------------------------------------
    if (stop_cycle < 0 || cycle <= stop_cycle) begin
      fail($sformatf("run ended after %0d cycles with %0d of %0d samples", cycle, samples, updates_target));
    end
    if (update_open != 0) begin
      fail($sformatf("update of cycle %0d never done", sample_cycle));
    end
    if (publications < min_publications) begin
      fail($sformatf("%0d publications, at least %0d needed", publications, min_publications));
    end
    if (updates != samples) begin
      fail($sformatf("%0d updates done of %0d samples, %0d samples dropped", updates, samples, dropped));
    end
    if (publications != samples) begin
      fail($sformatf("%0d publications of %0d samples", publications, samples));
    end
    if (int'(st_pub_count) != publications) begin
      fail($sformatf("PUB_COUNT %0d, %0d publications seen", st_pub_count, publications));
    end
    if (publications > 0 && !pub_valid) begin
      fail("publication register not valid at the end");
    end
    if (spacing_min != PERIOD || spacing_max != PERIOD) begin
      fail($sformatf("period edges %0d to %0d cycles apart, expected %0d", spacing_min, spacing_max, PERIOD));
    end

    foreach (length_count[length]) begin
      $display("seed %0d: %0d updates of %0d cycles", seed, length_count[length], length);
    end
    $display("FIGURE rls_seed %0d", seed);
    $display("FIGURE rls_d_delay %0d", d_delay);
    $display("FIGURE rls_cycles %0d", cycle);
    $display("FIGURE rls_period_edges %0d", edges);
    $display("FIGURE rls_samples %0d", samples);
    $display("FIGURE rls_updates %0d", updates);
    $display("FIGURE rls_publications %0d", publications);
    $display("FIGURE rls_pub_max_interval %0d", st_max_interval);
    $display("FIGURE rls_update_cycles_min %0d", length_min);
    $display("FIGURE rls_update_cycles_max %0d", length_max);
    $display("FIGURE rls_update_slack_min %0d", slack_min);
    $display("FIGURE rls_late_edges %0d", late_edges);
    $display("FIGURE rls_dropped_samples %0d", dropped);
    $display("FIGURE rls_bench_failures %0d", failures);
    if (failures != 0) begin
      $fatal(1, "seed %0d: %0d checks failed", seed, failures);
    end
    $display("seed %0d: all checks passed", seed);
    $finish;
  end

endmodule
