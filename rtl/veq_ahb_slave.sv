// ----------------------------------------------------------------------------
// veq_ahb_slave.sv : AHB-Lite slave protocol on hclk
// ----------------------------------------------------------------------------

module veq_ahb_slave (
  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // NONSEQ and SEQ are served alike, so htrans[0] is unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  // Bits 31:28 of every writable field are unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Crossing
  output logic        access_start,
  output logic [13:0] held_addr,
  output logic        held_write,
  output logic [27:0] held_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] reply_rdata
);

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic select;
  logic checking;
  logic waiting;
  logic word_ok;

  assign select = hsel & htrans[1] & hready;

  // Held transfer registers carry no reset because the crossing qualifies them.
  always_ff @(posedge hclk) begin
    if (select) begin
      held_addr  <= haddr[15:2];
      held_write <= hwrite;
      word_ok    <= (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic complete;
  logic failed;
  logic succeeded;

  // hwdata is sampled once, in the first data-phase cycle, which is always a
  // wait state.
  always_ff @(posedge hclk) begin
    if (checking) begin
      held_wdata <= hwdata[27:0];
    end
  end

  assign access_start = checking & word_ok;
  assign complete     = (access_start | waiting) & access_done;
  assign failed       = (checking & !word_ok) | (complete & access_error);
  assign succeeded    = complete & !access_error;

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  // Output pairs (hreadyout, hresp): idle (1, 0), wait (0, 0), first ERROR
  // cycle (0, 1), second ERROR cycle (1, 1).
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      checking  <= 1'b0;
      waiting   <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      checking  <= select;
      waiting   <= (access_start | waiting) & !access_done;
      hreadyout <= hreadyout ? !select : (succeeded | hresp);
      hresp     <= !hreadyout & (failed | hresp);
    end
  end

  always_ff @(posedge hclk) begin
    if (succeeded & !held_write) begin
      hrdata <= reply_rdata;
    end
  end

endmodule
