// Scratchpad word encoder: data with its Hsiao check bits on top.
module ntt_secded_encoder
  import ntt_secded_pkg::*;
(
  input  logic [DATA_W-1:0] data,
  output logic [WORD_W-1:0] word
);

  assign word = {check_bits(data), data};

endmodule
