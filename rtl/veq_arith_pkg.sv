// ----------------------------------------------------------------------------
// veq_arith_pkg.sv : tap array constants and carry-save reduction plan
// ----------------------------------------------------------------------------

package veq_arith_pkg;

  // --------------------------------------------------------------------------
  // Correction row
  // --------------------------------------------------------------------------

  // The correction row of an output holds the sign offsets of its 96 digit rows, half an output LSB
  // for the rounding, and the +1 of every negated row. The last part is at most 16 * 1365, so the
  // row always keeps the upper bits of the offset and only its low half is stored.
  localparam logic [27:0] ROW_OFFSET = 28'(512 - 16 * 4096 * 1365);

  // --------------------------------------------------------------------------
  // Reduction plan
  // --------------------------------------------------------------------------

  localparam int MAX_ROWS  = 128;
  localparam int MAX_WIDTH = 32;

  typedef logic [MAX_ROWS-1:0][MAX_WIDTH-1:0] row_masks_t;

  // Each level replaces every group of three rows by a sum row and a carry row
  function automatic int rows_after(int rows_in, int levels);
    int rows;
    rows = rows_in;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count(int rows_in, int rows_out);
    int levels;
    int rows;
    levels = 0;
    rows   = rows_in;
    while (rows > rows_out) begin
      rows   = rows - rows / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Bits that can be nonzero after the reduction, given those of the input rows
  function automatic row_masks_t reduce_masks(row_masks_t masks_in, int rows_in, int rows_out, int width);
    row_masks_t               masks;
    row_masks_t               next;
    logic [MAX_WIDTH-1:0]     word;
    int                       rows;
    int                       groups;
    masks = masks_in;
    rows  = rows_in;
    word  = (MAX_WIDTH'(1) << width) - 1;
    while (rows > rows_out) begin
      groups = rows / 3;
      next   = '0;
      for (int group = 0; group < groups; group++) begin
        next[2*group]   = masks[3*group] | masks[3*group+1] | masks[3*group+2];
        next[2*group+1] = ((masks[3*group] & masks[3*group+1]) | (masks[3*group] & masks[3*group+2]) |
                           (masks[3*group+1] & masks[3*group+2])) << 1 & word;
      end
      for (int rest = 0; rest < rows % 3; rest++) begin
        next[2*groups+rest] = masks[3*groups+rest];
      end
      masks = next;
      rows  = rows - groups;
    end
    return masks;
  endfunction

endpackage
