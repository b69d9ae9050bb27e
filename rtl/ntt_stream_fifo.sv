// Stream buffer in flops, one clock gate per entry so that only the written entry is clocked.
module ntt_stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit WRITE_AHEAD = 1'b0,                  // write the free entry in every cycle
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [DEPTH-1:0]     entry_clk;

  // POINTERS
  // The push may arrive late, so the neighbours of the count are formed ahead of it.
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count_up;
      end else if (!push && pop) begin
        count <= count_down;
      end
    end
  end

  // STORAGE
  // With WRITE_AHEAD the entry under the write pointer takes the input in every cycle, whether
  // it is valid or not, so the push only moves the pointer and stays off the gate enables.
  // That entry must then always be free: the buffer holds at most DEPTH - 1 beats.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ntt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push | WRITE_AHEAD) & (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[i]) begin
      word_q <= push_data;
    end

    assign storage[i] = word_q;
  end

  assign head = storage[read_pointer];

  // A random start state means nothing to the checks below, so they begin once a reset has
  // been seen. The flag loads nothing else and is removed by synthesis.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(push && !pop && count == COUNT_W'(DEPTH - int'(WRITE_AHEAD)))) else $error("push into a full buffer");
      assert (!(pop && count == '0)) else $error("pop from an empty buffer");
    end
  end

endmodule
