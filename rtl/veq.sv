// ----------------------------------------------------------------------------
// veq.sv : two-lane Volterra equalizer with RLS adaptation
// ----------------------------------------------------------------------------

module veq #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s_axis_tvalid,
  input  logic [20*LANES-1:0]   s_axis_tdata,
  input  logic [3:0]            s_axis_tuser,

  output logic                  m_axis_tvalid,
  output logic [24*LANES-1:0]   m_axis_tdata,
  output logic [6*LANES+3:0]    m_axis_tuser,

  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [15:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic                  hready,
  input  logic [31:0]           hwdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  input  logic                  scan_en,
  // The chains are stitched in the layout flow, which connects scan_in and rewires scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic rst;
  logic rst_timed;

  veq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_timed (rst_timed)
  );

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic                 cfg_adapt;
  logic [27:0]          cfg_mu;
  logic [27:0]          cfg_delta;
  logic [8*3*24-1:0]    cfg_thr;
  logic [8*4*21-1:0]    cfg_ring;

  logic                 ev_kernel_write;
  logic                 ev_reinit;
  logic [2:0]           ev_ctx;

  logic [31:0]          st_pub_count;
  logic [31:0]          st_max_interval;
  logic [15:0]          st_gamma_clamps;
  logic                 st_ssat;
  logic                 st_ssat_clear;

  logic                 kernel_req;
  logic                 kernel_we;
  logic [5:0]           kernel_addr;
  logic [27:0]          kernel_wdata;
  logic                 kernel_gnt;
  logic                 kernel_rvalid;
  logic [27:0]          kernel_rdata;

  logic                 centroid_req;
  logic                 centroid_we;
  logic [8:0]           centroid_addr;
  logic [23:0]          centroid_wdata;
  logic                 centroid_gnt;
  logic                 centroid_rvalid;
  logic [23:0]          centroid_rdata;

  // --------------------------------------------------------------------------
  // AHB-Lite slave, crossing and register file
  // --------------------------------------------------------------------------

  logic                 access_start;
  logic [13:0]          held_addr;
  logic                 held_write;
  logic [27:0]          held_wdata;
  logic                 access_done;
  logic                 access_error;
  logic [31:0]          reply_rdata;

  logic                 cmd_valid;
  logic                 cmd_write;
  logic [13:0]          cmd_addr;
  logic [27:0]          cmd_wdata;
  logic                 rsp_valid;
  logic                 rsp_error;
  logic [31:0]          rsp_rdata;

  veq_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .access_start (access_start),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .reply_rdata  (reply_rdata)
  );

  veq_ahb_cdc u_ahb_cdc (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .access_start (access_start),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .reply_rdata  (reply_rdata),
    .clk          (clk),
    .rst          (rst),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata)
  );

  veq_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cfg_delta       (cfg_delta),
    .cfg_thr         (cfg_thr),
    .cfg_ring        (cfg_ring),
    .ev_kernel_write (ev_kernel_write),
    .ev_reinit       (ev_reinit),
    .ev_ctx          (ev_ctx),
    .st_ssat_clear   (st_ssat_clear),
    .st_pub_count    (st_pub_count),
    .st_max_interval (st_max_interval),
    .st_gamma_clamps (st_gamma_clamps),
    .st_ssat         (st_ssat),
    .kernel_req      (kernel_req),
    .kernel_we       (kernel_we),
    .kernel_addr     (kernel_addr),
    .kernel_wdata    (kernel_wdata),
    .kernel_gnt      (kernel_gnt),
    .kernel_rvalid   (kernel_rvalid),
    .kernel_rdata    (kernel_rdata),
    .centroid_req    (centroid_req),
    .centroid_we     (centroid_we),
    .centroid_addr   (centroid_addr),
    .centroid_wdata  (centroid_wdata),
    .centroid_gnt    (centroid_gnt),
    .centroid_rvalid (centroid_rvalid),
    .centroid_rdata  (centroid_rdata)
  );

  // --------------------------------------------------------------------------
  // Input capture and delay, S0 to S6
  // --------------------------------------------------------------------------

  logic                 beat_en;
  logic [2:0]           s0_ctx;
  logic                 s0_frame_start;
  logic [20*LANES-1:0]  s6_symbol;

  veq_input #(
    .LANES (LANES)
  ) u_input (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .beat_en        (beat_en),
    .s0_ctx         (s0_ctx),
    .s0_frame_start (s0_frame_start),
    .s6_symbol      (s6_symbol)
  );

  // --------------------------------------------------------------------------
  // Beat control, S1 to S19
  // --------------------------------------------------------------------------

  logic                 smp_take;
  logic                 smp_lane;
  logic                 s10_valid;
  logic [2:0]           s10_ctx;
  logic [2:0]           s14_ctx;
  logic                 s18_valid;
  logic                 s19_valid;
  logic [2:0]           s19_ctx;
  logic                 s19_frame_start;
  logic [LANES-1:0]     s19_sample;

  veq_beat_ctrl #(
    .LANES (LANES)
  ) u_beat_ctrl (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .beat_en         (beat_en),
    .s0_ctx          (s0_ctx),
    .s0_frame_start  (s0_frame_start),
    .smp_take        (smp_take),
    .smp_lane        (smp_lane),
    .s10_valid       (s10_valid),
    .s10_ctx         (s10_ctx),
    .s14_ctx         (s14_ctx),
    .s18_valid       (s18_valid),
    .s19_valid       (s19_valid),
    .s19_ctx         (s19_ctx),
    .s19_frame_start (s19_frame_start),
    .s19_sample      (s19_sample),
    .m_axis_tvalid   (m_axis_tvalid)
  );

  // --------------------------------------------------------------------------
  // Basis units, S7 to S9, and window, S10
  // --------------------------------------------------------------------------

  logic [LANES*24-1:0]      s8_lin;
  logic [LANES*24-1:0]      s9_lin;
  logic [LANES*24-1:0]      s9_cub;
  logic [LANES*8*2*12-1:0]  s10_phi;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_basis
    veq_basis u_basis (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .beat_en     (beat_en),
      .s6_symbol   (s6_symbol[20*lane +: 20]),
      .s8_lin      (s8_lin[24*lane +: 24]),
      .s9_lin      (s9_lin[24*lane +: 24]),
      .s9_cub      (s9_cub[24*lane +: 24])
    );
  end

  veq_window #(
    .LANES (LANES)
  ) u_window (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .beat_en     (beat_en),
    .s10_valid   (s10_valid),
    .s8_lin      (s8_lin),
    .s9_lin      (s9_lin),
    .s9_cub      (s9_cub),
    .phi         (s10_phi)
  );

  // --------------------------------------------------------------------------
  // Kernel fetch, coefficient sets and kernel memory
  // --------------------------------------------------------------------------

  logic                   pub_valid;
  logic [2:0]             pub_ctx;
  logic [8*28-1:0]        pub_kernel;

  logic                   fch_req;
  logic [5:0]             fch_addr;
  logic                   fch_rvalid;
  logic [27:0]            fch_rdata;

  logic                   krn_req;
  logic                   krn_we;
  logic [5:0]             krn_addr;
  logic [27:0]            krn_wdata;
  logic                   krn_gnt;
  logic                   krn_rvalid;
  logic [27:0]            krn_rdata;

  logic [LANES*288-1:0]   digits;
  logic [LANES*32-1:0]    correction;

  veq_coeff #(
    .LANES (LANES)
  ) u_coeff (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .beat_en        (beat_en),
    .s0_ctx         (s0_ctx),
    .s0_frame_start (s0_frame_start),
    .pub_valid      (pub_valid),
    .pub_ctx        (pub_ctx),
    .pub_kernel     (pub_kernel),
    .fch_req        (fch_req),
    .fch_addr       (fch_addr),
    .fch_rvalid     (fch_rvalid),
    .fch_rdata      (fch_rdata),
    .digits         (digits),
    .correction     (correction)
  );

  veq_kernel_store u_kernel_store (
    .clk        (clk),
    .rst        (rst),
    .rst_timed  (rst_timed),
    .fch_req    (fch_req),
    .fch_addr   (fch_addr),
    .fch_rvalid (fch_rvalid),
    .fch_rdata  (fch_rdata),
    .krn_req    (krn_req),
    .krn_we     (krn_we),
    .krn_addr   (krn_addr),
    .krn_wdata  (krn_wdata),
    .krn_gnt    (krn_gnt),
    .krn_rvalid (krn_rvalid),
    .krn_rdata  (krn_rdata),
    .ahb_req    (kernel_req),
    .ahb_we     (kernel_we),
    .ahb_addr   (kernel_addr),
    .ahb_wdata  (kernel_wdata),
    .ahb_gnt    (kernel_gnt),
    .ahb_rvalid (kernel_rvalid),
    .ahb_rdata  (kernel_rdata)
  );

  // --------------------------------------------------------------------------
  // Tap arrays, S11 to S13, and slicers, S14 to S19
  // --------------------------------------------------------------------------

  logic [LANES*9-1:0] rd_addr;
  logic [LANES-1:0]   rd_en;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] s13_y;
    logic [23:0] s19_y;
    logic [5:0]  s19_index;

    veq_taps u_taps (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .beat_en     (beat_en),
      .phi         (s10_phi[192*lane +: 192]),
      .digits      (digits[288*lane +: 288]),
      .correction  (correction[32*lane +: 32]),
      .s13_y       (s13_y)
    );

    // The slicer's reset clears only its S19 output registers. It is held until the first beat after a
    // core reset enters S19, so that the stream reads 0 until then and the stale contents of S14 to S18
    // never reach the outputs.
    veq_slicer u_slicer (
      .clk        (clk),
      .rst        (rst | ~s18_valid),
      .beat_en    (beat_en),
      .y_in       (s13_y),
      .ctx_in     (s14_ctx),
      .cfg_thr    (cfg_thr),
      .cfg_ring   (cfg_ring),
      .y_out      (s19_y),
      .index_out  (s19_index)
    );

    // S20 centroid read, at the enabled edge that moves the beat out of S19
    assign rd_en[lane]          = beat_en & s19_valid;
    assign rd_addr[9*lane +: 9] = {s19_ctx, s19_index};

    assign m_axis_tdata[24*lane +: 24] = s19_y;
    assign m_axis_tuser[6*lane +: 6]   = s19_index;
  end

  assign m_axis_tuser[6*LANES +: 4] = {s19_frame_start, s19_ctx};

  // --------------------------------------------------------------------------
  // Centroid tables, S20 and S21
  // --------------------------------------------------------------------------

  logic        d_valid;
  logic [23:0] d_value;

  veq_centroids #(
    .LANES (LANES)
  ) u_centroids (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_sample  (s19_sample),
    .d_valid    (d_valid),
    .d_value    (d_value),
    .ahb_req    (centroid_req),
    .ahb_we     (centroid_we),
    .ahb_addr   (centroid_addr),
    .ahb_wdata  (centroid_wdata),
    .ahb_gnt    (centroid_gnt),
    .ahb_rvalid (centroid_rvalid),
    .ahb_rdata  (centroid_rdata)
  );

  // --------------------------------------------------------------------------
  // RLS engine
  // --------------------------------------------------------------------------

  veq_rls #(
    .LANES (LANES)
  ) u_rls (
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

endmodule
