// Scratchpad bank with its bank-side station: registered port, hold-gated enable and read capture.
module ntt_ram_bank
  import ntt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,          // second stage of the top's reset pipeline
  input  logic                   advance,        // second stage of the advance pipeline
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   write,
  input  logic [BANK_ADDR_W-1:0] address,
  input  logic [BANK_WORD_W-1:0] write_data,
  output logic [BANK_WORD_W-1:0] read_data
);

  logic                    reset_n_local;
  logic                    advance_local;
  logic                    port_clk;
  logic                    enable_q;
  logic                    write_q;
  logic [BANK_ADDR_W-1:0]  address_q;
  logic [COEF_W-1:0]       write_data_q;         // bits 31:28 of a word are always zero
  logic [BANK_CHECK_W-1:0] write_check_q;
  logic                    macro_enable;
  logic [BANK_WORD_W-1:0]  macro_data;
  logic                    read_issued;
  logic                    capture_clk;
  logic [BANK_WORD_W-1:0]  captured;
  logic [BANK_WORD_W-1:0]  read_word;
  logic                    pipeline_clk;

  // LOCAL RESET AND ADVANCE
  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_local) begin
      advance_local <= 1'b0;
    end else begin
      advance_local <= advance;
    end
  end

  // BANK-SIDE PORT REGISTERS
  ntt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (advance_local | ~reset_n_local),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!reset_n_local) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
  end

  always_ff @(posedge port_clk) begin
    address_q <= address;
    write_data_q <= write_data[COEF_W-1:0];
    write_check_q <= write_data[BANK_WORD_W-1:BANK_DATA_W];
  end

  // MACRO
  // The port registers hold through a hold, so the macro is enabled only in advance cycles.
  assign macro_enable = enable_q & advance_local & ~scan_en;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   ({write_check_q, BANK_DATA_W'(write_data_q)}),
    .rd_out  (macro_data)
  );

  // READ CAPTURE
  // The macro's read data are valid only in the cycle after an enabled read. A read issued
  // just before a hold is kept in the capture register, which the hold does not stop, and the
  // read register below takes it when the engine advances again.
  always_ff @(posedge clk) begin
    read_issued <= macro_enable & ~write_q;
  end

  ntt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= macro_data;
  end

  assign read_word = read_issued ? macro_data : captured;

  // READ REGISTER
  ntt_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance_local | ~reset_n_local),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    read_data <= read_word;
  end

endmodule
