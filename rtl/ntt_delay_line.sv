// Delay of a 64-bit word stream by a set number of advance cycles in a two-port register file.
module ntt_delay_line #(
  parameter logic [63:0] READ_MASK = '1     // bits that the reader uses
) (
  input  logic        clk,
  input  logic        enable,        // advance or reset
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        run,
  input  logic [5:0]  read_lag,      // delay minus two
  input  logic [63:0] data_in,       // from a register
  output logic [63:0] data_out
);

  logic       pointer_clk;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;

  ntt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // The word written at the edge after data_in is read read_lag cycles later and
  // captured one cycle after that. A lag of zero would read the word being written.
  assign read_pointer = write_pointer - read_lag;

  ntt_ram_delay #(
    .READ_MASK (READ_MASK)
  ) u_ram (
    .clk           (clk),
    .advance       (advance),
    .scan_en       (scan_en),
    .write_enable  (run),
    .write_address (write_pointer),
    .write_data    (data_in),
    .read_enable   (run),
    .read_address  (read_pointer),
    .read_data     (data_out)
  );

endmodule
