// Scratchpad word correction: flips the data bit that a registered syndrome names.
module ntt_secded_decoder
  import ntt_secded_pkg::*;
#(
  parameter int WIDTH = DATA_W                       // low data bits that are corrected
) (
  input  logic [WIDTH-1:0]   data_in,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [WIDTH-1:0]   data
);

  logic [WIDTH-1:0] flip;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      flip[i] = (syndrome == H_COLUMNS[i*CHECK_W +: CHECK_W]);
    end
  end

  assign data = data_in ^ flip;

endmodule
