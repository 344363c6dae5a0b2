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
  logic [3:0] settle_history;
  logic [4:0] seen_history;
  logic [1:0] fresh_history;
  logic       quiet;
  logic       rested;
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
  //
  // After an AHB reset the first req waits four cycles. The core can still
  // answer the abandoned request with a short ack before it sees req fall,
  // and that ack must have reached ack_sync, or have been missed, before a
  // new req can take it.
  //
  // While core_fresh is seen high, ahb_seen repeats a pulse of two cycles,
  // with at least six low cycles before the next rise, also across an AHB
  // reset. The core takes only a rise that it sees after its own reset. The
  // rest makes every later rise follow a core_fresh sample taken after the
  // core had acted on the rise before, so a pulse meant for one core reset
  // never answers the next. Accesses stay blocked for two cycles after
  // core_fresh is seen low, because a pulse sent just before rst_n rises can
  // end the handshake within an hclk cycle of the release.
  assign quiet   = &quiet_history;
  assign rested  = ~|seen_history;
  assign blocked = fresh_sync | (|fresh_history) | ahb_seen;
  assign pending = access_start | waiting;
  assign raise   = pending & !blocked & quiet & settle_history[3] & !ack_sync;
  assign abandon = (pending & blocked) | (req & fresh_sync);
  assign taken   = req & !fresh_sync & ack_sync;
  assign finish  = dropping & !ack_sync;

  assign access_done  = abandon | finish;
  assign access_error = abandon | reply_error | fresh_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      waiting        <= 1'b0;
      req            <= 1'b0;
      dropping       <= 1'b0;
      ahb_seen       <= 1'b0;
      quiet_history  <= 2'b00;
      settle_history <= 4'b0000;
      seen_history   <= 5'b11111;
      fresh_history  <= 2'b00;
    end else begin
      waiting        <= pending & !blocked & !raise;
      req            <= raise | (req & !ack_sync & !fresh_sync);
      dropping       <= taken | (dropping & ack_sync);
      ahb_seen       <= fresh_sync & (ahb_seen ? !seen_history[0] : (quiet & !req & rested));
      quiet_history  <= {quiet_history[0], !req & !ahb_seen & !ack_sync};
      settle_history <= {settle_history[2:0], 1'b1};
      seen_history   <= {seen_history[3:0], ahb_seen};
      fresh_history  <= {fresh_history[0], fresh_sync};
    end
  end

  // --------------------------------------------------------------------------
  // clk half
  // --------------------------------------------------------------------------

  logic busy;
  logic orphan;
  logic accept;
  logic reply;
  logic seen_last;
  logic answered;

  // A request is taken only after core_fresh has cleared, and core_fresh
  // clears only while req is seen low, so a request that was up across a
  // core reset is never taken again.
  assign accept = req_sync & !core_fresh & !busy & !ack;

  // An access whose req fell while it ran was abandoned by an AHB reset. It
  // completes, but gets no ack, so a later request cannot take its reply.
  assign reply  = busy & rsp_valid & req_sync & !orphan;

  // seen_last is set in reset, so a level of ahb_seen left high from the
  // handshake before the reset is no answer. The core waits for a new pulse.
  assign answered = seen_sync & !seen_last & !req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_fresh <= 1'b1;
      seen_last  <= 1'b1;
      busy       <= 1'b0;
      orphan     <= 1'b0;
      ack        <= 1'b0;
      cmd_valid  <= 1'b0;
    end else begin
      core_fresh <= core_fresh & !answered;
      seen_last  <= seen_sync;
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
