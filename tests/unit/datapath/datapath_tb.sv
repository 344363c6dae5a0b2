// ----------------------------------------------------------------------------
// datapath_tb.sv : smoke bench of the symbol datapath to S13
// ----------------------------------------------------------------------------

module datapath_tb #(
  parameter int LANES = 2
);

  // --------------------------------------------------------------------------
  // Clock and stimulus
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic                rst;
  logic                s_axis_tvalid;
  logic [20*LANES-1:0] s_axis_tdata;
  logic [3:0]          s_axis_tuser;
  logic                pub_valid;
  logic [2:0]          pub_ctx;
  logic [8*28-1:0]     pub_kernel;

  logic                ahb_req;
  logic [5:0]          ahb_addr;
  logic [27:0]         ahb_wdata;

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic                     beat_en;
  logic [2:0]               s0_ctx;
  logic                     s0_frame_start;
  logic [20*LANES-1:0]      s6_symbol;
  logic [LANES*24-1:0]      s8_lin;
  logic [LANES*24-1:0]      s9_lin;
  logic [LANES*24-1:0]      s9_cub;
  logic                     s10_valid;
  logic [2:0]               s10_ctx;
  logic [LANES*8*2*12-1:0]  phi;
  logic [LANES*288-1:0]     digits;
  logic [LANES*32-1:0]      correction;
  logic [LANES*24-1:0]      y;

  logic                     fch_req;
  logic [5:0]               fch_addr;
  logic                     fch_rvalid;
  logic [27:0]              fch_rdata;
  logic                     ahb_gnt;

  veq_input #(.LANES(LANES)) u_input (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .beat_en        (beat_en),
    .s0_ctx         (s0_ctx),
    .s0_frame_start (s0_frame_start),
    .s6_symbol      (s6_symbol)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    veq_basis u_basis (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .beat_en     (beat_en),
      .s6_symbol   (s6_symbol[20*lane +: 20]),
      .s8_lin      (s8_lin[24*lane +: 24]),
      .s9_lin      (s9_lin[24*lane +: 24]),
      .s9_cub      (s9_cub[24*lane +: 24])
    );

    veq_taps u_taps (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .beat_en     (beat_en),
      .phi         (phi[192*lane +: 192]),
      .digits      (digits[288*lane +: 288]),
      .correction  (correction[32*lane +: 32]),
      .s13_y       (y[24*lane +: 24])
    );
  end

  veq_window #(.LANES(LANES)) u_window (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .beat_en     (beat_en),
    .s10_valid   (s10_valid),
    .s8_lin      (s8_lin),
    .s9_lin      (s9_lin),
    .s9_cub      (s9_cub),
    .phi         (phi)
  );

  veq_beat_ctrl #(.LANES(LANES)) u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .beat_en         (beat_en),
    .s0_ctx          (s0_ctx),
    .s0_frame_start  (s0_frame_start),
    .smp_take        (1'b0),
    .smp_lane        (1'b0),
    .s10_valid       (s10_valid),
    .s10_ctx         (s10_ctx),
    .s14_ctx         (),
    .s18_valid       (),
    .s19_valid       (),
    .s19_ctx         (),
    .s19_frame_start (),
    .s19_sample      (),
    .m_axis_tvalid   ()
  );

  veq_coeff #(.LANES(LANES)) u_coeff (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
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

  veq_kernel_store u_store (
    .clk        (clk),
    .rst        (rst),
    .fch_req    (fch_req),
    .fch_addr   (fch_addr),
    .fch_rvalid (fch_rvalid),
    .fch_rdata  (fch_rdata),
    .krn_req    (1'b0),
    .krn_we     (1'b0),
    .krn_addr   (6'd0),
    .krn_wdata  (28'd0),
    .krn_gnt    (),
    .krn_rvalid (),
    .krn_rdata  (),
    .ahb_req    (ahb_req),
    .ahb_we     (1'b1),
    .ahb_addr   (ahb_addr),
    .ahb_wdata  (ahb_wdata),
    .ahb_gnt    (ahb_gnt),
    .ahb_rvalid (),
    .ahb_rdata  ()
  );

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // stim.txt: "K addr word" kernel memory writes, then "P ctx k0 .. k7" the publication register,
  // then one "C rst valid tdata tuser" line per cycle.
  int     stim;
  int     dump;
  string  kind;
  int     fields;
  logic [27:0] word;
  logic [2:0]  ctx_value;
  logic        rst_value;
  logic        valid_value;
  logic [39:0] data_value;
  logic [3:0]  user_value;

  always @(posedge clk) begin
    if (beat_en && !rst) begin
      $fwrite(dump, "%0d %h %h\n", s10_valid, phi, y);
    end
  end

  initial begin
    stim = $fopen("stim.txt", "r");
    dump = $fopen("dump.txt", "w");
    rst           = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    pub_valid     = 1'b0;
    pub_ctx       = '0;
    pub_kernel    = '0;
    ahb_req       = 1'b0;
    ahb_addr      = '0;
    ahb_wdata     = '0;
    while ($fscanf(stim, "%s", kind) == 1) begin
      if (kind == "K") begin
        fields = $fscanf(stim, "%h %h", ahb_addr, ahb_wdata);
        ahb_req = 1'b1;
        @(negedge clk);
        ahb_req = 1'b0;
      end else if (kind == "P") begin
        fields = $fscanf(stim, "%h", ctx_value);
        pub_ctx = ctx_value;
        for (int term = 0; term < 8; term++) begin
          fields = $fscanf(stim, "%h", word);
          pub_kernel[28*term +: 28] = word;
        end
        pub_valid = 1'b1;
      end else begin
        fields = $fscanf(stim, "%h %h %h %h", rst_value, valid_value, data_value, user_value);
        rst           = rst_value;
        s_axis_tvalid = valid_value;
        s_axis_tdata  = data_value[20*LANES-1:0];
        s_axis_tuser  = user_value;
        @(negedge clk);
      end
    end
    $fclose(dump);
    $finish;
  end

endmodule
