// ----------------------------------------------------------------------------
// fakeram7_64x28.v : behavioural model of the 64 x 28 memory
// ----------------------------------------------------------------------------

module fakeram7_64x28 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [27:0] wd_in,
  output reg  [27:0] rd_out
);

  reg [27:0] mem [0:63];

  // Read data changes only on an enabled read and holds otherwise
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
