// Carry-save reduction of a set of rows to fewer rows with the same sum modulo 2^WIDTH.
module ntt_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int RESULT_ROWS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] result [RESULT_ROWS]
);

  // LEVEL SIZES
  // Each level turns every group of three rows into a sum and a carry row and passes the
  // rows left over, so a level of n rows gives n - n / 3.
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > RESULT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (RESULT_ROWS < 2 || ROWS < RESULT_ROWS) begin : g_size_check
    $error("ntt_carry_save reduces %0d rows to %0d", ROWS, RESULT_ROWS);
  end

  // FULL ADDER LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_adders
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int TRIPLES = PREVIOUS / 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;        // the top carry leaves the word

        assign first = g_level[level-1].row[3 * triple];
        assign second = g_level[level-1].row[3 * triple + 1];
        assign third = g_level[level-1].row[3 * triple + 2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign row[2 * triple] = first ^ second ^ third;
        assign row[2 * triple + 1] = {majority, 1'b0};
      end

      for (genvar index = 3 * TRIPLES; index < PREVIOUS; index++) begin : g_pass
        assign row[index - TRIPLES] = g_level[level-1].row[index];
      end
    end
  end

  // RESULT
  for (genvar index = 0; index < RESULT_ROWS; index++) begin : g_result
    if (index < rows_at(LEVELS)) begin : g_row
      assign result[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign result[index] = '0;
    end
  end

endmodule
