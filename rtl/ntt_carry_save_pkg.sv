// Bits that can be nonzero in the rows of a carry-save reduction, for sparse pipeline registers.
package ntt_carry_save_pkg;

  localparam int MAX_ROWS = 40;
  localparam int MAX_WIDTH = 64;

  typedef logic [MAX_WIDTH-1:0] row_mask_t;
  typedef logic [MAX_ROWS-1:0][MAX_WIDTH-1:0] row_masks_t;

  // Row j of a product: bits LSB + j up to LSB + j + LENGTH - 1, cut to WIDTH bits.
  function automatic row_masks_t partial_product_masks(int count, int length, int width);
    row_masks_t masks;
    masks = '0;
    for (int row = 0; row < count; row++) begin
      for (int index = row; index < row + length && index < width; index++) begin
        masks[row][index] = 1'b1;
      end
    end
    return masks;
  endfunction

  // Follows ntt_carry_save level by level. A carry bit can only be set where two of the
  // three rows below it can be.
  function automatic row_masks_t reduce_masks(row_masks_t rows, int count, int result_rows, int width);
    row_masks_t next;
    row_mask_t  first;
    row_mask_t  second;
    row_mask_t  third;
    row_mask_t  keep;
    int         triples;
    keep = '0;
    for (int index = 0; index < width; index++) begin
      keep[index] = 1'b1;
    end
    while (count > result_rows) begin
      triples = count / 3;
      next = '0;
      for (int triple = 0; triple < triples; triple++) begin
        first = rows[3 * triple];
        second = rows[3 * triple + 1];
        third = rows[3 * triple + 2];
        next[2 * triple] = first | second | third;
        next[2 * triple + 1] = (((first & second) | (first & third) | (second & third)) << 1) & keep;
      end
      for (int index = 3 * triples; index < count; index++) begin
        next[index - triples] = rows[index];
      end
      rows = next;
      count = count - triples;
    end
    for (int index = count; index < MAX_ROWS; index++) begin
      rows[index] = '0;
    end
    return rows;
  endfunction

endpackage
