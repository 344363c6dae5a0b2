// ----------------------------------------------------------------------------
// veq_csa_tree.sv : carry-save reduction of summand rows
// ----------------------------------------------------------------------------

module veq_csa_tree #(
  parameter int WIDTH    = 28,
  parameter int ROWS_IN  = 9,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // --------------------------------------------------------------------------
  // Levels of 3:2 compressors
  // --------------------------------------------------------------------------

  localparam int LEVELS    = veq_arith_pkg::level_count(ROWS_IN, ROWS_OUT);
  localparam int ROWS_LAST = veq_arith_pkg::rows_after(ROWS_IN, LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = veq_arith_pkg::rows_after(ROWS_IN, level);

    logic [ROWS-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows_in;
    end else begin : g_reduce
      localparam int ABOVE  = veq_arith_pkg::rows_after(ROWS_IN, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output rows
  // --------------------------------------------------------------------------

  for (genvar out = 0; out < ROWS_OUT; out++) begin : g_out
    if (out < ROWS_LAST) begin : g_row
      assign rows_out[out] = g_level[LEVELS].row[out];
    end else begin : g_zero
      assign rows_out[out] = '0;
    end
  end

endmodule
