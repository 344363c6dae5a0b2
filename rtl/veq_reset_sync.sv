// ----------------------------------------------------------------------------
// veq_reset_sync.sv : core reset synchronizer
// ----------------------------------------------------------------------------

module veq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_timed
);

  // Only these two flops take an asynchronous reset. Every other core
  // register resets synchronously from rst or rst_timed.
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

  // rst rises at any time in a cycle. The kernel memory and the publication
  // state take it from this flop instead, one edge later, so that their
  // endpoints agree on the edge at which the reset first acts.
  always_ff @(posedge clk) begin
    rst_timed <= !sync_stage2;
  end

endmodule
