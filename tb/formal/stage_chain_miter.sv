// The four stage pairs chained as in the top, beside four changed copies, with records and data path controls compared.
module stage_chain_miter
  import ntt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,
  input  logic [CHAIN_W-1:0]           chain_in,
  input  logic [TWID_BUS_W-1:0]        twid_in,
  input  logic [SCAN_CHAINS_STAGE-1:0] scan_in
);

  localparam int RECORD_W = CHAIN_W - CHAIN_Q_LSB;
  localparam logic [RECORD_W-1:0] START_MASK = RECORD_W'(1) << (CHAIN_BLOCK_START - CHAIN_Q_LSB);

  logic [CHAIN_W-1:0] chain_original [5];
  logic [CHAIN_W-1:0] chain_changed [5];

  assign chain_original[0] = chain_in;
  assign chain_changed[0] = chain_in;

  // RESET
  // The first reset lasts five cycles, so that the clock gates have opened for it and the
  // registers without reset have taken values from reset ones. Checks start two cycles later.
  logic [2:0] startup = '0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (startup != 3'd7) begin
      startup <= startup + 3'd1;
    end
  end

  always_comb begin
    if (startup < 3'd5) begin
      assume (!rst_n);
    end
  end

  assign checks_armed = startup == 3'd7;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCAN_CHAINS_STAGE-1:0] scan_out [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [RECORD_W-1:0]          record [2];

    ntt_stage_pair u_original (
      .clk       (clk),
      .rst_n     (rst_n),
      .advance   (advance),
      .position  (2'(pair)),
      .chain_in  (chain_original[pair]),
      .chain_out (chain_original[pair + 1]),
      .twid_in   (twid_in),
      .scan_en   (1'b0),
      .scan_in   (scan_in),
      .scan_out  (scan_out[0])
    );

    ntt_stage_pair_changed u_changed (
      .clk       (clk),
      .rst_n     (rst_n),
      .advance   (advance),
      .position  (2'(pair)),
      .chain_in  (chain_changed[pair]),
      .chain_out (chain_changed[pair + 1]),
      .twid_in   (twid_in),
      .scan_en   (1'b0),
      .scan_in   (scan_in),
      .scan_out  (scan_out[1])
    );

    assign record[0] = chain_original[pair + 1][CHAIN_W-1:CHAIN_Q_LSB];
    assign record[1] = chain_changed[pair + 1][CHAIN_W-1:CHAIN_Q_LSB];

    // OUTPUT RECORDS AND DATA PATH CONTROLS
    // The lanes are left out. They see the controls checked here.
    always_comb begin
      if (checks_armed) begin
`ifdef STRICT
        assert (record[0] == record[1]);
`else
        assert ((record[0] | START_MASK) == (record[1] | START_MASK));
        assert ((record[0] == record[1]) || (record[0] == '0));
`endif
        assert (!u_original.aligned || (u_original.beat == u_changed.beat));
        assert (u_original.second_active == u_changed.second_active);
        assert (u_original.second_inverse == u_changed.second_inverse);
        assert (u_original.second_q == u_changed.second_q);
      end
    end

    // INDUCTIVE INVARIANT
    // Until a pair has taken a block start its records are zero, and its changed copy may have
    // taken starts of zero records only. From its first start on, both copies count alike.
    logic start_original;

    assign start_original = u_original.record_q[CHAIN_BLOCK_START - CHAIN_Q_LSB];

    always_comb begin
      if (checks_armed) begin
        assert (u_original.reset_n_q == g_pair[0].u_original.reset_n_q);
        assert (u_changed.reset_n_q == g_pair[0].u_original.reset_n_q);
        assert (u_original.advance_q == g_pair[0].u_original.advance_q);
        assert (u_changed.advance_q == g_pair[0].u_original.advance_q);
        assert (u_original.aligned || ((u_original.record_current == '0) && (u_original.record_previous == '0)));
        assert (u_original.aligned || ((u_changed.record_current | START_MASK) == START_MASK));
        assert (u_original.aligned || ((u_changed.record_previous | START_MASK) == START_MASK));
        assert (!u_original.aligned || (u_original.beat_count == u_changed.beat_count));
        assert (!u_original.aligned || (u_original.record_current == u_changed.record_current));
        assert ((u_original.record_previous | START_MASK) == (u_changed.record_previous | START_MASK));
        assert ((u_original.record_q == u_changed.record_q) || ((u_original.record_q == '0) && (u_changed.record_q == START_MASK)));
        assert ((u_original.record_q == u_changed.record_q) || !u_original.aligned);
        assert (!record[0][CHAIN_BLOCK_START - CHAIN_Q_LSB] || u_original.aligned);
      end
    end

    if (pair > 0) begin : g_upstream
      always_comb begin
        if (checks_armed) begin
          assert (!(u_original.aligned || start_original) || g_pair[pair - 1].u_original.aligned);
        end
      end
    end
  end

endmodule
