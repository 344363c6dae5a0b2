// ----------------------------------------------------------------------------
// tb_sram_gates.sv : unit testbench of the gated SRAM wrappers of veq-lp
// ----------------------------------------------------------------------------
// With scan_en at 1 every SRAM clock gate is open (Specification, section
// Low-Power Build veq-lp), so in shift each macro sees a clock edge in every
// cycle. The macro's own enables must then keep its contents and its read
// data. The bench fills each of the three wrappers (matrix bank, centroid
// table, kernel memory), opens the gates by test_enable for a run of cycles
// with every port enable at 0 and the address and data pins changing, and
// then reads every word back with test_enable at 0. It also checks that the
// read data outputs hold during that run.
`timescale 1ns / 1ps

module tb_sram_gates;

  localparam int SHIFT_CYCLES = 200;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  int   errors = 0;
  int   seed = 1;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Matrix bank: 128 x 64, read and write ports
  // --------------------------------------------------------------------------
  logic        mb_ren = 1'b0;
  logic [6:0]  mb_raddr = '0;
  logic [63:0] mb_rdata;
  logic        mb_wen = 1'b0;
  logic [6:0]  mb_waddr = '0;
  logic [63:0] mb_wdata = '0;
  logic [63:0] mb_expect [0:127];

  veq_matrix_bank u_bank (
    .clk         (clk),
    .test_enable (test_enable),
    .ren         (mb_ren),
    .raddr       (mb_raddr),
    .rdata       (mb_rdata),
    .wen         (mb_wen),
    .waddr       (mb_waddr),
    .wdata       (mb_wdata)
  );

  // --------------------------------------------------------------------------
  // Centroid table: 256 x 24 of a 256 x 32 macro, one port
  // --------------------------------------------------------------------------
  logic        ct_enable = 1'b0;
  logic        ct_gate_enable = 1'b0;
  logic        ct_write = 1'b0;
  logic [7:0]  ct_address = '0;
  logic [23:0] ct_write_data = '0;
  logic [23:0] ct_read_data;
  logic [23:0] ct_expect [0:255];

  veq_centroid_ram u_table (
    .clk         (clk),
    .enable      (ct_enable),
    .gate_enable (ct_gate_enable),
    .test_enable (test_enable),
    .write       (ct_write),
    .address     (ct_address),
    .write_data  (ct_write_data),
    .read_data   (ct_read_data)
  );

  // --------------------------------------------------------------------------
  // Kernel memory: 64 x 28, one port
  // --------------------------------------------------------------------------
  logic        km_gate_enable = 1'b0;
  logic        km_ce = 1'b0;
  logic        km_we = 1'b0;
  logic [5:0]  km_addr = '0;
  logic [27:0] km_wd = '0;
  logic [27:0] km_rd;
  logic [27:0] km_expect [0:63];

  veq_kernel_ram u_kernel (
    .clk         (clk),
    .gate_enable (km_gate_enable),
    .test_enable (test_enable),
    .ce_in       (km_ce),
    .we_in       (km_we),
    .addr_in     (km_addr),
    .wd_in       (km_wd),
    .rd_out      (km_rd)
  );

  // --------------------------------------------------------------------------
  // Helpers: inputs change half a period after the rising edge
  // --------------------------------------------------------------------------
  task automatic next_cycle();
    @(posedge clk);
    #0.5;
  endtask

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  task automatic idle_ports();
    mb_ren = 1'b0;
    mb_wen = 1'b0;
    ct_enable = 1'b0;
    ct_gate_enable = 1'b0;
    ct_write = 1'b0;
    km_gate_enable = 1'b0;
    km_ce = 1'b0;
    km_we = 1'b0;
  endtask

  task automatic fill();
    for (int i = 0; i < 256; i++) begin
      if (i < 128) begin
        mb_expect[i] = random64();
        mb_wen = 1'b1;
        mb_waddr = i[6:0];
        mb_wdata = mb_expect[i];
      end
      ct_expect[i] = $urandom() & 24'hFFFFFF;
      ct_enable = 1'b1;
      ct_gate_enable = 1'b1;
      ct_write = 1'b1;
      ct_address = i[7:0];
      ct_write_data = ct_expect[i];
      if (i < 64) begin
        km_expect[i] = $urandom() & 28'hFFFFFFF;
        km_gate_enable = 1'b1;
        km_ce = 1'b1;
        km_we = 1'b1;
        km_addr = i[5:0];
        km_wd = km_expect[i];
      end
      next_cycle();
      idle_ports();
    end
  endtask

  // Reads every word, one per cycle, and compares it one cycle later
  task automatic read_back(input string phase);
    for (int i = 0; i < 256; i++) begin
      mb_ren = (i < 128);
      mb_raddr = i[6:0];
      ct_enable = 1'b1;
      ct_gate_enable = 1'b1;
      ct_write = 1'b0;
      ct_address = i[7:0];
      km_gate_enable = (i < 64);
      km_ce = (i < 64);
      km_we = 1'b0;
      km_addr = i[5:0];
      next_cycle();
      idle_ports();
      if (i < 128 && mb_rdata !== mb_expect[i]) begin
        $display("ERROR %s: matrix bank word %0d reads %h, written %h", phase, i, mb_rdata, mb_expect[i]);
        errors++;
      end
      if (ct_read_data !== ct_expect[i]) begin
        $display("ERROR %s: centroid table word %0d reads %h, written %h", phase, i, ct_read_data,
                 ct_expect[i]);
        errors++;
      end
      if (i < 64 && km_rd !== km_expect[i]) begin
        $display("ERROR %s: kernel memory word %0d reads %h, written %h", phase, i, km_rd, km_expect[i]);
        errors++;
      end
    end
  endtask

  // Gates open by test_enable, every port enable at 0, address and data pins changing each cycle
  task automatic open_gates();
    logic [63:0] mb_held;
    logic [23:0] ct_held;
    logic [27:0] km_held;
    mb_held = mb_rdata;
    ct_held = ct_read_data;
    km_held = km_rd;
    test_enable = 1'b1;
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      mb_raddr = $urandom();
      mb_waddr = $urandom();
      mb_wdata = random64();
      ct_address = $urandom();
      ct_write_data = $urandom();
      km_addr = $urandom();
      km_wd = $urandom();
      next_cycle();
      if (mb_rdata !== mb_held || ct_read_data !== ct_held || km_rd !== km_held) begin
        $display("ERROR gates open: read data changed in cycle %0d with every enable at 0", n);
        errors++;
      end
    end
    test_enable = 1'b0;
    next_cycle();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    idle_ports();
    repeat (4) next_cycle();

    fill();
    read_back("after fill");
    open_gates();
    read_back("after the gates were open");

    $display("NOTE   128, 256 and 64 words read back after %0d cycles with the gates open, seed %0d",
             SHIFT_CYCLES, seed);
    if (errors == 0) begin
      $display("BENCH PASS sram gates");
    end else begin
      $display("BENCH FAIL sram gates: %0d errors", errors);
    end
    $finish;
  end

endmodule
