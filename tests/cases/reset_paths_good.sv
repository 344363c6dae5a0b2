// ----------------------------------------------------------------------------
// reset_paths_good.sv : memory and registers behind a re-timed reset
// ----------------------------------------------------------------------------

module reset_paths_good (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  input  logic        beat,
  output logic [27:0] rdata,
  output logic [7:0]  count,
  output logic [7:0]  shadow,
  output logic [7:0]  pipe
);

  // Synchronizer and re-timing flop
  logic sync_stage1;
  logic sync_stage2;
  logic rst;
  logic rst_timed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst = !sync_stage2;

  always_ff @(posedge clk) begin
    rst_timed <= !sync_stage2;
  end

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (req & ~rst_timed) begin
      shadow <= wdata[7:0];
    end
  end

  // Gated group cleared by the reset
  logic data_clk;

  veq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      pipe <= '0;
    end else begin
      pipe <= wdata[15:8];
    end
  end

  // Memory
  logic ram_ce;
  logic ram_clk;

  assign ram_ce = req & ~rst_timed;

  veq_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x28 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
