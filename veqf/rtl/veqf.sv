// -----------------------------------------------------------------------------
// veqf.sv : fast grade of the two-lane equalizer
// -----------------------------------------------------------------------------
// One instance of veq at LANES = 2 and nothing else, so that a bench and the
// sign-off elaborate the fast grade with no parameter override. The ports are
// those of veq: 40-bit input data, 48-bit output data and a 16-bit output
// TUSER. Built from the revision 2 sources with the speed patches of the
// veqf folder applied.

module veqf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic [39:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,

  output logic        m_axis_tvalid,
  output logic [47:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  veq #(
    .LANES (2)
  ) u_veq (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
