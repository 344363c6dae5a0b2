// ----------------------------------------------------------------------------
// veq_centroid_ram.sv : centroid table macro wrapper
// ----------------------------------------------------------------------------

module veq_centroid_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  // The top byte of every word is written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({8'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[23:0];

endmodule
