// ----------------------------------------------------------------------------
// veq_rls_seq.sv : phase sequencer of one RLS update
// ----------------------------------------------------------------------------
module veq_rls_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       restore_done,
  input  logic       have_d,
  input  logic       g_ready,
  output logic       rd_req,
  output logic [2:0] rd_i,
  output logic [2:0] rd_j,
  output logic       rd_kind,
  output logic       iss_valid,
  output logic [2:0] iss_op,
  output logic [2:0] iss_i,
  output logic [2:0] iss_j,
  output logic       iss_first,
  output logic       iss_last,
  output logic       busy,
  output logic       done
);

  // --------------------------------------------------------------------------
  // Operations (code 1, sigma, is issued by the datapath from the read data)
  localparam logic [2:0] OP_CNEW  = 3'd0;
  // --------------------------------------------------------------------------
  localparam logic [2:0] OP_DOT   = 3'd2;
  localparam logic [2:0] OP_T     = 3'd3;
  localparam logic [2:0] OP_ERROR = 3'd4;
  localparam logic [2:0] OP_GAIN  = 3'd5;
  localparam logic [2:0] OP_W     = 3'd6;
  localparam logic [2:0] OP_S     = 3'd7;

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    PH_IDLE,
    PH_SIGMA,
    PH_DOT,
    PH_ERROR,
    PH_WAIT_G,
    PH_GAIN,
    PH_W,
    PH_S,
    PH_DRAIN
  } phase_t;

  phase_t     phase;
  logic [6:0] step;
  logic [2:0] row;
  logic [2:0] col;
  logic       error_go;

  // Issues leave through one register and reads through two, so that the
  // S phase finds each old entry in the read register when its product is
  // rounded.
  // sigma: c_new and 64 reads; the datapath issues each product when its
  // read data arrives, 5 cycles after the step.
  // dot: 8 products, then t once s has been written back (6 cycles).
  // S: entries column by column (i <= j).
  localparam int SIGMA_LAST = 67;
  localparam int T_STEP     = 13;
  localparam int DRAIN_LAST = 7;

  logic       rd_req_next;
  logic [2:0] rd_i_next;
  logic [2:0] rd_j_next;
  logic       rd_kind_next;
  logic       rd_req_hold;
  logic [2:0] rd_i_hold;
  logic [2:0] rd_j_hold;
  logic       rd_kind_hold;
  logic       iss_valid_next;
  logic [2:0] iss_op_next;
  logic [2:0] iss_i_next;
  logic [2:0] iss_j_next;
  logic       iss_first_next;
  logic       iss_last_next;

  assign error_go = (step != 7'd0) | (restore_done & have_d);
  assign busy     = phase != PH_IDLE;
  assign done     = (phase == PH_DRAIN) && (step == 7'(DRAIN_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      step  <= '0;
      row   <= '0;
      col   <= '0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase <= PH_SIGMA;
            step  <= '0;
          end
        end
        PH_SIGMA: begin
          step <= step + 7'd1;
          if (step == 7'(SIGMA_LAST)) begin
            phase <= PH_DOT;
            step  <= '0;
          end
        end
        PH_DOT: begin
          step <= step + 7'd1;
          if (step == 7'(T_STEP)) begin
            phase <= PH_ERROR;
            step  <= '0;
          end
        end
        PH_ERROR: begin
          if (error_go) begin
            step <= step + 7'd1;
          end
          if (step == 7'd7) begin
            phase <= PH_WAIT_G;
            step  <= '0;
          end
        end
        PH_WAIT_G: begin
          if (g_ready) begin
            phase <= PH_GAIN;
          end
        end
        PH_GAIN: begin
          step <= step + 7'd1;
          if (step == 7'd7) begin
            phase <= PH_W;
            step  <= '0;
          end
        end
        PH_W: begin
          step <= step + 7'd1;
          if (step == 7'd7) begin
            phase <= PH_S;
            step  <= '0;
            row   <= '0;
            col   <= '0;
          end
        end
        PH_S: begin
          if (row == col) begin
            row <= '0;
            col <= col + 3'd1;
          end else begin
            row <= row + 3'd1;
          end
          if (row == 3'd7) begin
            phase <= PH_DRAIN;
          end
        end
        default: begin
          step <= step + 7'd1;
          if (step == 7'(DRAIN_LAST)) begin
            phase <= PH_IDLE;
            step  <= '0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Issue decode
  // --------------------------------------------------------------------------
  always_comb begin
    rd_req_next    = 1'b0;
    rd_i_next      = step[5:3];
    rd_j_next      = step[2:0];
    rd_kind_next   = 1'b0;
    iss_valid_next = 1'b0;
    iss_op_next    = OP_DOT;
    iss_i_next     = step[2:0];
    iss_j_next     = 3'd0;
    iss_first_next = 1'b1;
    iss_last_next  = 1'b1;
    case (phase)
      PH_SIGMA: begin
        rd_req_next    = ~step[6];
        iss_valid_next = step == 7'd0;
        iss_op_next    = OP_CNEW;
      end
      PH_DOT: begin
        if (step < 7'd8) begin
          iss_valid_next = 1'b1;
          iss_first_next = step[2:0] == 3'd0;
          iss_last_next  = step[2:0] == 3'd7;
        end else if (step == 7'(T_STEP)) begin
          iss_valid_next = 1'b1;
          iss_op_next    = OP_T;
        end
      end
      PH_ERROR: begin
        iss_valid_next = error_go;
        iss_op_next    = OP_ERROR;
        iss_first_next = step[2:0] == 3'd0;
        iss_last_next  = step[2:0] == 3'd7;
      end
      PH_GAIN: begin
        iss_valid_next = 1'b1;
        iss_op_next    = OP_GAIN;
      end
      PH_W: begin
        iss_valid_next = 1'b1;
        iss_op_next    = OP_W;
      end
      PH_S: begin
        rd_req_next    = 1'b1;
        rd_i_next      = row;
        rd_j_next      = col;
        rd_kind_next   = 1'b1;
        iss_valid_next = 1'b1;
        iss_op_next    = OP_S;
        iss_i_next     = row;
        iss_j_next     = col;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_hold <= 1'b0;
      rd_req      <= 1'b0;
      iss_valid   <= 1'b0;
    end else begin
      rd_req_hold <= rd_req_next;
      rd_req      <= rd_req_hold;
      iss_valid   <= iss_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rd_i_hold    <= rd_i_next;
    rd_j_hold    <= rd_j_next;
    rd_kind_hold <= rd_kind_next;
    rd_i         <= rd_i_hold;
    rd_j         <= rd_j_hold;
    rd_kind      <= rd_kind_hold;
    iss_op       <= iss_op_next;
    iss_i        <= iss_i_next;
    iss_j        <= iss_j_next;
    iss_first    <= iss_first_next;
    iss_last     <= iss_last_next;
  end

endmodule
