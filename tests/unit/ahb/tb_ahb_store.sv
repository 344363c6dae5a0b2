// ----------------------------------------------------------------------------
// tb_ahb_store.sv : memory stub with random grant delay
// ----------------------------------------------------------------------------

module tb_ahb_store #(
  parameter int ADDR_WIDTH   = 6,
  parameter int DATA_WIDTH   = 28,
  parameter int READ_LATENCY = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  int                    max_delay,
  input  logic                  req,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  output logic                  gnt,
  output logic                  rvalid,
  output logic [DATA_WIDTH-1:0] rdata
);

  timeunit 1ps;
  timeprecision 10fs;

  logic [DATA_WIDTH-1:0] mem [2**ADDR_WIDTH];
  int                    writes;
  int                    reads;
  int                    errors;
  int                    delay;

  logic [READ_LATENCY-1:0] read_pipe;
  logic [DATA_WIDTH-1:0]   read_data [READ_LATENCY];

  logic                  held_req;
  logic                  held_we;
  logic [ADDR_WIDTH-1:0] held_addr;
  logic [DATA_WIDTH-1:0] held_wdata;

  initial begin
    for (int i = 0; i < 2**ADDR_WIDTH; i++) begin
      mem[i] = DATA_WIDTH'($urandom);
    end
    writes    = 0;
    reads     = 0;
    errors    = 0;
    delay     = 0;
    read_pipe = '0;
    held_req  = 1'b0;
  end

  assign gnt    = req & !stall & (delay == 0);
  assign rvalid = read_pipe[READ_LATENCY-1];
  assign rdata  = read_data[READ_LATENCY-1];

  // --------------------------------------------------------------------------
  // Grant, memory and read pipeline
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (gnt) begin
      delay <= $urandom_range(max_delay);
    end else if (req && delay != 0) begin
      delay <= delay - 1;
    end

    if (gnt && we) begin
      mem[addr] <= wdata;
      writes    <= writes + 1;
    end

    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe[0] <= gnt & !we;
      read_data[0] <= mem[addr];
      for (int i = 1; i < READ_LATENCY; i++) begin
        read_pipe[i] <= read_pipe[i-1];
        read_data[i] <= read_data[i-1];
      end
      if (gnt && !we) begin
        reads <= reads + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request held until granted
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && held_req) begin
      if (!req || we != held_we || addr != held_addr || (we && wdata != held_wdata)) begin
        $display("ERROR %m: request changed before its grant at %0t", $time);
        errors <= errors + 1;
      end
    end
    held_req   <= !rst & req & !gnt;
    held_we    <= we;
    held_addr  <= addr;
    held_wdata <= wdata;
  end

endmodule
