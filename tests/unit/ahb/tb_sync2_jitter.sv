// ----------------------------------------------------------------------------
// tb_sync2_jitter.sv : synchronizer model with random extra cycle
// ----------------------------------------------------------------------------

// Stands in for the RTL synchronizer of the same name. A new input level is
// taken one cycle late at random, as a first stage that went metastable and
// settled to the old level would do.
module veq_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] held_back = '0;

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] != sync_stage1[i] && !held_back[i] && $urandom_range(1) == 1) begin
        held_back[i] <= 1'b1;
      end else begin
        sync_stage1[i] <= async_in[i];
        held_back[i]   <= 1'b0;
      end
    end
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
