// Wrapper of the delay line register file, with enables gated by the hold and a read capture register that the hold does not stop.
module ntt_ram_delay #(
  parameter logic [63:0] READ_MASK = '1     // bits that the reader uses
) (
  input  logic        clk,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_active;
  logic        read_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data;                  // bits outside READ_MASK unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_active = write_enable & advance & ~scan_en;
  assign read_active = read_enable & advance & ~scan_en;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_active),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_active),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // READ CAPTURE
  // The macro's read data are valid only in the cycle after an enabled read. A read
  // issued just before a hold is caught in the capture register, which the hold does not
  // stop, and the pipeline register takes it from there when the engine advances again.
  logic read_issued;
  logic capture_clk;
  logic pipeline_clk;

  always_ff @(posedge clk) begin
    read_issued <= read_active;
  end

  ntt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  ntt_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  for (genvar index = 0; index < 64; index++) begin : g_bit
    if (READ_MASK[index]) begin : g_read
      logic captured;

      always_ff @(posedge capture_clk) begin
        captured <= macro_data[index];
      end

      always_ff @(posedge pipeline_clk) begin
        read_data[index] <= read_issued ? macro_data[index] : captured;
      end
    end else begin : g_unread
      assign read_data[index] = 1'b0;
    end
  end

endmodule
