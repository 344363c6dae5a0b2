// ----------------------------------------------------------------------------
// tb_kernel_order.sv : kernel write and re-initialization at a sample edge
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_kernel_order;

  localparam int  PERIOD       = 192;
  localparam int  SAMPLE_STAGE = 10;
  localparam int  TARGET       = SAMPLE_STAGE + 2 * PERIOD;
  localparam int  CTX_X        = 1;
  localparam int  CTX_Y        = 6;
  localparam real AHB_DRIVE    = 0.3;
  localparam int  AHB_TIMEOUT  = 400;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_MU        = 16'h0008;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0010;
  localparam logic [15:0] ADDR_PUB_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_CONTEXTS  = 16'h0100;
  localparam logic [15:0] ADDR_CENTROIDS = 16'h1000;
  localparam logic [15:0] ADDR_KERNELS   = 16'h2000;
  localparam logic [31:0] ID_VALUE       = 32'h5645_5101;
  localparam logic [31:0] MU_VALUE       = 32'h040A_57EB;
  localparam logic [31:0] KERNEL_WORD    = 32'h0FFD_3DC3;
  localparam logic [31:0] CLEAR_WORD     = 32'h0000_0400;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [39:0] s_axis_tdata  = '0;
  logic [3:0]  s_axis_tuser  = '0;
  logic        m_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b0;
  logic        hsel          = 1'b0;
  logic [15:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'b010;
  logic [31:0] hwdata        = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  veq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------
  string       setup;
  string       operation;
  string       trace_name;
  int          post;
  int          lead;
  int          beats;
  int unsigned seed;
  real         clk_ns;
  real         hclk_ns;
  real         hclk_phase_ns;
  int          trace;
  int          failures;
  logic [31:0] rng_state;

  initial begin
    if (!$value$plusargs("setup=%s", setup))          setup = "A";
    if (!$value$plusargs("op=%s", operation))         operation = "command";
    if (!$value$plusargs("post=%d", post))            post = 12;
    if (!$value$plusargs("lead=%d", lead))            lead = 0;
    if (!$value$plusargs("seed=%d", seed))            seed = 1;
    if (!$value$plusargs("clk_ns=%f", clk_ns))        clk_ns = 0.740;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns))      hclk_ns = 2.5;
    if (!$value$plusargs("hclk_phase=%f", hclk_phase_ns)) hclk_phase_ns = 0.413;
    if (!$value$plusargs("trace=%s", trace_name))     trace_name = "trace.txt";
    rng_state = 32'h9E37_79B9 ^ seed;
    beats     = (setup == "B") ? 700 : 660;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // With hclk a whole multiple of clk and a phase of half a clk period, the
  // hclk rising edges fall on clk rising edges.
  initial begin : core_clock
    #0.001;
    forever begin
      #(clk_ns / 2.0) clk = ~clk;
    end
  end

  initial begin : bus_clock
    #0.001;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(hclk_ns / 2.0);
      hclk = 1'b0;
      #(hclk_ns / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic logic [31:0] random_pair(input int bits, input int range);
    logic [31:0] raw;
    int          i;
    int          q;
    raw = random32();
    i   = int'(raw[15:0] % (2 * range + 1)) - range;
    q   = int'(raw[31:16] % (2 * range + 1)) - range;
    return ((32'(q) & ((32'd1 << bits) - 1)) << bits) | (32'(i) & ((32'd1 << bits) - 1));
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Every signal is read at the falling edge, so it holds the state of the
  // cycle that ends at the next rising edge. edge_next is the number of the
  // next enabled edge, and an operation seen in this cycle is performed at
  // the rising edge that follows. Only nets of the top level are read.
  int          edge_next  = 0;
  logic [31:0] pub_seen   = '0;
  bit          monitor_on = 1'b0;

  always @(negedge clk) begin
    if (monitor_on) begin
      if (dut.st_pub_count !== pub_seen) begin
        $fwrite(trace, "pub %0d %0d", edge_next - 1, dut.pub_ctx);
        for (int k = 0; k < 8; k++)
          $fwrite(trace, " %07h", dut.pub_kernel[28*k +: 28]);
        $fwrite(trace, "\n");
        pub_seen = dut.st_pub_count;
      end

      if (dut.cmd_valid && dut.cmd_write && dut.cmd_addr[13:9] != 5'h02 && dut.cmd_addr[13:6] != 8'h20)
        $fwrite(trace, "write %0d %0d %04h %08h\n", edge_next, dut.beat_en, {dut.cmd_addr, 2'b00},
                dut.cmd_wdata);
      if (dut.kernel_req && dut.kernel_gnt && dut.kernel_we)
        $fwrite(trace, "write %0d %0d %04h %08h\n", edge_next, dut.beat_en,
                ADDR_KERNELS + 16'(4 * dut.kernel_addr), dut.kernel_wdata);
      if (dut.centroid_req && dut.centroid_gnt && dut.centroid_we)
        $fwrite(trace, "write %0d %0d %04h %08h\n", edge_next, dut.beat_en,
                ADDR_CENTROIDS + 16'(4 * dut.centroid_addr), dut.centroid_wdata);

      if (dut.smp_take)
        $fwrite(trace, "sample %0d\n", edge_next);
      if (dut.krn_req && dut.krn_gnt)
        $fwrite(trace, "%s %0d %0d %07h\n", dut.krn_we ? "krnw" : "krnr", edge_next, dut.krn_addr,
                dut.krn_wdata);
      if (dut.fch_rvalid)
        $fwrite(trace, "fetched %0d %07h\n", edge_next, dut.fch_rdata);
      if (m_axis_tvalid)
        $fwrite(trace, "out %012h %04h\n", m_axis_tdata, m_axis_tuser);

      if (dut.beat_en)
        edge_next++;
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #(AHB_DRIVE);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'b010;
    @(posedge hclk);
    #(AHB_DRIVE);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    waits  = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        $display("ERROR AHB %04h hangs", addr);
        failures++;
        break;
      end
    end
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    bit          error;
    logic [31:0] rdata;
    ahb_transfer(1'b1, addr, data, error, rdata);
    if (error) begin
      $display("ERROR AHB write %04h = %08h answered ERROR", addr, data);
      failures++;
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, addr, 32'h0, error, data);
    if (error) begin
      $display("ERROR AHB read %04h answered ERROR", addr);
      failures++;
    end
  endtask

  // Posted once the stream has reached the given edge
  task automatic ahb_write_at(input int edge_number, input logic [15:0] addr, input logic [31:0] data);
    while (edge_next < edge_number)
      @(negedge clk);
    $fwrite(trace, "post %0d %04h %08h\n", edge_number, addr, data);
    ahb_write(addr, data);
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------
  // Setup A: context X in every beat. Setup B: X and Y in turn, each over the
  // 192 beats around its sample, with the frame starts of X on j-1 and j+10.
  // Setup C: context X only, with a frame start of X on j+11.
  function automatic int beat_context(input int b);
    if (setup == "B")
      return (((b + PERIOD / 2) / PERIOD) % 2 == 0) ? CTX_X : CTX_Y;
    return CTX_X;
  endfunction

  function automatic bit frame_start(input int b);
    int j;
    j = TARGET - SAMPLE_STAGE;
    if (b == 0)
      return 1'b1;
    if (setup == "A")
      return b == 100 || b == 250 || b == 500 || b == 600 || b == 640;
    if (setup == "B")
      return (b + PERIOD / 2) % PERIOD == 0 || b == j - 1 || b == j + 10;
    return b == 100 || b == 250 || b == j + 11 || b == 500 || b == 600;
  endfunction

  task automatic stream();
    repeat (lead) @(posedge clk);
    for (int b = 0; b < beats; b++) begin
      logic [31:0] lane0;
      logic [31:0] lane1;
      lane0 = random_pair(10, 200);
      lane1 = random_pair(10, 200);
      @(posedge clk);
      #(0.25 * clk_ns);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {lane1[19:0], lane0[19:0]};
      s_axis_tuser  = {frame_start(b), 3'(beat_context(b))};
      $fwrite(trace, "beat %0d %010h %01h\n", b, s_axis_tdata, s_axis_tuser);
    end
    @(posedge clk);
    #(0.25 * clk_ns);
    s_axis_tvalid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Operations during the stream
  // --------------------------------------------------------------------------
  // The operation under test is posted post enabled edges before the target
  // sample edge. Setups B and C first clear the publication register with a
  // kernel write of X, so that the frame starts near the target fetch from
  // the kernel memory. Setup C also lets only the samples at edges 10 and
  // TARGET adapt, so that nothing publishes at the target edge.
  task automatic operations();
    logic [15:0] op_addr;
    logic [31:0] op_data;
    op_addr = (operation == "command") ? ADDR_COMMAND : ADDR_KERNELS + 16'(4 * (8 * CTX_X + 4));
    op_data = (operation == "command") ? 32'h100 | CTX_X : KERNEL_WORD;

    if (setup == "B")
      ahb_write_at(TARGET - 110, ADDR_KERNELS + 16'(4 * (8 * CTX_X + 6)), CLEAR_WORD);
    if (setup == "C") begin
      ahb_write_at(100, ADDR_CTRL, 32'h0);
      ahb_write_at(TARGET - 188, ADDR_KERNELS + 16'(4 * (8 * CTX_X + 6)), CLEAR_WORD);
      ahb_write_at(TARGET - 110, ADDR_CTRL, 32'h1);
    end

    if (operation != "none")
      ahb_write_at(TARGET - post, op_addr, op_data);

    if (setup == "C")
      ahb_write_at(TARGET + 70, ADDR_CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Ring 3 of each context holds 16 points and the thresholds stay 0, so
  // every symbol decides on ring 3.
  task automatic configure();
    int contexts[$];
    contexts.push_back(CTX_X);
    if (setup == "B")
      contexts.push_back(CTX_Y);
    ahb_write(ADDR_MU, MU_VALUE);
    foreach (contexts[i]) begin
      ahb_write(ADDR_CONTEXTS + 16'(32 * contexts[i] + 24), 32'h0000_0010);
      for (int p = 0; p < 16; p++)
        ahb_write(ADDR_CENTROIDS + 16'(4 * (64 * contexts[i] + p)), random_pair(12, 400) & 32'h00FF_FFFF);
      for (int k = 0; k < 8; k++)
        ahb_write(ADDR_KERNELS + 16'(4 * (8 * contexts[i] + k)),
                  (k == 2) ? 32'h0000_0400 : random_pair(14, 60) & 32'h0FFF_FFFF);
    end
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin : run
    logic [31:0] data;
    int          polls;
    int          contexts[$];

    failures = 0;
    #0.002;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("ERROR cannot open %s", trace_name);
      $display("BENCH FAIL");
      $finish;
    end
    $fwrite(trace, "run setup %s op %s post %0d lead %0d target %0d clk %0.3f hclk %0.3f\n",
            setup, operation, post, lead, TARGET, clk_ns, hclk_ns);

    // Both resets, then the reset handshake
    repeat (8) @(posedge clk);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n      = 1'b1;
    monitor_on = 1'b1;
    polls = 0;
    forever begin
      bit error;
      ahb_transfer(1'b0, ADDR_ID, 32'h0, error, data);
      // Any revision of the block
      if (!error && data[31:8] == ID_VALUE[31:8])
        break;
      polls++;
      if (polls > 64) begin
        $display("ERROR ID never read after the core reset");
        $display("BENCH FAIL");
        $finish;
      end
    end

    configure();
    fork
      stream();
      operations();
    join

    // Final state through the slave
    repeat (4) @(posedge clk);
    ahb_read(ADDR_PUB_COUNT, data);
    $fwrite(trace, "read %04h %08h\n", ADDR_PUB_COUNT, data);
    contexts.push_back(CTX_X);
    if (setup == "B")
      contexts.push_back(CTX_Y);
    foreach (contexts[i]) begin
      for (int k = 0; k < 8; k++) begin
        ahb_read(ADDR_KERNELS + 16'(4 * (8 * contexts[i] + k)), data);
        $fwrite(trace, "read %04h %08h\n", ADDR_KERNELS + 16'(4 * (8 * contexts[i] + k)), data);
      end
    end

    $fwrite(trace, "end %0d\n", failures);
    $fclose(trace);
    $display("%s", failures == 0 ? "BENCH DONE" : "BENCH FAIL");
    $finish;
  end

endmodule
