// Shifts random bits into every scan input for as many cycles as the longest chain allows, and logs both ends.
`timescale 1ns / 10ps

module scan_shift_tb;

  `include "scan_setup.svh"

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;
  int               trace;
  string            trace_file;

  `SCAN_DUT

  always #5 clk = ~clk;

  // Inputs change and outputs are read at the falling edge, half a period from the shift edge.
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "no +trace=FILE");
    end
    trace = $fopen(trace_file, "w");
    for (int bit_index = 0; bit_index < PORTS; bit_index++) begin
      scan_in[bit_index] = $urandom_range(1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      for (int bit_index = 0; bit_index < PORTS; bit_index++) begin
        scan_in[bit_index] = $urandom_range(1);
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
