// ----------------------------------------------------------------------------
// veq_reset_sync.sv : core reset synchronizer
// ----------------------------------------------------------------------------

module veq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Only these two flops take an asynchronous reset. Every other core
  // register resets synchronously from rst.
  logic sync_stage1;
  logic sync_stage2;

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

endmodule
