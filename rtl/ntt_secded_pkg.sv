// Hsiao (39,32) single-error-correcting, double-error-detecting code of the scratchpad words.
package ntt_secded_pkg;

  localparam int DATA_W = 32;
  localparam int CHECK_W = 7;
  localparam int WORD_W = DATA_W + CHECK_W;

  // PARITY CHECK MATRIX
  // Data bit i takes the i-th weight-3 column in lexicographic order. Three columns are left out,
  // so that every check bit covers 13 or 14 data bits: {0,1,2}, {0,3,4} and {1,5,6}.
  localparam int SPARE_COLUMNS = 3;
  localparam logic [SPARE_COLUMNS*CHECK_W-1:0] SPARE = {7'b1100010, 7'b0011001, 7'b0000111};

  function automatic logic is_spare(logic [CHECK_W-1:0] column);
    logic found;
    found = 1'b0;
    for (int i = 0; i < SPARE_COLUMNS; i++) begin
      found = found | (column == SPARE[i*CHECK_W +: CHECK_W]);
    end
    return found;
  endfunction

  function automatic logic [DATA_W*CHECK_W-1:0] hsiao_columns();
    logic [DATA_W*CHECK_W-1:0] columns;
    logic [CHECK_W-1:0] column;
    int count;
    columns = '0;
    count = 0;
    for (int a = 0; a < CHECK_W; a++) begin
      for (int b = a + 1; b < CHECK_W; b++) begin
        for (int c = b + 1; c < CHECK_W; c++) begin
          column = CHECK_W'((1 << a) | (1 << b) | (1 << c));
          if (!is_spare(column) && count < DATA_W) begin
            columns[count*CHECK_W +: CHECK_W] = column;
            count++;
          end
        end
      end
    end
    return columns;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] H_COLUMNS = hsiao_columns();

  // SYNDROME CLASSES
  // A syndrome of weight 1 names a check bit and one of weight 3 a data bit, unless it is a
  // spare column. Every other nonzero syndrome is uncorrectable.
  function automatic logic [(1 << CHECK_W)-1:0] correctable_table();
    logic [(1 << CHECK_W)-1:0] table_bits;
    int weight;
    for (int syndrome = 0; syndrome < (1 << CHECK_W); syndrome++) begin
      weight = 0;
      for (int i = 0; i < CHECK_W; i++) begin
        weight += (syndrome >> i) & 1;
      end
      table_bits[syndrome] = (weight == 1) || ((weight == 3) && !is_spare(CHECK_W'(syndrome)));
    end
    return table_bits;
  endfunction

  localparam logic [(1 << CHECK_W)-1:0] CORRECTABLE = correctable_table();
  localparam logic [(1 << CHECK_W)-1:0] UNCORRECTABLE = ~CORRECTABLE & ~(1 << CHECK_W)'(1);

  function automatic logic is_corrected(logic [CHECK_W-1:0] syndrome);
    return CORRECTABLE[syndrome];
  endfunction

  function automatic logic is_uncorrectable(logic [CHECK_W-1:0] syndrome);
    return UNCORRECTABLE[syndrome];
  endfunction

  function automatic logic [CHECK_W-1:0] check_bits(logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      check = check ^ (H_COLUMNS[i*CHECK_W +: CHECK_W] & {CHECK_W{data[i]}});
    end
    return check;
  endfunction

  function automatic logic [CHECK_W-1:0] syndrome_of(logic [WORD_W-1:0] word);
    return check_bits(word[DATA_W-1:0]) ^ word[WORD_W-1:DATA_W];
  endfunction

endpackage
