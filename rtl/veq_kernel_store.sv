// ----------------------------------------------------------------------------
// veq_kernel_store.sv : kernel memory and its arbiter
// ----------------------------------------------------------------------------

module veq_kernel_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_timed,

  input  logic        fch_req,
  input  logic [5:0]  fch_addr,
  output logic        fch_rvalid,
  output logic [27:0] fch_rdata,

  input  logic        krn_req,
  input  logic        krn_we,
  input  logic [5:0]  krn_addr,
  input  logic [27:0] krn_wdata,
  output logic        krn_gnt,
  output logic        krn_rvalid,
  output logic [27:0] krn_rdata,

  input  logic        ahb_req,
  input  logic        ahb_we,
  input  logic [5:0]  ahb_addr,
  input  logic [27:0] ahb_wdata,
  output logic        ahb_gnt,
  output logic        ahb_rvalid,
  output logic [27:0] ahb_rdata
);

  // --------------------------------------------------------------------------
  // Fixed priority: fetch, then the RLS engine, then the AHB window
  // --------------------------------------------------------------------------

  // In core reset the RLS engine goes ahead of a fetch, whose words are
  // discarded anyway, so a publication burst writes a word in every reset
  // cycle. The memory's enables take the reset from the flop behind the
  // synchronizer, so that they change only at clk edges.
  logic        fetch_on;
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;

  assign fetch_on = fch_req & ~rst_timed;

  assign krn_gnt = krn_req & ~fetch_on;
  assign ahb_gnt = ahb_req & ~fch_req & ~krn_req;

  assign ram_ce = fch_req | krn_req | ahb_req;

  always_comb begin
    if (krn_gnt) begin
      ram_we   = krn_we;
      ram_addr = krn_addr;
    end else if (fch_req) begin
      ram_we   = 1'b0;
      ram_addr = fch_addr;
    end else begin
      ram_we   = ahb_we;
      ram_addr = ahb_addr;
    end
  end

  assign ram_wdata = krn_req ? krn_wdata : ahb_wdata;

  veq_kernel_ram u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Read data, the cycle after the grant
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fch_rvalid <= 1'b0;
      krn_rvalid <= 1'b0;
      ahb_rvalid <= 1'b0;
    end else begin
      fch_rvalid <= fch_req;
      krn_rvalid <= krn_gnt & ~krn_we;
      ahb_rvalid <= ahb_gnt & ~ahb_we;
    end
  end

  assign fch_rdata = ram_rdata;
  assign krn_rdata = ram_rdata;
  assign ahb_rdata = ram_rdata;

endmodule
