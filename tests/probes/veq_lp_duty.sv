// ----------------------------------------------------------------------------
// veq_lp_duty.sv : duty of the SRAM clock pins and their gates
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module veq_lp_pin_duty #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic pin_enable,
  input logic gate_enable,
  input logic gated_clk
);

  localparam int MISS_PRINTS = 5;

  longint cycles         = 0;
  longint pin_cycles     = 0;
  longint gate_cycles    = 0;
  longint unknown_cycles = 0;
  longint misses         = 0;
  longint edges          = 0;

  // Values before the edge, as the gate's latch and the macro take them
  always @(posedge clk) begin
    cycles++;
    if (pin_enable === 1'b1)
      pin_cycles++;
    if (gate_enable === 1'b1)
      gate_cycles++;
    if ($isunknown(pin_enable) || $isunknown(gate_enable))
      unknown_cycles++;
    if (pin_enable === 1'b1 && gate_enable !== 1'b1) begin
      misses++;
      if (misses <= MISS_PRINTS)
        $display("DUTY MISS %s at %0.3f ns: pin enable 1, gate enable %b", NAME, $realtime, gate_enable);
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1)
      edges++;
  end

  final begin
    $display("DUTY PIN %s cycles %0d pin %0d gate %0d edges %0d unknown %0d misses %0d",
             NAME, cycles, pin_cycles, gate_cycles, edges, unknown_cycles, misses);
    if (misses > 0)
      $error("%s: %0d cycles with the pin enable set and the gate enable not set", NAME, misses);
  end

endmodule

// ----------------------------------------------------------------------------
// Second top beside the bench
// ----------------------------------------------------------------------------

module veq_lp_duty;

  // Centroid tables
  for (genvar t = 0; t < 4; t++) begin : g_table
    veq_lp_pin_duty #(
      .NAME ($sformatf("u_centroids.g_table[%0d].u_ram.u_macro/clk", t))
    ) u_clk (
      .clk         (veq_tb.clk),
      .pin_enable  (veq_tb.dut.u_centroids.g_table[t].u_ram.u_macro.ce_in),
      .gate_enable (veq_tb.dut.u_centroids.g_table[t].u_ram.u_clock_gate.u_icg.ENA),
      .gated_clk   (veq_tb.dut.u_centroids.g_table[t].u_ram.u_macro.clk)
    );
  end

  // Kernel memory
  veq_lp_pin_duty #(
    .NAME ("u_kernel_store.u_ram.u_ram/clk")
  ) u_kernel_clk (
    .clk         (veq_tb.clk),
    .pin_enable  (veq_tb.dut.u_kernel_store.u_ram.u_ram.ce_in),
    .gate_enable (veq_tb.dut.u_kernel_store.u_ram.u_clock_gate.u_icg.ENA),
    .gated_clk   (veq_tb.dut.u_kernel_store.u_ram.u_ram.clk)
  );

  // Matrix banks, read and write ports
  for (genvar b = 0; b < 4; b++) begin : g_bank
    veq_lp_pin_duty #(
      .NAME ($sformatf("u_rls.u_matrix.g_bank[%0d].u_bank.u_macro/rclk", b))
    ) u_rclk (
      .clk         (veq_tb.clk),
      .pin_enable  (veq_tb.dut.u_rls.u_matrix.g_bank[b].u_bank.u_macro.ren_in),
      .gate_enable (veq_tb.dut.u_rls.u_matrix.g_bank[b].u_bank.u_read_gate.u_icg.ENA),
      .gated_clk   (veq_tb.dut.u_rls.u_matrix.g_bank[b].u_bank.u_macro.rclk)
    );

    veq_lp_pin_duty #(
      .NAME ($sformatf("u_rls.u_matrix.g_bank[%0d].u_bank.u_macro/wclk", b))
    ) u_wclk (
      .clk         (veq_tb.clk),
      .pin_enable  (veq_tb.dut.u_rls.u_matrix.g_bank[b].u_bank.u_macro.wen_in),
      .gate_enable (veq_tb.dut.u_rls.u_matrix.g_bank[b].u_bank.u_write_gate.u_icg.ENA),
      .gated_clk   (veq_tb.dut.u_rls.u_matrix.g_bank[b].u_bank.u_macro.wclk)
    );
  end

endmodule
