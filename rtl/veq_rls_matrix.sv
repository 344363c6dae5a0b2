// ----------------------------------------------------------------------------
// veq_rls_matrix.sv : RLS matrix banks and entry mapping
// ----------------------------------------------------------------------------
module veq_rls_matrix (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  ctx,
  input  logic        reinit,
  input  logic [27:0] delta,
  input  logic        rd_req,
  input  logic [2:0]  rd_i,
  input  logic [2:0]  rd_j,
  input  logic        rd_kind,
  output logic        rd_valid,
  output logic [2:0]  rd_row,
  output logic [2:0]  rd_col,
  output logic        rd_upd,
  output logic        rd_sigma,
  output logic [63:0] rd_word,
  input  logic        wr_req,
  input  logic [2:0]  wr_i,
  input  logic [2:0]  wr_j,
  input  logic [27:0] wr_re,
  input  logic [27:0] wr_im,
  input  logic [7:0]  wr_spare_ij,
  input  logic [7:0]  wr_spare_ji
);

  // --------------------------------------------------------------------------
  // Entry mapping
  // --------------------------------------------------------------------------
  // Pair index of (low, high) for low < high, and 28 + i/2 on the diagonal.
  function automatic logic [4:0] entry_address(input logic [2:0] i, input logic [2:0] j);
    logic [2:0] low;
    logic [2:0] high;
    logic [4:0] base;
    low  = (i < j) ? i : j;
    high = (i < j) ? j : i;
    case (low)
      3'd0:    base = 5'd0;
      3'd1:    base = 5'd7;
      3'd2:    base = 5'd13;
      3'd3:    base = 5'd18;
      3'd4:    base = 5'd22;
      3'd5:    base = 5'd25;
      default: base = 5'd27;
    endcase
    if (i == j) begin
      return 5'd28 + {3'd0, i[2:1]};
    end
    return base + {2'd0, high} - {2'd0, low} - 5'd1;
  endfunction

  // Bank within the pair: 0 below the diagonal, 1 above, i[0] on it
  function automatic logic entry_bank(input logic [2:0] i, input logic [2:0] j);
    if (i == j) begin
      return i[0];
    end
    return i < j;
  endfunction

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic        read_valid_1;
  logic [2:0]  read_row_1;
  logic [2:0]  read_col_1;
  logic        read_kind_1;
  logic [6:0]  read_address;
  logic [3:0]  read_enable;
  logic [1:0]  read_bank_1;
  logic        read_valid_2;
  logic [2:0]  read_row_2;
  logic [2:0]  read_col_2;
  logic        read_kind_2;
  logic [1:0]  read_bank_2;
  logic [63:0] bank_rdata [4];
  logic [63:0] read_word_next;
  logic [1:0]  read_bank_0;

  assign read_bank_0 = {ctx[2], entry_bank(rd_i, rd_j)};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      rd_valid     <= 1'b0;
      rd_sigma     <= 1'b0;
      read_enable  <= 4'd0;
    end else begin
      read_valid_1 <= rd_req;
      read_valid_2 <= read_valid_1;
      rd_valid     <= read_valid_2;
      rd_sigma     <= read_valid_2 & ~read_kind_2;
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= rd_req & ~reinit & (read_bank_0 == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      read_address <= {ctx[1:0], entry_address(rd_i, rd_j)};
      read_row_1   <= rd_i;
      read_col_1   <= rd_j;
      read_kind_1  <= rd_kind;
      read_bank_1  <= read_bank_0;
    end
    if (read_valid_1) begin
      read_row_2  <= read_row_1;
      read_col_2  <= read_col_1;
      read_kind_2 <= read_kind_1;
      read_bank_2 <= read_bank_1;
    end
    if (read_valid_2) begin
      rd_row  <= read_row_2;
      rd_col  <= read_col_2;
      rd_upd  <= read_kind_2;
      rd_word <= read_word_next;
    end
  end

  // A context waiting for re-initialization reads delta on the diagonal and zero elsewhere.
  always_comb begin
    if (reinit) begin
      read_word_next = '0;
      if (read_row_2 == read_col_2) begin
        read_word_next[27:0] = delta;
      end
    end else begin
      read_word_next = bank_rdata[read_bank_2];
    end
  end

  // --------------------------------------------------------------------------
  // Write stage, mirrored entries
  // --------------------------------------------------------------------------
  logic [6:0]  write_address;
  logic [3:0]  write_enable;
  logic [63:0] write_data_lower;
  logic [63:0] write_data_upper;
  logic [27:0] wr_im_conj;
  logic [1:0]  write_bank_0;

  assign wr_im_conj   = -wr_im;
  assign write_bank_0 = {ctx[2], entry_bank(wr_i, wr_j)};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable[b] <= wr_req & (b[1] == ctx[2]) & ((wr_i != wr_j) | (write_bank_0 == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req) begin
      write_address    <= {ctx[1:0], entry_address(wr_i, wr_j)};
      write_data_upper <= {wr_spare_ij, wr_im, wr_re};
      write_data_lower <= {wr_spare_ji, wr_im_conj, wr_re};
    end
  end

  // --------------------------------------------------------------------------
  // Banks: pair ctx[2], bank b at index {pair, b}
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_bank
    veq_matrix_bank u_bank (
      .clk   (clk),
      .ren   (read_enable[b]),
      .raddr (read_address),
      .rdata (bank_rdata[b]),
      .wen   (write_enable[b]),
      .waddr (write_address),
      .wdata ((b % 2 == 1) ? write_data_upper : write_data_lower)
    );
  end

endmodule
