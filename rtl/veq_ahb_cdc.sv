// ----------------------------------------------------------------------------
// veq_ahb_cdc.sv : AHB access and reset handshakes between hclk and clk
// ----------------------------------------------------------------------------

module veq_ahb_cdc (
  // hclk domain
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        access_start,
  input  logic [13:0] held_addr,
  input  logic        held_write,
  input  logic [27:0] held_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] reply_rdata,

  // clk domain
  input  logic        clk,
  input  logic        rst,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [27:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic req;
  logic ahb_seen;
  logic ack;
  logic core_fresh;
  logic reply_error;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic req_sync;
  logic seen_sync;
  logic ack_sync;
  logic fresh_sync;

  veq_sync2 u_sync_req (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  veq_sync2 u_sync_seen (
    .clk      (clk),
    .async_in (ahb_seen),
    .sync_out (seen_sync)
  );

  veq_sync2 u_sync_ack (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  veq_sync2 u_sync_fresh (
    .clk      (hclk),
    .async_in (core_fresh),
    .sync_out (fresh_sync)
  );

  // --------------------------------------------------------------------------
  // hclk half
  // --------------------------------------------------------------------------

  logic       waiting;
  logic       dropping;
  logic [1:0] quiet_history;
  logic       quiet;
  logic       blocked;
  logic       pending;
  logic       raise;
  logic       abandon;
  logic       taken;
  logic       finish;

  // req rises only after req, ahb_seen and the synchronized ack have all been
  // low for two cycles, and ahb_seen likewise. The gap covers the cycle by
  // which two synchronizers can disagree, so the core sees the levels in the
  // order they were set, and it sees every fall of req that an AHB reset
  // causes.
  assign quiet   = &quiet_history;
  assign blocked = fresh_sync | ahb_seen;
  assign pending = access_start | waiting;
  assign raise   = pending & !blocked & quiet & !ack_sync;
  assign abandon = (pending & blocked) | (req & fresh_sync);
  assign taken   = req & !fresh_sync & ack_sync;
  assign finish  = dropping & !ack_sync;

  assign access_done  = abandon | finish;
  assign access_error = abandon | reply_error | fresh_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      waiting       <= 1'b0;
      req           <= 1'b0;
      dropping      <= 1'b0;
      ahb_seen      <= 1'b0;
      quiet_history <= 2'b00;
    end else begin
      waiting       <= pending & !blocked & !raise;
      req           <= raise | (req & !ack_sync & !fresh_sync);
      dropping      <= taken | (dropping & ack_sync);
      ahb_seen      <= fresh_sync & (ahb_seen | (quiet & !req));
      quiet_history <= {quiet_history[0], !req & !ahb_seen & !ack_sync};
    end
  end

  // --------------------------------------------------------------------------
  // clk half
  // --------------------------------------------------------------------------

  logic busy;
  logic orphan;
  logic accept;
  logic reply;

  // A request is taken only after core_fresh has cleared, and core_fresh
  // clears only while req is seen low, so a request that was up across a
  // core reset is never taken again.
  assign accept = req_sync & !core_fresh & !busy & !ack;

  // An access whose req fell while it ran was abandoned by an AHB reset. It
  // completes, but gets no ack, so a later request cannot take its reply.
  assign reply  = busy & rsp_valid & req_sync & !orphan;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_fresh <= 1'b1;
      busy       <= 1'b0;
      orphan     <= 1'b0;
      ack        <= 1'b0;
      cmd_valid  <= 1'b0;
    end else begin
      core_fresh <= core_fresh & !(seen_sync & !req_sync);
      busy       <= accept | (busy & !rsp_valid);
      orphan     <= busy & (orphan | !req_sync);
      ack        <= reply | (ack & req_sync);
      cmd_valid  <= accept;
    end
  end

  // Qualified data: the held registers stay stable until the access ends, or
  // for at least two hclk cycles after an AHB reset drops req.
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_write <= held_write;
      cmd_addr  <= held_addr;
      cmd_wdata <= held_wdata;
    end
  end

  // Qualified data: stable from the rise of ack until the next request.
  always_ff @(posedge clk) begin
    if (reply) begin
      reply_error <= rsp_error;
      reply_rdata <= rsp_rdata;
    end
  end

endmodule
