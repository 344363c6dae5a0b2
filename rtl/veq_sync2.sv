// ----------------------------------------------------------------------------
// veq_sync2.sv : two-flop synchronizer, one chain per bit
// ----------------------------------------------------------------------------

module veq_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // The chain has no reset, so a reset of the receiving domain never shows
  // a stale level for the two cycles after its release.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
