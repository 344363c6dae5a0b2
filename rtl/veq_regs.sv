// ----------------------------------------------------------------------------
// veq_regs.sv : register file and memory window master
// ----------------------------------------------------------------------------

module veq_regs (
  input  logic             clk,
  input  logic             rst,

  // Command from the crossing
  input  logic             cmd_valid,
  input  logic             cmd_write,
  input  logic [13:0]      cmd_addr,
  input  logic [27:0]      cmd_wdata,
  output logic             rsp_valid,
  output logic             rsp_error,
  output logic [31:0]      rsp_rdata,

  // Configuration
  output logic             cfg_adapt,
  output logic [27:0]      cfg_mu,
  output logic [27:0]      cfg_delta,
  output logic [8*3*24-1:0] cfg_thr,
  output logic [8*4*21-1:0] cfg_ring,

  // Events
  output logic             ev_kernel_write,
  output logic             ev_reinit,
  output logic [2:0]       ev_ctx,
  output logic             st_ssat_clear,

  // Status
  input  logic [31:0]      st_pub_count,
  input  logic [31:0]      st_max_interval,
  input  logic [15:0]      st_gamma_clamps,
  input  logic             st_ssat,

  // Kernel window
  output logic             kernel_req,
  output logic             kernel_we,
  output logic [5:0]       kernel_addr,
  output logic [27:0]      kernel_wdata,
  input  logic             kernel_gnt,
  input  logic             kernel_rvalid,
  input  logic [27:0]      kernel_rdata,

  // Centroid window
  output logic             centroid_req,
  output logic             centroid_we,
  output logic [8:0]       centroid_addr,
  output logic [23:0]      centroid_wdata,
  input  logic             centroid_gnt,
  input  logic             centroid_rvalid,
  input  logic [23:0]      centroid_rdata
);

  localparam logic [31:0] ID_VALUE    = 32'h5645_5101;
  localparam logic [27:0] MU_RESET    = 28'h400_0000;
  localparam logic [27:0] DELTA_RESET = 28'h100_0000;

  localparam logic [3:0] ADDR_ID           = 4'h0;
  localparam logic [3:0] ADDR_CTRL         = 4'h1;
  localparam logic [3:0] ADDR_MU           = 4'h2;
  localparam logic [3:0] ADDR_DELTA        = 4'h3;
  localparam logic [3:0] ADDR_COMMAND      = 4'h4;
  localparam logic [3:0] ADDR_PUB_COUNT    = 4'h5;
  localparam logic [3:0] ADDR_MAX_INTERVAL = 4'h6;
  localparam logic [3:0] ADDR_GAMMA_CLAMPS = 4'h7;
  localparam logic [3:0] ADDR_STATUS       = 4'h8;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // cmd_addr is the word address, byte address bits 15:2.
  logic       global_sel;
  logic       context_sel;
  logic       centroid_sel;
  logic       kernel_sel;
  logic [3:0] global_index;
  logic [2:0] ctx;
  logic [2:0] field;
  logic       mapped;
  logic       write;

  assign global_sel   = cmd_addr[13:4] == 10'h000;
  assign context_sel  = cmd_addr[13:6] == 8'h01;
  assign centroid_sel = cmd_addr[13:9] == 5'h02;
  assign kernel_sel   = cmd_addr[13:6] == 8'h20;

  assign global_index = cmd_addr[3:0];
  assign ctx          = cmd_addr[5:3];
  assign field        = cmd_addr[2:0];

  assign mapped = (global_sel & (global_index <= ADDR_STATUS))
                | (context_sel & (field != 3'd7))
                | centroid_sel
                | kernel_sel;

  assign write = cmd_valid & cmd_write;

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------

  // The configuration takes the core reset one cycle late from a local flop,
  // which keeps its 1,300 flops off the path from the reset synchronizer. No
  // command can arrive that early after a reset.
  logic config_rst;

  always_ff @(posedge clk) begin
    config_rst <= rst;
  end

  always_ff @(posedge clk) begin
    if (config_rst) begin
      cfg_adapt <= 1'b0;
      cfg_mu    <= MU_RESET;
      cfg_delta <= DELTA_RESET;
    end else if (write & global_sel) begin
      if (global_index == ADDR_CTRL) begin
        cfg_adapt <= cmd_wdata[0];
      end
      if (global_index == ADDR_MU) begin
        cfg_mu <= cmd_wdata;
      end
      if (global_index == ADDR_DELTA) begin
        cfg_delta <= cmd_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context registers
  // --------------------------------------------------------------------------

  // Fields 0 to 2 are THR0 to THR2, fields 3 to 6 are RING0 to RING3.
  logic [23:0] threshold [8][3];
  logic [20:0] ring      [8][4];

  always_ff @(posedge clk) begin
    if (config_rst) begin
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 3; t++) begin
          threshold[c][t] <= '0;
        end
        for (int r = 0; r < 4; r++) begin
          ring[c][r] <= '0;
        end
      end
    end else if (write & context_sel) begin
      for (int t = 0; t < 3; t++) begin
        if (field == 3'(t)) begin
          threshold[ctx][t] <= cmd_wdata[23:0];
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (field == 3'(r + 3)) begin
          ring[ctx][r] <= {cmd_wdata[21:16], cmd_wdata[15:8], cmd_wdata[6:0]};
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_context
    for (genvar t = 0; t < 3; t++) begin : g_threshold
      assign cfg_thr[(c*3+t)*24 +: 24] = threshold[c][t];
    end
    for (genvar r = 0; r < 4; r++) begin : g_ring
      assign cfg_ring[(c*4+r)*21 +: 21] = ring[c][r];
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // An operation reaches the RLS engine in the cycle that performs it, so that
  // every effect it has on the engine falls on the same edge as its write.
  assign ev_reinit       = write & global_sel & (global_index == ADDR_COMMAND) & cmd_wdata[8];
  assign ev_kernel_write = kernel_req & kernel_gnt & cmd_write;
  assign ev_ctx          = kernel_sel ? cmd_addr[5:3] : cmd_wdata[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      st_ssat_clear <= 1'b0;
    end else begin
      st_ssat_clear <= write & global_sel & (global_index == ADDR_STATUS) & cmd_wdata[0];
    end
  end

  // --------------------------------------------------------------------------
  // Window master
  // --------------------------------------------------------------------------

  logic read_wait;
  logic granted;
  logic returned;

  assign granted  = (kernel_req & kernel_gnt) | (centroid_req & centroid_gnt);
  assign returned = kernel_sel ? kernel_rvalid : centroid_rvalid;

  // Requests are held until granted. Address and data come straight from
  // the command registers, which hold until the next command.
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_req   <= 1'b0;
      centroid_req <= 1'b0;
      read_wait    <= 1'b0;
    end else begin
      kernel_req   <= (cmd_valid & kernel_sel) | (kernel_req & !kernel_gnt);
      centroid_req <= (cmd_valid & centroid_sel) | (centroid_req & !centroid_gnt);
      read_wait    <= (granted & !cmd_write) | (read_wait & !returned);
    end
  end

  assign kernel_we      = cmd_write;
  assign kernel_addr    = cmd_addr[5:0];
  assign kernel_wdata   = cmd_wdata;
  assign centroid_we    = cmd_write;
  assign centroid_addr  = cmd_addr[8:0];
  assign centroid_wdata = cmd_wdata[23:0];

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] global_rdata;
  logic [31:0] context_rdata;
  logic [31:0] register_rdata;
  logic [31:0] window_rdata;
  logic [1:0]  ring_index;
  logic [20:0] ring_word;

  always_comb begin
    case (global_index)
      ADDR_ID:           global_rdata = ID_VALUE;
      ADDR_CTRL:         global_rdata = {31'b0, cfg_adapt};
      ADDR_MU:           global_rdata = {4'b0, cfg_mu};
      ADDR_DELTA:        global_rdata = {4'b0, cfg_delta};
      ADDR_PUB_COUNT:    global_rdata = st_pub_count;
      ADDR_MAX_INTERVAL: global_rdata = st_max_interval;
      ADDR_GAMMA_CLAMPS: global_rdata = {16'b0, st_gamma_clamps};
      ADDR_STATUS:       global_rdata = {31'b0, st_ssat};
      default:           global_rdata = 32'b0;
    endcase
  end

  assign ring_index = 2'(field - 3'd3);
  assign ring_word  = ring[ctx][ring_index];

  always_comb begin
    case (field)
      3'd0:    context_rdata = {8'b0, threshold[ctx][0]};
      3'd1:    context_rdata = {8'b0, threshold[ctx][1]};
      3'd2:    context_rdata = {8'b0, threshold[ctx][2]};
      default: context_rdata = {10'b0, ring_word[20:15], ring_word[14:7], 1'b0, ring_word[6:0]};
    endcase
  end

  assign register_rdata = context_sel ? context_rdata : global_rdata;
  assign window_rdata   = kernel_sel ? {4'b0, kernel_rdata} : {8'b0, centroid_rdata};

  assign rsp_valid = (cmd_valid & !(kernel_sel | centroid_sel))
                   | (granted & cmd_write)
                   | (read_wait & returned);
  assign rsp_error = !mapped;
  assign rsp_rdata = read_wait ? window_rdata : register_rdata;

endmodule
