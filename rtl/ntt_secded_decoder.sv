// Scratchpad word decoder: corrects a single error and gives the syndrome that classifies it.
module ntt_secded_decoder
  import ntt_secded_pkg::*;
(
  input  logic [WORD_W-1:0]  word,
  output logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] syndrome
);

  logic [DATA_W-1:0] flip;

  assign syndrome = check_bits(word[DATA_W-1:0]) ^ word[WORD_W-1:DATA_W];

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      flip[i] = (syndrome == H_COLUMNS[i*CHECK_W +: CHECK_W]);
    end
  end

  assign data = word[DATA_W-1:0] ^ flip;

endmodule
