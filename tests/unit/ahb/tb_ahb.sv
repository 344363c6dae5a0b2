// ----------------------------------------------------------------------------
// tb_ahb.sv : unit testbench of the AHB slave, crossing and registers
// ----------------------------------------------------------------------------

module tb_ahb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam logic [31:0] ID_VALUE    = 32'h5645_5101;
  localparam logic [31:0] MU_RESET    = 32'h0400_0000;
  localparam logic [31:0] DELTA_RESET = 32'h0100_0000;
  localparam int          TIMEOUT     = 4000;
  localparam real         HCLK_PS     = 2500.0;
  localparam real         CLK_PS      = 740.7;
  localparam real         RATIO_MIN   = 2.0;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic hclk    = 1'b0;
  logic clk     = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  real  hclk_ps;
  real  clk_ps;
  real  ratio_min;

  initial begin
    if (!$value$plusargs("hclk_ps=%f", hclk_ps)) begin
      hclk_ps = HCLK_PS;
    end
    forever begin
      #(hclk_ps / 2.0);
      hclk = !hclk;
    end
  end

  initial begin
    if (!$value$plusargs("clk_ps=%f", clk_ps)) begin
      clk_ps = CLK_PS;
    end
    #($urandom_range(int'(clk_ps)));
    forever begin
      #(clk_ps / 2.0);
      clk = !clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        rst;
  logic        access_start;
  logic [13:0] held_addr;
  logic        held_write;
  logic [27:0] held_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] reply_rdata;
  logic        cmd_valid;
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [27:0] cmd_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  logic                 cfg_adapt;
  logic [27:0]          cfg_mu;
  logic [27:0]          cfg_delta;
  logic [8*3*24-1:0]    cfg_thr;
  logic [8*4*21-1:0]    cfg_ring;
  logic                 ev_kernel_write;
  logic                 ev_reinit;
  logic [2:0]           ev_ctx;
  logic                 st_ssat_clear;
  logic [31:0]          st_pub_count;
  logic [31:0]          st_max_interval;
  logic [15:0]          st_gamma_clamps;
  logic                 st_ssat;

  logic                 krn_ahb_req;
  logic                 krn_ahb_we;
  logic [5:0]           krn_ahb_addr;
  logic [27:0]          krn_ahb_wdata;
  logic                 krn_ahb_gnt;
  logic                 krn_ahb_rvalid;
  logic [27:0]          krn_ahb_rdata;
  logic                 ctr_ahb_req;
  logic                 ctr_ahb_we;
  logic [8:0]           ctr_ahb_addr;
  logic [23:0]          ctr_ahb_wdata;
  logic                 ctr_ahb_gnt;
  logic                 ctr_ahb_rvalid;
  logic [23:0]          ctr_ahb_rdata;

  logic                 kernel_stall   = 1'b0;
  logic                 centroid_stall = 1'b0;
  int                   store_delay    = 6;

  veq_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  veq_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .access_start (access_start),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .reply_rdata  (reply_rdata)
  );

  veq_ahb_cdc u_ahb_cdc (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .access_start (access_start),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .reply_rdata  (reply_rdata),
    .clk          (clk),
    .rst          (rst),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata)
  );

  veq_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cfg_delta       (cfg_delta),
    .cfg_thr         (cfg_thr),
    .cfg_ring        (cfg_ring),
    .ev_kernel_write (ev_kernel_write),
    .ev_reinit       (ev_reinit),
    .ev_ctx          (ev_ctx),
    .st_ssat_clear   (st_ssat_clear),
    .st_pub_count    (st_pub_count),
    .st_max_interval (st_max_interval),
    .st_gamma_clamps (st_gamma_clamps),
    .st_ssat         (st_ssat),
    .kernel_req      (krn_ahb_req),
    .kernel_we       (krn_ahb_we),
    .kernel_addr     (krn_ahb_addr),
    .kernel_wdata    (krn_ahb_wdata),
    .kernel_gnt      (krn_ahb_gnt),
    .kernel_rvalid   (krn_ahb_rvalid),
    .kernel_rdata    (krn_ahb_rdata),
    .centroid_req    (ctr_ahb_req),
    .centroid_we     (ctr_ahb_we),
    .centroid_addr   (ctr_ahb_addr),
    .centroid_wdata  (ctr_ahb_wdata),
    .centroid_gnt    (ctr_ahb_gnt),
    .centroid_rvalid (ctr_ahb_rvalid),
    .centroid_rdata  (ctr_ahb_rdata)
  );

  tb_ahb_store #(
    .ADDR_WIDTH   (6),
    .DATA_WIDTH   (28),
    .READ_LATENCY (1)
  ) u_kernel_store (
    .clk       (clk),
    .rst       (rst),
    .stall     (kernel_stall),
    .max_delay (store_delay),
    .req       (krn_ahb_req),
    .we        (krn_ahb_we),
    .addr      (krn_ahb_addr),
    .wdata     (krn_ahb_wdata),
    .gnt       (krn_ahb_gnt),
    .rvalid    (krn_ahb_rvalid),
    .rdata     (krn_ahb_rdata)
  );

  tb_ahb_store #(
    .ADDR_WIDTH   (9),
    .DATA_WIDTH   (24),
    .READ_LATENCY (2)
  ) u_centroid_store (
    .clk       (clk),
    .rst       (rst),
    .stall     (centroid_stall),
    .max_delay (store_delay),
    .req       (ctr_ahb_req),
    .we        (ctr_ahb_we),
    .addr      (ctr_ahb_addr),
    .wdata     (ctr_ahb_wdata),
    .gnt       (ctr_ahb_gnt),
    .rvalid    (ctr_ahb_rvalid),
    .rdata     (ctr_ahb_rdata)
  );

  // Status stub of the RLS engine
  always @(posedge clk) begin
    if (st_ssat_clear) begin
      st_ssat <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int error_prints = 30;

  initial begin
    void'($value$plusargs("error_prints=%d", error_prints));
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= error_prints) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  // Register reads are modelled in their read format: thresholds [23:0], rings
  // [6:0] N, [15:8] OFF, [21:16] BASE.
  logic [31:0] model_ctrl;
  logic [31:0] model_mu;
  logic [31:0] model_delta;
  logic [31:0] model_context [8][7];
  logic [27:0] model_kernel [64];
  logic [23:0] model_centroid [512];

  function automatic bit is_mapped(logic [15:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address <= 16'h0020) begin
      return 1'b1;
    end
    if (address >= 16'h0100 && address <= 16'h01FC) begin
      return address[4:2] != 3'd7;
    end
    if (address >= 16'h1000 && address <= 16'h17FC) begin
      return 1'b1;
    end
    return address >= 16'h2000 && address <= 16'h20FC;
  endfunction

  function automatic logic [31:0] field_mask(logic [2:0] field);
    return (field < 3'd3) ? 32'h00FF_FFFF : 32'h003F_FF7F;
  endfunction

  function automatic void model_reset();
    model_ctrl  = 32'h0;
    model_mu    = MU_RESET;
    model_delta = DELTA_RESET;
    for (int c = 0; c < 8; c++) begin
      for (int f = 0; f < 7; f++) begin
        model_context[c][f] = 32'h0;
      end
    end
  endfunction

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    if (!is_mapped(address)) begin
      return;
    end
    case (address)
      16'h0004: model_ctrl  = {31'b0, data[0]};
      16'h0008: model_mu    = {4'b0, data[27:0]};
      16'h000C: model_delta = {4'b0, data[27:0]};
      default: begin
        if (address >= 16'h0100 && address <= 16'h01FC) begin
          model_context[address[7:5]][address[4:2]] = data & field_mask(address[4:2]);
        end else if (address >= 16'h1000 && address <= 16'h17FC) begin
          model_centroid[address[10:2]] = data[23:0];
        end else if (address >= 16'h2000) begin
          model_kernel[address[7:2]] = data[27:0];
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] address);
    case (address)
      16'h0000: return ID_VALUE;
      16'h0004: return model_ctrl;
      16'h0008: return model_mu;
      16'h000C: return model_delta;
      16'h0010: return 32'h0;
      16'h0014: return st_pub_count;
      16'h0018: return st_max_interval;
      16'h001C: return {16'b0, st_gamma_clamps};
      16'h0020: return {31'b0, st_ssat};
      default: begin
        if (address >= 16'h0100 && address <= 16'h01FC) begin
          return model_context[address[7:5]][address[4:2]];
        end
        if (address >= 16'h1000 && address <= 16'h17FC) begin
          return {8'b0, model_centroid[address[10:2]]};
        end
        return {4'b0, model_kernel[address[7:2]]};
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  typedef struct {
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
    bit          slave;
    bit          expect_valid;
    bit          expect_resp;
    logic [31:0] expect_rdata;
  } transfer_t;

  transfer_t   queue [$];
  bit          finished [int];
  bit          lost [int];
  realtime     start_time [int];
  bit          result_resp [int];
  logic [31:0] result_rdata [int];
  int          next_id      = 0;
  int          issued [logic [42:0]];
  int          gap_percent  = 20;
  int          other_percent = 0;

  bit          address_valid = 1'b0;
  transfer_t   address_transfer;
  bit          data_valid = 1'b0;
  transfer_t   data_transfer;
  logic        data_ours = 1'b0;
  logic        data_other = 1'b0;
  int          other_wait = 0;
  logic        error_second = 1'b0;
  logic        hresetn_last = 1'b1;
  logic        started      = 1'b0;

  // Core reset epochs, one more at every fall of rst_n
  int          reset_epoch      = 0;
  realtime     reset_fall_time  = -1.0;
  realtime     reset_rise_time  = -1.0;
  bit          handshake_open   = 1'b1;
  bit          fresh_cleared    = 1'b0;
  bit          ahb_reset_since  = 1'b0;
  bit          extending        = 1'b0;
  bit          seen_rose        = 1'b0;
  int          sample_epoch [int];
  bit          after_release [int];
  int          first_accesses   = 0;

  assign hready = data_ours ? hreadyout : (data_other ? (other_wait == 0) : 1'b1);

  function automatic logic [42:0] access_key(bit write, logic [15:0] address, logic [31:0] data);
    return {write, address[15:2], data[27:0]};
  endfunction

  task automatic drive_address(transfer_t transfer);
    hsel   <= transfer.slave;
    haddr  <= transfer.addr;
    htrans <= transfer.trans;
    hwrite <= transfer.write;
    hsize  <= transfer.size;
  endtask

  task automatic drive_idle();
    transfer_t idle;
    idle.id    = -1;
    idle.write = 1'($urandom);
    idle.addr  = 16'($urandom);
    idle.size  = 3'($urandom);
    idle.wdata = $urandom;
    idle.trans = ($urandom_range(3) == 0) ? TRANS_BUSY : TRANS_IDLE;
    idle.slave = 1'($urandom);
    drive_address(idle);
    address_valid    = 1'b1;
    address_transfer = idle;
  endtask

  initial begin
    hsel   = 1'b0;
    haddr  = 16'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = 32'h0;
  end

  always @(posedge hclk) begin
    // Output rules, checked on the values before this edge
    if (!started) begin
      started <= !hresetn;
    end else if (!hresetn_last) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("slave outputs not idle in AHB reset");
      end
    end else begin
      if (error_second && !(hreadyout === 1'b1 && hresp === 1'b1)) begin
        fail("ERROR response not two cycles long");
      end
      if (!error_second && hreadyout === 1'b1 && hresp === 1'b1) begin
        fail("second ERROR cycle without a first one");
      end
      if (hreadyout === 1'bx || hresp === 1'bx) begin
        fail("unknown hreadyout or hresp");
      end
    end
    error_second <= hresetn & !hreadyout & hresp;
    hresetn_last <= hresetn;

    if (!hresetn) begin
      if (data_valid && data_transfer.id >= 0) begin
        lost[data_transfer.id] = 1'b1;
      end
      if (address_valid && address_transfer.id >= 0) begin
        lost[address_transfer.id] = 1'b1;
      end
      address_valid = 1'b0;
      data_valid    = 1'b0;
      data_ours     <= 1'b0;
      data_other    <= 1'b0;
      hsel          <= 1'b0;
      htrans        <= TRANS_IDLE;
    end else if (hready) begin
      // Data phase ends
      if (data_valid && data_ours) begin
        if (data_transfer.id >= 0) begin
          finished[data_transfer.id]     = 1'b1;
          result_resp[data_transfer.id]  = hresp;
          result_rdata[data_transfer.id] = hrdata;
          check_reset_rules(data_transfer, hresp);
          if (data_transfer.expect_valid) begin
            check(hresp == data_transfer.expect_resp,
                  $sformatf("%s 0x%04h: response %0d, expected %0d",
                            data_transfer.write ? "write" : "read", data_transfer.addr,
                            hresp, data_transfer.expect_resp));
            if (!data_transfer.write && !hresp && !data_transfer.expect_resp) begin
              check(hrdata == data_transfer.expect_rdata,
                    $sformatf("read 0x%04h: 0x%08h, expected 0x%08h",
                              data_transfer.addr, hrdata, data_transfer.expect_rdata));
            end
          end
        end else begin
          check(hresp == 1'b0, "IDLE or BUSY transfer not answered OKAY");
        end
      end

      // Address phase moves to the data phase
      data_valid    = address_valid;
      data_transfer = address_transfer;
      data_ours     <= address_valid & address_transfer.slave;
      data_other    <= address_valid & !address_transfer.slave & address_transfer.trans[1];
      other_wait    <= $urandom_range(3);
      hwdata        <= address_transfer.wdata;
      if (address_valid && address_transfer.slave && address_transfer.trans[1] && address_transfer.id >= 0) begin
        start_time[address_transfer.id]    = $realtime;
        sample_epoch[address_transfer.id]  = reset_epoch;
        after_release[address_transfer.id] = reset_rise_time >= 0 && $realtime <= reset_rise_time + 2.0 * hclk_ps;
        issued[access_key(address_transfer.write, address_transfer.addr, address_transfer.wdata)]++;
      end

      // Next address phase
      address_valid = 1'b0;
      if (queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        if ($urandom_range(99) < other_percent) begin
          transfer_t other;
          other       = queue[0];
          other.id    = -1;
          other.slave = 1'b0;
          drive_address(other);
          address_valid    = 1'b1;
          address_transfer = other;
        end else begin
          address_transfer = queue.pop_front();
          drive_address(address_transfer);
          address_valid = 1'b1;
        end
      end else if ($urandom_range(3) == 0) begin
        drive_idle();
      end else begin
        hsel   <= 1'b0;
        htrans <= TRANS_IDLE;
      end
    end else begin
      if (data_valid && data_ours && data_transfer.id < 0) begin
        fail("wait state on an IDLE or BUSY transfer");
      end
      if (data_other && other_wait != 0) begin
        other_wait <= other_wait - 1;
      end
    end
  end

  // Queue one transfer, with the expected result from the model
  function automatic int issue(bit write, logic [15:0] address, logic [31:0] data,
                               logic [2:0] size = 3'b010, bit expect_valid = 1'b1);
    transfer_t transfer;
    transfer.id           = next_id++;
    transfer.write        = write;
    transfer.addr         = address;
    transfer.size         = size;
    transfer.wdata        = data;
    transfer.trans        = TRANS_NONSEQ;
    transfer.slave        = 1'b1;
    transfer.expect_valid = expect_valid;
    transfer.expect_resp  = (size != 3'b010) || !is_mapped(address);
    transfer.expect_rdata = 32'h0;
    if (expect_valid && !transfer.expect_resp) begin
      if (write) begin
        model_write(address, data);
      end else begin
        transfer.expect_rdata = model_read(address);
      end
    end
    queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic wait_done(int id);
    int cycles = 0;
    while (!finished.exists(id) && !lost.exists(id)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("transfer %0d timed out", id));
        finish_test();
      end
    end
  endtask

  task automatic wait_all();
    int cycles = 0;
    while (queue.size() != 0 || address_valid || data_valid) begin
      @(posedge hclk);
      cycles++;
      if (cycles > TIMEOUT * 20) begin
        fail("transfers timed out");
        finish_test();
      end
    end
  endtask

  task automatic write_check(logic [15:0] address, logic [31:0] data);
    int id;
    id = issue(1'b1, address, data);
    wait_done(id);
  endtask

  task automatic read_check(logic [15:0] address);
    int id;
    id = issue(1'b0, address, $urandom);
    wait_done(id);
  endtask

  // Raw access without expectation; returns the response
  task automatic access(bit write, logic [15:0] address, logic [31:0] data,
                        output bit resp, output logic [31:0] rdata, output bit was_lost);
    int id;
    id = issue(write, address, data, 3'b010, 1'b0);
    wait_done(id);
    was_lost = lost.exists(id);
    resp     = was_lost ? 1'b1 : result_resp[id];
    rdata    = was_lost ? 32'h0 : result_rdata[id];
  endtask

  // --------------------------------------------------------------------------
  // Core-side monitors
  // --------------------------------------------------------------------------

  int          performed [logic [42:0]];
  realtime     accept_time [logic [42:0]];
  int          accept_epoch [logic [42:0]];
  int          reply_epoch [logic [42:0]];
  realtime     reply_time [logic [42:0]];
  logic [42:0] reply_key = '0;
  realtime     core_reset_time = 0;
  int          accepted_total = 0;
  logic [2:0]  reinit_expect [$];
  logic [2:0]  kernel_expect [$];
  int          ssat_expect = 0;

  // Shadow of the configuration, from the commands that the core performs
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_mu;
  logic [31:0] shadow_delta;
  logic [31:0] shadow_context [8][7];

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      shadow_ctrl  <= 32'h0;
      shadow_mu    <= MU_RESET;
      shadow_delta <= DELTA_RESET;
      for (int c = 0; c < 8; c++) begin
        for (int f = 0; f < 7; f++) begin
          shadow_context[c][f] <= 32'h0;
        end
      end
      reinit_expect.delete();
      kernel_expect.delete();
      ssat_expect = 0;
    end else begin
      if (u_ahb_cdc.accept) begin
        logic [42:0] key;
        key = {u_ahb_cdc.held_write, u_ahb_cdc.held_addr, u_ahb_cdc.held_wdata};
        accepted_total++;
        performed[key]++;
        accept_time[key]  = $realtime;
        accept_epoch[key] = reset_epoch;
        reply_key         = key;
        if (!issued.exists(key) || performed[key] > issued[key]) begin
          fail($sformatf("core took an access that was not made or was already taken: %s 0x%04h",
                         u_ahb_cdc.held_write ? "write" : "read", {u_ahb_cdc.held_addr, 2'b00}));
        end
      end

      if (cmd_valid && cmd_write) begin
        logic [15:0] address;
        address = {cmd_addr, 2'b00};
        case (address)
          16'h0004: shadow_ctrl  <= {31'b0, cmd_wdata[0]};
          16'h0008: shadow_mu    <= {4'b0, cmd_wdata};
          16'h000C: shadow_delta <= {4'b0, cmd_wdata};
          16'h0010: begin
            if (cmd_wdata[8]) begin
              reinit_expect.push_back(cmd_wdata[2:0]);
            end
          end
          16'h0020: begin
            if (cmd_wdata[0]) begin
              ssat_expect++;
            end
          end
          default: begin
            if (address >= 16'h0100 && address <= 16'h01FC && address[4:2] != 3'd7) begin
              shadow_context[address[7:5]][address[4:2]] <= {4'b0, cmd_wdata} & field_mask(address[4:2]);
            end
          end
        endcase
      end

      if (krn_ahb_gnt && krn_ahb_we) begin
        kernel_expect.push_back(krn_ahb_addr[5:3]);
      end
      check(!(krn_ahb_req && ctr_ahb_req), "both window requests raised");

      if (ev_reinit) begin
        if (reinit_expect.size() == 0) begin
          fail("ev_reinit without a re-initialization command");
        end else begin
          check(ev_ctx == reinit_expect.pop_front(), "ev_ctx wrong on ev_reinit");
        end
      end
      if (ev_kernel_write) begin
        if (kernel_expect.size() == 0) begin
          fail("ev_kernel_write without a kernel write");
        end else begin
          check(ev_ctx == kernel_expect.pop_front(), "ev_ctx wrong on ev_kernel_write");
        end
      end
      if (st_ssat_clear) begin
        if (ssat_expect == 0) begin
          fail("st_ssat_clear without a STATUS write");
        end else begin
          ssat_expect--;
        end
      end
    end
  end

  // Configuration outputs against the shadow
  always @(negedge clk) begin
    if (rst === 1'b0) begin
      bit match;
      match = cfg_adapt == shadow_ctrl[0] && cfg_mu == shadow_mu[27:0] && cfg_delta == shadow_delta[27:0];
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 3; t++) begin
          match &= cfg_thr[(c*3+t)*24 +: 24] == shadow_context[c][t][23:0];
        end
        for (int r = 0; r < 4; r++) begin
          match &= cfg_ring[(c*4+r)*21 +: 21] == {shadow_context[c][r+3][21:16],
                                                   shadow_context[c][r+3][15:8],
                                                   shadow_context[c][r+3][6:0]};
        end
      end
      if (!match) begin
        fail("configuration outputs differ from the performed writes");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset rules at the port
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    reset_epoch++;
    reset_fall_time = $realtime;
    handshake_open  = 1'b1;
    extending       = !fresh_cleared;
    fresh_cleared   = 1'b0;
    ahb_reset_since = 1'b0;
    seen_rose       = 1'b0;
  end

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
  end

  always @(negedge hresetn) begin
    ahb_reset_since = 1'b1;
  end

  always @(posedge u_ahb_cdc.ack) begin
    reply_epoch[reply_key] = reset_epoch;
    reply_time[reply_key]  = $realtime;
  end

  always @(posedge u_ahb_cdc.ahb_seen) begin
    seen_rose = 1'b1;
  end

  // The core may clear core_fresh only on a rise of ahb_seen after its last
  // reset began. A rise just before a reset pulse can still be seen after
  // it, so where the core had not cleared core_fresh since the reset before,
  // any rise of the handshake under way counts.
  always @(negedge u_ahb_cdc.core_fresh) begin
    if (reset_epoch > 0 && !ahb_reset_since && !extending && !seen_rose) begin
      fail($sformatf("core_fresh cleared on an ahb_seen answer from before the core reset at %0.3f ns",
                     reset_fall_time / 1000.0));
    end else begin
      handshake_open = 1'b0;
    end
    fresh_cleared = 1'b1;
  end

  // An OKAY needs a reply from the core out of reset, given in the reset
  // epoch in which the address phase was taken. An address phase taken after
  // the last core reset began gets ERROR until that reset's handshake has
  // ended, and one taken within two hclk cycles after a release gets ERROR.
  // With an AHB reset since the last core reset the handshake is redone, so
  // the handshake rule is left to the other checks there.
  function automatic void check_reset_rules(transfer_t transfer, logic resp);
    logic [42:0] key;
    int          epoch;
    if (!start_time.exists(transfer.id)) begin
      return;
    end
    epoch = sample_epoch[transfer.id];
    if (after_release[transfer.id]) begin
      first_accesses++;
      check(resp === 1'b1, $sformatf("%s 0x%04h in the first hclk cycle after a core reset answered OKAY",
                                     transfer.write ? "write" : "read", transfer.addr));
    end
    if (resp !== 1'b0) begin
      return;
    end
    key = access_key(transfer.write, transfer.addr, transfer.wdata);
    if (!accept_epoch.exists(key) || !reply_epoch.exists(key) || reply_time[key] < start_time[transfer.id]) begin
      fail($sformatf("OKAY for 0x%04h without a reply from the core", transfer.addr));
    end else if (accept_epoch[key] != epoch || reply_epoch[key] != epoch) begin
      fail($sformatf("OKAY for 0x%04h answered across a core reset: address phase in epoch %0d, taken in %0d, reply in %0d",
                     transfer.addr, epoch, accept_epoch[key], reply_epoch[key]));
    end else if (epoch == reset_epoch && handshake_open && !ahb_reset_since) begin
      fail($sformatf("OKAY for 0x%04h before the handshake of the core reset at %0.3f ns ended",
                     transfer.addr, reset_fall_time / 1000.0));
    end
  endfunction

  // Nothing behind the port moves while the core is held in reset. The first
  // reset edge is left out, because rst_n can fall at any point of the cycle
  // before it.
  logic                rst_before     = 1'b0;
  logic                config_watch   = 1'b0;
  logic [1304:0]       config_before;

  function automatic logic [1304:0] config_now();
    return {cfg_adapt, cfg_mu, cfg_delta, cfg_thr, cfg_ring};
  endfunction

  always @(posedge clk) begin
    config_watch <= 1'b0;
    if (rst_before === 1'b1 && rst === 1'b1) begin
      check(cmd_valid !== 1'b1, "access performed in core reset");
      check(!(krn_ahb_gnt && krn_ahb_we) && !(ctr_ahb_gnt && ctr_ahb_we), "memory window written in core reset");
      check(!ev_kernel_write && !ev_reinit && !st_ssat_clear, "event raised in core reset");
      config_watch <= 1'b1;
    end
    rst_before <= rst;
  end

  always @(negedge clk) begin
    if (config_watch) begin
      check(config_now() == config_before || config_now() == {1'b0, MU_RESET[27:0], DELTA_RESET[27:0], 1248'b0},
            "configuration changed in core reset");
    end
    config_before = config_now();
  end

  function automatic void check_events_settled(string where);
    check(reinit_expect.size() == 0, {"ev_reinit missing ", where});
    check(kernel_expect.size() == 0, {"ev_kernel_write missing ", where});
    check(ssat_expect == 0, {"st_ssat_clear missing ", where});
    check(u_kernel_store.errors == 0 && u_centroid_store.errors == 0,
          {"window request dropped or changed before its grant ", where});
  endfunction

  // --------------------------------------------------------------------------
  // Reset tasks
  // --------------------------------------------------------------------------

  task automatic core_reset(int cycles);
    #($urandom_range(740));
    rst_n           = 1'b0;
    core_reset_time = $realtime;
    repeat (cycles) @(posedge clk);
    #($urandom_range(740));
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    rst_n           = 1'b0;
    core_reset_time = $realtime;
    #500ps;
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(int cycles);
    hresetn <= 1'b0;
    repeat (cycles) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // Poll ID until the reset handshake has ended
  task automatic wait_ready(string where);
    bit          resp;
    logic [31:0] rdata;
    bit          was_lost;
    int          polls = 0;
    do begin
      access(1'b0, 16'h0000, $urandom, resp, rdata, was_lost);
      polls++;
      if (polls > 50) begin
        fail({"reset handshake never ended ", where});
        finish_test();
      end
    end while (resp);
    check(rdata == ID_VALUE, {"ID read wrong ", where});
  endtask

  // Configuration readback against the reset values
  task automatic check_reset_values(string where);
    bit          resp;
    logic [31:0] rdata;
    bit          was_lost;
    access(1'b0, 16'h0004, $urandom, resp, rdata, was_lost);
    check(!resp && rdata == 32'h0, {"CTRL not at its reset value ", where});
    access(1'b0, 16'h0008, $urandom, resp, rdata, was_lost);
    check(!resp && rdata == MU_RESET, {"MU not at its reset value ", where});
    access(1'b0, 16'h000C, $urandom, resp, rdata, was_lost);
    check(!resp && rdata == DELTA_RESET, {"DELTA not at its reset value ", where});
    access(1'b0, 16'h0100 + 16'($urandom_range(7) * 32) + 16'($urandom_range(6) * 4),
           $urandom, resp, rdata, was_lost);
    check(!resp && rdata == 32'h0, {"context register not at its reset value ", where});
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic finish_test();
    $display("%0d checks, %0d errors, %0d accesses taken by the core", checks, errors, accepted_total);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_ahb failed");
    end
    $finish;
  endtask

  // Every register address, including the unmapped field 7 of each context
  task automatic read_all_registers();
    for (int a = 0; a <= 16'h20; a += 4) begin
      read_check(16'(a));
    end
    for (int c = 0; c < 8; c++) begin
      for (int f = 0; f < 8; f++) begin
        read_check(16'h0100 + 16'(c * 32 + f * 4));
      end
    end
  endtask

  task automatic test_registers();
    int id;
    for (int round = 0; round < 2; round++) begin
      id = issue(1'b1, 16'h0004, $urandom);
      id = issue(1'b1, 16'h0008, $urandom);
      id = issue(1'b1, 16'h000C, $urandom);
      for (int c = 0; c < 8; c++) begin
        for (int f = 0; f < 7; f++) begin
          id = issue(1'b1, 16'h0100 + 16'(c * 32 + f * 4), $urandom);
        end
      end
      // Read-only registers ignore writes
      id = issue(1'b1, 16'h0000, $urandom);
      id = issue(1'b1, 16'h0014, $urandom);
      id = issue(1'b1, 16'h0018, $urandom);
      id = issue(1'b1, 16'h001C, $urandom);
      for (int a = 0; a <= 16'h20; a += 4) begin
        id = issue(1'b0, 16'(a), $urandom);
      end
      for (int c = 0; c < 8; c++) begin
        for (int f = 0; f < 7; f++) begin
          id = issue(1'b0, 16'h0100 + 16'(c * 32 + f * 4), $urandom);
        end
      end
      wait_all();
    end
  endtask

  task automatic test_events();
    int id;
    // Re-initialization commands and COMMAND reads
    for (int i = 0; i < 12; i++) begin
      id = issue(1'b1, 16'h0010, {$urandom_range(255) << 9, 1'($urandom_range(2) != 0), 8'($urandom)});
      id = issue(1'b0, 16'h0010, $urandom);
    end
    // STATUS: read set, write 0 keeps it, write 1 clears it
    wait_all();
    st_ssat = 1'b1;
    read_check(16'h0020);
    write_check(16'h0020, 32'hFFFF_FFFE);
    read_check(16'h0020);
    check(st_ssat == 1'b1, "STATUS write of 0 cleared SSAT");
    write_check(16'h0020, 32'h0000_0001);
    repeat (4) @(posedge clk);
    check(st_ssat == 1'b0, "STATUS write of 1 did not clear SSAT");
    read_check(16'h0020);
    // Status inputs
    st_pub_count    = $urandom;
    st_max_interval = $urandom;
    st_gamma_clamps = 16'($urandom);
    read_check(16'h0014);
    read_check(16'h0018);
    read_check(16'h001C);
    wait_all();
    check_events_settled("after the event test");
  endtask

  task automatic test_errors();
    logic [15:0] unmapped [] = '{16'h0024, 16'h0028, 16'h003C, 16'h0040, 16'h00FC, 16'h011C,
                                 16'h013C, 16'h01FC, 16'h0200, 16'h0FFC, 16'h1800, 16'h1FFC,
                                 16'h2100, 16'h2FFC, 16'h3000, 16'h8000, 16'hFFFC};
    int id;
    int taken_before;
    int kernel_writes;
    int centroid_writes;
    kernel_writes   = u_kernel_store.writes;
    centroid_writes = u_centroid_store.writes;
    foreach (unmapped[i]) begin
      id = issue(1'b1, unmapped[i], $urandom);
      id = issue(1'b0, unmapped[i], $urandom);
    end
    for (int i = 0; i < 40; i++) begin
      logic [15:0] address;
      do begin
        address = {16'($urandom)} & 16'hFFFC;
      end while (is_mapped(address));
      id = issue(1'($urandom), address, $urandom);
    end
    wait_all();

    // Wrong size or alignment never reaches the core
    taken_before = accepted_total;
    for (int i = 0; i < 24; i++) begin
      logic [15:0] address;
      logic [2:0]  size;
      address = (i < 12) ? 16'h0008 : 16'h2000 + 16'($urandom_range(63) * 4);
      if (i % 2 == 0) begin
        size = 3'($urandom_range(7));
        if (size == 3'b010) begin
          size = 3'b001;
        end
      end else begin
        size    = 3'b010;
        address = address + 16'($urandom_range(1, 3));
      end
      id = issue(1'($urandom), address, $urandom, size);
    end
    wait_all();
    check(accepted_total == taken_before, "an access of wrong size or alignment reached the core");
    check(u_kernel_store.writes == kernel_writes && u_centroid_store.writes == centroid_writes,
          "an ERROR access wrote a memory");
    read_all_registers();
  endtask

  task automatic test_windows();
    int id;
    for (int i = 0; i < 64; i++) begin
      model_kernel[i] = u_kernel_store.mem[i];
    end
    for (int i = 0; i < 512; i++) begin
      model_centroid[i] = u_centroid_store.mem[i];
    end
    for (int i = 0; i < 150; i++) begin
      logic [15:0] address;
      address = $urandom_range(1) ? 16'h2000 + 16'($urandom_range(63) * 4)
                                  : 16'h1000 + 16'($urandom_range(511) * 4);
      id = issue(1'($urandom), address, $urandom);
    end
    wait_all();
    for (int i = 0; i < 64; i++) begin
      check(u_kernel_store.mem[i] == model_kernel[i], $sformatf("kernel word %0d wrong", i));
    end
    for (int i = 0; i < 512; i++) begin
      check(u_centroid_store.mem[i] == model_centroid[i], $sformatf("centroid word %0d wrong", i));
    end
    repeat (4) @(posedge clk);
    check_events_settled("after the window test");
  endtask

  task automatic test_back_to_back();
    int id;
    gap_percent   = 0;
    other_percent = 15;
    for (int i = 0; i < 300; i++) begin
      logic [15:0] address;
      logic [2:0]  size;
      size = 3'b010;
      case ($urandom_range(9))
        0, 1:    address = 16'($urandom_range(8) * 4);
        2, 3, 4: address = 16'h0100 + 16'($urandom_range(63) * 4);
        5:       address = 16'h1000 + 16'($urandom_range(511) * 4);
        6:       address = 16'h2000 + 16'($urandom_range(63) * 4);
        7:       address = 16'($urandom) & 16'hFFFC;
        8: begin
          address = 16'h0008;
          size    = 3'($urandom_range(1));
        end
        default: address = 16'h0010;
      endcase
      id = issue(1'($urandom), address, $urandom, size);
    end
    wait_all();
    gap_percent   = 20;
    other_percent = 0;
    repeat (4) @(posedge clk);
    check_events_settled("after the back-to-back test");
  endtask

  // Core reset alone while an access is in flight
  task automatic test_core_reset();
    for (int round = 0; round < 100; round++) begin
      bit          resp;
      logic [31:0] rdata;
      bit          was_lost;
      int          id;
      int          kernel_writes;
      logic [31:0] data;
      logic [15:0] address;
      logic [42:0] key;
      bit          write;
      int          kind;
      realtime     release_time;

      kind  = $urandom_range(3);
      data  = $urandom;
      write = ($urandom_range(3) != 0);
      case (kind)
        0: address = 16'h0008;
        1: address = 16'h0010;
        2: address = 16'h2000 + 16'($urandom_range(63) * 4);
        default: address = 16'h1000 + 16'($urandom_range(511) * 4);
      endcase
      if (kind == 1) begin
        data[8] = 1'b1;
      end
      key            = access_key(write, address, data);
      kernel_stall   = ($urandom_range(1) == 0);
      centroid_stall = kernel_stall;
      kernel_writes  = u_kernel_store.writes;

      gap_percent = 0;
      id = issue(write, address, data, 3'b010, 1'b0);
      repeat ($urandom_range(2, 40)) @(posedge clk);
      core_reset($urandom_range(1, 6));
      gap_percent = 20;
      kernel_stall   = 1'b0;
      centroid_stall = 1'b0;
      wait_done(id);
      if (!result_resp[id]) begin
        check(performed.exists(key), "OKAY for an access that the core never took");
      end
      if (start_time.exists(id) && start_time[id] < core_reset_time) begin
        check(!(accept_time.exists(key) && accept_time[key] > core_reset_time),
              "access in flight taken again after the core reset");
      end
      wait_ready($sformatf("after core reset %0d", round));
      if (start_time.exists(id) && start_time[id] < core_reset_time) begin
        check_reset_values($sformatf("after core reset %0d", round));
      end
      check(u_kernel_store.writes - kernel_writes <= 1, "kernel write repeated after a core reset");

      // Access during a long reset
      if (round % 2 == 0) begin
        fork
          core_reset(40);
          begin
            #($urandom_range(6000, 9000));
            access(1'b0, 16'h0008, $urandom, resp, rdata, was_lost);
            check(resp == 1'b1, "access during a core reset not answered ERROR");
          end
        join
        wait_ready($sformatf("after long core reset %0d", round));
      end

      // Access in the first cycle after a reset ends
      gap_percent = 0;
      core_reset($urandom_range(1, 24));
      release_time = $realtime;
      @(posedge hclk);
      access(1'b0, 16'h0000, $urandom, resp, rdata, was_lost);
      check(resp == 1'b1, $sformatf("access in the first cycle after a core reset not answered ERROR, reset end %0.3f ns, round %0d", release_time / 1000.0, round));
      gap_percent = 20;
      wait_ready($sformatf("after idle core reset %0d", round));
    end
    repeat (4) @(posedge clk);
    check_events_settled("after the core reset test");
    model_reset();
  endtask

  // AHB reset alone while an access is in flight
  task automatic test_ahb_reset();
    for (int round = 0; round < 100; round++) begin
      bit          resp;
      logic [31:0] rdata;
      bit          was_lost;
      int          first;
      logic [15:0] address;
      logic [15:0] probe;
      logic [31:0] data;
      logic [31:0] old_word;
      bit          write;
      int          taken_before;
      int          kind;
      int          delay;

      kind  = $urandom_range(2);
      write = 1'($urandom);
      data  = $urandom;
      case (kind)
        0: address = 16'h2000 + 16'($urandom_range(63) * 4);
        1: address = 16'h1000 + 16'($urandom_range(511) * 4);
        default: address = 16'h0008;
      endcase
      old_word       = (kind == 0) ? {4'b0, u_kernel_store.mem[address[7:2]]}
                     : (kind == 1) ? {8'b0, u_centroid_store.mem[address[10:2]]}
                     : {4'b0, cfg_mu};
      kernel_stall   = ($urandom_range(1) == 0);
      centroid_stall = kernel_stall;
      taken_before   = accepted_total;

      first = issue(write, address, data, 3'b010, 1'b0);
      delay = $urandom_range(1, 14);
      repeat (delay) @(posedge hclk);
      gap_percent = 0;
      ahb_reset($urandom_range(1, 3));
      probe = (kind == 2) ? 16'h000C : 16'h0008;
      fork
        begin
          repeat ($urandom_range(0, 30)) @(posedge clk);
          kernel_stall   = 1'b0;
          centroid_stall = 1'b0;
        end
        begin
          access(1'b0, probe, $urandom, resp, rdata, was_lost);
        end
      join
      check(!resp && rdata == (probe == 16'h0008 ? {4'b0, cfg_mu} : {4'b0, cfg_delta}),
            $sformatf("access after AHB reset %0d answered 0x%08h, resp %0d", round, rdata, resp));
      gap_percent = 20;

      // The interrupted access took effect once or not at all
      check(accepted_total - taken_before <= 2, "accesses repeated after an AHB reset");
      if (write) begin
        logic [31:0] now_word;
        bit          took;
        now_word = (kind == 0) ? {4'b0, u_kernel_store.mem[address[7:2]]}
                 : (kind == 1) ? {8'b0, u_centroid_store.mem[address[10:2]]}
                 : {4'b0, cfg_mu};
        took     = accepted_total - taken_before == 2;
        if (kind == 0) begin
          check(now_word == (took ? {4'b0, data[27:0]} : old_word), "kernel word wrong after AHB reset");
        end else if (kind == 1) begin
          check(now_word == (took ? {8'b0, data[23:0]} : old_word), "centroid word wrong after AHB reset");
        end else begin
          check(now_word == (took ? {4'b0, data[27:0]} : old_word), "MU wrong after AHB reset");
        end
      end
      repeat (4) @(posedge clk);
      check_events_settled($sformatf("after AHB reset %0d", round));
    end
  endtask

  // Short core reset pulse, idle or during an access
  task automatic test_short_reset();
    for (int round = 0; round < 60; round++) begin
      int      id;
      int      second;
      realtime first_reset_time;

      write_check(16'h0008, 32'h0123_4567 ^ 32'(round));
      gap_percent = 0;
      id = issue(1'b1, 16'h0008, $urandom, 3'b010, 1'b0);
      if (round % 3 == 0) begin
        wait_done(id);
      end
      #($urandom_range(30000));
      core_reset_pulse();
      first_reset_time = core_reset_time;
      gap_percent = 20;

      // In some rounds a second pulse just as the core ends the first handshake,
      // with an access in flight
      if (round % 3 == 1) begin
        @(negedge u_ahb_cdc.core_fresh);
        second = issue(1'b1, 16'h0010, 32'h0000_0100 | 32'($urandom_range(7)), 3'b010, 1'b0);
        #($urandom_range(4000));
        core_reset_pulse();
        wait_done(second);
      end
      wait_done(id);
      wait_ready($sformatf("after short reset %0d", round));
      if (start_time.exists(id) && start_time[id] < first_reset_time) begin
        check_reset_values($sformatf("after short reset %0d", round));
      end
    end
    repeat (4) @(posedge clk);
    check_events_settled("after the short reset test");
    model_reset();
  endtask

  // Two core resets close together
  bit traffic_on = 1'b0;

  // Keeps an access waiting behind every transfer, so that an address phase
  // is taken in every cycle in which the slave is ready.
  task automatic keep_bus_busy();
    while (traffic_on) begin
      while (queue.size() < 2) begin
        int          id;
        logic [15:0] address;
        case ($urandom_range(5))
          0:       address = 16'h0000;
          1:       address = 16'($urandom_range(8) * 4);
          2:       address = 16'h0100 + 16'($urandom_range(63) * 4);
          3:       address = 16'h1000 + 16'($urandom_range(511) * 4);
          4:       address = 16'h2000 + 16'($urandom_range(63) * 4);
          default: address = 16'h0010;
        endcase
        id = issue(1'($urandom), address, $urandom, 3'b010, 1'b0);
      end
      @(posedge hclk);
    end
  endtask

  // Ends a core reset inside the last cycle of a transfer, so that the next
  // address phase is taken at the first hclk edge after the release. With
  // early set the release comes one cycle sooner, in the first cycle of an
  // ERROR response, and the next address phase is the first whole hclk cycle
  // after it.
  task automatic release_on_bus(bit early);
    int cycles = 0;
    forever begin
      @(posedge hclk);
      #(hclk_ps / 10.0);
      cycles++;
      if (data_ours && data_transfer.id >= 0 && hreadyout === !early && (!early || hresp === 1'b1)) begin
        break;
      end
      if (early && cycles > 20) begin
        early = 1'b0;
      end
      if (cycles > 200) begin
        fail("no transfer end to place a core reset release on");
        break;
      end
    end
    #($urandom_range(int'(hclk_ps * 0.8)));
    rst_n = 1'b1;
  endtask

  task automatic core_reset_start();
    rst_n           = 1'b0;
    core_reset_time = $realtime;
  endtask

  task automatic test_double_reset();
    for (int round = 0; round < 96; round++) begin
      int separation;
      int kind;
      int first_before;
      bit early;

      separation   = 1 + round % 8;
      kind         = (round / 8) % 3;
      early        = 1'((round / 24) % 2);
      first_before = first_accesses;
      gap_percent  = 0;
      traffic_on   = 1'b1;
      fork
        keep_bus_busy();
      join_none
      repeat ($urandom_range(2, 8)) @(posedge hclk);

      // First reset: a pulse inside the last cycle of a transfer, a few
      // cycles, or long enough for the hclk side to raise ahb_seen
      if (kind == 0) begin
        do begin
          @(posedge hclk);
          #(hclk_ps / 10.0);
        end while (!(data_ours && data_transfer.id >= 0 && hreadyout === 1'b1));
        #($urandom_range(int'(hclk_ps * 0.3)));
        core_reset_start();
        #(hclk_ps * 0.2);
        rst_n = 1'b1;
      end else begin
        #($urandom_range(int'(clk_ps)));
        core_reset_start();
        if (kind == 1) begin
          repeat ($urandom_range(1, 4)) @(posedge clk);
        end else begin
          repeat ($urandom_range(12, 16)) @(posedge hclk);
        end
        release_on_bus(early);
      end

      // rst_n is sampled high at exactly this many clk edges in between
      repeat (separation) @(posedge clk);
      #($urandom_range(1, int'(clk_ps * 0.9)));
      core_reset_start();
      repeat ($urandom_range(1, 3)) @(posedge clk);
      release_on_bus(early);

      for (int waited = 0; handshake_open; waited++) begin
        @(posedge hclk);
        if (waited > 200) begin
          fail($sformatf("handshake of the second core reset never ended, round %0d", round));
          break;
        end
      end
      repeat ($urandom_range(4, 12)) @(posedge hclk);
      traffic_on = 1'b0;
      wait_all();
      check(first_accesses - first_before >= 2,
            $sformatf("round %0d: %0d accesses in the first hclk cycle after the two releases",
                      round, first_accesses - first_before));
    end
    gap_percent = 20;
    core_reset(2);
    wait_ready("after the double reset test");
    repeat (4) @(posedge clk);
    check_events_settled("after the double reset test");
    model_reset();
  endtask

  realtime fresh_clear_time = -1.0;

  int      seen_rise_count  = 0;

  always @(negedge u_ahb_cdc.core_fresh) begin
    fresh_clear_time = $realtime;
  end

  always @(posedge u_ahb_cdc.ahb_seen) begin
    seen_rise_count++;
  end

  // Core reset released just after a rise of ahb_seen, with a read in the
  // first hclk cycle after the release. Where the synchronizer takes that
  // rise one clk cycle late, the core ends the handshake within a few clk
  // cycles, so a slow hclk sees core_fresh low before the read starts.
  task automatic test_release_on_pulse();
    int early = 0;
    for (int round = 0; round < 40; round++) begin
      int          id;
      int          rises;
      int          wanted;
      realtime     rise_time;

      gap_percent = 0;
      wait_all();
      repeat ($urandom_range(1, 4)) @(posedge hclk);
      core_reset_start();

      rises = 0;
      wanted = $urandom_range(1, 2);
      for (int waited = 0; rises < wanted; waited++) begin
        int count_before;
        count_before = seen_rise_count;
        @(posedge hclk);
        #1ps;
        if (seen_rise_count != count_before) begin
          rises++;
        end
        if (waited > 40) begin
          fail($sformatf("round %0d: no ahb_seen pulse during the core reset", round));
          break;
        end
      end
      rise_time = $realtime;
      #($urandom_range(0, 99));
      rst_n = 1'b1;
      id    = issue(1'b0, 16'h0000, $urandom, 3'b010, 1'b0);
      wait_done(id);
      if (fresh_clear_time > rise_time && start_time.exists(id) && fresh_clear_time < start_time[id]) begin
        early++;
      end
      check(start_time.exists(id) && start_time[id] <= rise_time + 2.0 * hclk_ps,
            $sformatf("round %0d: read not taken in the first hclk cycle after the release", round));
      check(result_resp[id] === 1'b1,
            $sformatf("round %0d: read in the first hclk cycle after a release on an ahb_seen rise answered OKAY",
                      round));
      gap_percent = 20;
      wait_ready($sformatf("after release on pulse %0d", round));
    end
    $display("%0d of 40 releases ended the handshake before the read was taken", early);
    if ($test$plusargs("early_release")) begin
      check(early != 0, "no release ended the handshake before the read was taken");
    end
  endtask

  // Both resets at random against random traffic
  task automatic test_reset_stress();
    for (int round = 0; round < 60; round++) begin
      int id;
      repeat ($urandom_range(1, 4)) begin
        logic [15:0] address;
        case ($urandom_range(3))
          0:       address = 16'($urandom_range(8) * 4);
          1:       address = 16'h0100 + 16'($urandom_range(63) * 4);
          2:       address = 16'h1000 + 16'($urandom_range(511) * 4);
          default: address = 16'h2000 + 16'($urandom_range(63) * 4);
        endcase
        id = issue(1'($urandom), address, $urandom, 3'b010, 1'b0);
      end
      kernel_stall   = 1'($urandom);
      centroid_stall = 1'($urandom);
      #($urandom_range(40000));
      case ($urandom_range(3))
        0: core_reset($urandom_range(1, 10));
        1: core_reset_pulse();
        2: ahb_reset($urandom_range(1, 3));
        default: begin
          fork
            core_reset($urandom_range(1, 10));
            begin
              #($urandom_range(8000));
              @(posedge hclk);
              ahb_reset($urandom_range(1, 3));
            end
          join
        end
      endcase
      #($urandom_range(20000));
      kernel_stall   = 1'b0;
      centroid_stall = 1'b0;
    end
    wait_all();
    wait_ready("after the reset stress");
    repeat (4) @(posedge clk);
    check_events_settled("after the reset stress");
    model_reset();
  endtask

  initial begin
    st_ssat         = 1'b0;
    st_pub_count    = 32'h1234_5678;
    st_max_interval = 32'h0000_00BF;
    st_gamma_clamps = 16'h0003;
    model_reset();

    repeat (3) @(posedge hclk);
    if (!$value$plusargs("ratio_min=%f", ratio_min)) begin
      ratio_min = RATIO_MIN;
    end
    $display("clocks: hclk %0.1f ps, clk %0.1f ps, ratio %0.3f, at least %0.3f",
             hclk_ps, clk_ps, hclk_ps / clk_ps, ratio_min);
    clock_ratio: assert (hclk_ps >= ratio_min * clk_ps * 0.999999)
    else fail("hclk period below the clock period ratio of the crossing");
    if (errors != 0) begin
      finish_test();
    end

    ahb_reset(2);
    #($urandom_range(3000));
    rst_n = 1'b1;
    wait_ready("after power-up");

    // The reset tests alone, for runs at other clock periods
    if ($test$plusargs("resets_only")) begin
      $display("test: core reset during an access");
      test_core_reset();
      $display("test: AHB reset during an access");
      test_ahb_reset();
      $display("test: short core reset pulse");
      test_short_reset();
      $display("test: two core resets close together");
      test_double_reset();
      $display("test: core reset released on an ahb_seen rise");
      test_release_on_pulse();
      check_events_settled("at the end");
      finish_test();
    end

    $display("test: reset values");
    read_all_registers();
    wait_all();
    $display("test: register write and read");
    test_registers();
    $display("test: events and status");
    test_events();
    $display("test: ERROR responses");
    test_errors();
    $display("test: memory windows");
    test_windows();
    $display("test: back-to-back transfers");
    test_back_to_back();
    $display("test: core reset during an access");
    test_core_reset();
    $display("test: AHB reset during an access");
    test_ahb_reset();
    $display("test: short core reset pulse");
    test_short_reset();
    $display("test: two core resets close together");
    test_double_reset();
    $display("test: core reset released on an ahb_seen rise");
    test_release_on_pulse();
    $display("test: both resets against random traffic");
    test_reset_stress();
    $display("test: registers after the resets");
    test_registers();
    test_windows();
    check_events_settled("at the end");
    finish_test();
  end

endmodule
