// ----------------------------------------------------------------------------
// veq_centroids.sv : centroid tables of both lanes and arbiter
// ----------------------------------------------------------------------------

module veq_centroids #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [LANES-1:0]   rd_en,
  input  logic [LANES*9-1:0] rd_addr,
  input  logic [LANES-1:0]   rd_sample,
  output logic               d_valid,
  output logic [23:0]        d_value,
  input  logic               ahb_req,
  input  logic               ahb_we,
  input  logic [8:0]         ahb_addr,
  input  logic [23:0]        ahb_wdata,
  output logic               ahb_gnt,
  output logic               ahb_rvalid,
  output logic [23:0]        ahb_rdata
);

  // Tables are numbered lane*2 + ctx[2]
  localparam int TABLES = 2 * LANES;

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // An AHB access waits for any cycle with a sampled read, even on another
  // table, so the rule does not depend on addresses. Samples are 192 beats
  // apart, so the wait is one cycle.
  logic [LANES-1:0] sample_read;

  assign sample_read = rd_en & rd_sample;
  assign ahb_gnt     = ahb_req && !(|sample_read);

  logic [TABLES-1:0] table_enable;
  logic [TABLES-1:0] table_write;
  logic [TABLES-1:0] sample_hit;
  logic [TABLES-1:0] ahb_hit;
  logic [1:0]        ahb_read_hit;

  // A write goes to both lanes' copies, a read to lane 0's only. A slicer read
  // on a table that the AHB takes is not performed.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < 2; half++) begin
        sample_hit[lane*2+half]   = sample_read[lane] && (rd_addr[lane*9+8] == half[0]);
        ahb_hit[lane*2+half]      = ahb_gnt && (ahb_addr[8] == half[0]) && (ahb_we || lane == 0);
        table_enable[lane*2+half] = ahb_hit[lane*2+half] || (rd_en[lane] && (rd_addr[lane*9+8] == half[0]));
        table_write[lane*2+half]  = ahb_hit[lane*2+half] && ahb_we;
      end
    end
  end

  assign ahb_read_hit = ahb_hit[1:0] & {2{!ahb_we}};

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  logic [23:0] read_data [TABLES];

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    logic [7:0] address;

    assign address = ahb_hit[table_index] ? ahb_addr[7:0] : rd_addr[(table_index/2)*9 +: 8];

    veq_centroid_ram u_ram (
      .clk        (clk),
      .enable     (table_enable[table_index]),
      .write      (table_write[table_index]),
      .address    (address),
      .write_data (ahb_wdata),
      .read_data  (read_data[table_index])
    );
  end

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  // The macro output is not held once its enable drops, so the data of a
  // sampled or AHB read is captured at the macro in the cycle after the read,
  // whatever the beat enable.
  logic [TABLES-1:0] sample_pending;
  logic [1:0]        ahb_pending;
  logic [TABLES-1:0] sample_captured;
  logic [1:0]        ahb_captured;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pending  <= '0;
      ahb_pending     <= '0;
      sample_captured <= '0;
      ahb_captured    <= '0;
    end else begin
      sample_pending  <= sample_hit;
      ahb_pending     <= ahb_read_hit;
      sample_captured <= sample_pending;
      ahb_captured    <= ahb_pending;
    end
  end

  logic [23:0] captured [TABLES];

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_capture
    logic load;

    if (table_index < 2) begin : g_lane_0
      assign load = sample_pending[table_index] || ahb_pending[table_index];
    end else begin : g_lane_1
      assign load = sample_pending[table_index];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        captured[table_index] <= read_data[table_index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    d_value = '0;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      d_value = d_value | (captured[table_index] & {24{sample_captured[table_index]}});
    end
  end

  assign d_valid    = |sample_captured;
  assign ahb_rvalid = |ahb_captured;
  assign ahb_rdata  = (captured[0] & {24{ahb_captured[0]}}) | (captured[1] & {24{ahb_captured[1]}});

endmodule
