// The entry's read switch, copied out of the entry, with every lane checked against the bank that it selects.
module read_switch_check
  import ntt_pkg::*;
(
  input  logic                         clk,
  input  logic [BANKS*BANK_WORD_W-1:0] read_data_q,
  input  logic [LANES*BANKS-1:0]       read_select_q
);

  logic [LANES*BANK_WORD_W-1:0] switch_q;

  ntt_read_switch u_switch (
    .select_clk    (clk),
    .read_data_q   (read_data_q),
    .read_select_q (read_select_q),
    .switch_word   (switch_q)
  );

  // INPUTS AT THE LAST EDGE
  logic                         checked = 1'b0;
  logic [BANKS*BANK_WORD_W-1:0] data_before;
  logic [LANES*BANKS-1:0]       select_before;

  always_ff @(posedge clk) begin
    checked <= 1'b1;
    data_before <= read_data_q;
    select_before <= read_select_q;
  end

  // EVERY LANE FROM EVERY BANK
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0]       select;
    logic [BANK_WORD_W-1:0] word;

    assign select = select_before[lane*BANKS +: BANKS];
    assign word = switch_q[lane*BANK_WORD_W +: BANK_WORD_W];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always_comb begin
        if (checked && select == (BANKS'(1) << bank)) begin
          bank_word : assert (word == data_before[bank*BANK_WORD_W +: BANK_WORD_W]);
        end
      end
    end

    always_comb begin
      if (checked && select == '0) begin
        no_bank : assert (word == '0);
      end
    end
  end
endmodule
