// Stage pair of the NTT chain: two butterfly stages, their twiddle pages and the exchange towards the next pair.
module ntt_stage_pair
  import ntt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,
  input  logic [1:0]                   position,
  input  logic [CHAIN_W-1:0]           chain_in,
  output logic [CHAIN_W-1:0]           chain_out,
  input  logic [TWID_BUS_W-1:0]        twid_in,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_STAGE-1:0] scan_in,     // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_STAGE-1:0] scan_out
);

  localparam int LANES_W = LANES * COEF_W;
  localparam int RECORD_W = CHAIN_W - CHAIN_Q_LSB;  // per-block sideband, q upwards
  localparam int ADVANCE_COPIES = 4;
  localparam int BEAT_W = PHASE_W;

  // STRUCTURAL LATENCIES
  // Input register to output register: two butterflies, then for positions 0 to 2 the
  // short exchange (delay 2^p and its register), the long exchange (delay 32/2^p and the
  // switch register) and the output register. At BUTTERFLIES = 1 the short exchange sits
  // between the two stages at every position, and the long exchange delays 64/2^p.
  function automatic int short_latency(int pair);
    return 1 + (1 << pair);
  endfunction

  function automatic int structural_latency(int pair);
    if (BUTTERFLIES == 1) begin
      return 2 * BFLY_LATENCY + short_latency(pair) + ((pair == 3) ? 0 : 1 + (64 >> pair)) + 1;
    end
    if (pair == 3) begin
      return 2 * BFLY_LATENCY + 1;
    end
    return 2 * BFLY_LATENCY + (1 + (1 << pair)) + (1 + (32 >> pair)) + 1;
  endfunction

  function automatic int input_time(int pair);
    int time_of_input;
    time_of_input = 1;
    for (int earlier = 0; earlier < pair; earlier++) begin
      time_of_input += PAIR_LATENCY[earlier] + 1;
    end
    return time_of_input;
  endfunction

  // The butterfly takes its twiddle two cycles after its operands, and the page read
  // lands in the capture register one cycle after the read, so a stage reads one cycle
  // after its operands are in its input register.
  localparam int TWIDDLE_LEAD = 1;

  if (BUTTERFLIES == 2) begin : g_schedule_check
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      if (PAIR_LATENCY[pair] != structural_latency(pair)) begin : g_latency
        $error("PAIR_LATENCY[%0d] is %0d, the pipeline gives %0d", pair, PAIR_LATENCY[pair], structural_latency(pair));
      end
      if (TWID_READ_OFFSET[2 * pair] != input_time(pair) + TWIDDLE_LEAD) begin : g_first_read
        $error("TWID_READ_OFFSET[%0d] is %0d, the pipeline gives %0d", 2 * pair, TWID_READ_OFFSET[2 * pair], input_time(pair) + TWIDDLE_LEAD);
      end
      if (TWID_READ_OFFSET[2 * pair + 1] != input_time(pair) + BFLY_LATENCY + TWIDDLE_LEAD) begin : g_second_read
        $error("TWID_READ_OFFSET[%0d] is %0d, the pipeline gives %0d", 2 * pair + 1, TWID_READ_OFFSET[2 * pair + 1], input_time(pair) + BFLY_LATENCY + TWIDDLE_LEAD);
      end
    end
    if (CHAIN_EXIT_LATENCY != input_time(3) + PAIR_LATENCY[3]) begin : g_exit
      $error("CHAIN_EXIT_LATENCY is %0d, the pipeline gives %0d", CHAIN_EXIT_LATENCY, input_time(3) + PAIR_LATENCY[3]);
    end
  end else begin : g_schedule_check_one
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      localparam int SECOND_READ = input_time(pair) + BFLY_LATENCY + short_latency(pair) + TWIDDLE_LEAD;
      if (PAIR_LATENCY[pair] != structural_latency(pair)) begin : g_latency
        $error("PAIR_LATENCY[%0d] is %0d, the pipeline gives %0d", pair, PAIR_LATENCY[pair], structural_latency(pair));
      end
      if (TWID_READ_OFFSET[2 * pair] != input_time(pair) + TWIDDLE_LEAD) begin : g_first_read
        $error("TWID_READ_OFFSET[%0d] is %0d, the pipeline gives %0d", 2 * pair, TWID_READ_OFFSET[2 * pair], input_time(pair) + TWIDDLE_LEAD);
      end
      if (TWID_READ_OFFSET[2 * pair + 1] != SECOND_READ) begin : g_second_read
        $error("TWID_READ_OFFSET[%0d] is %0d, the pipeline gives %0d", 2 * pair + 1, TWID_READ_OFFSET[2 * pair + 1], SECOND_READ);
      end
    end
    if (CHAIN_EXIT_LATENCY != input_time(3) + PAIR_LATENCY[3]) begin : g_exit
      $error("CHAIN_EXIT_LATENCY is %0d, the pipeline gives %0d", CHAIN_EXIT_LATENCY, input_time(3) + PAIR_LATENCY[3]);
    end
  end

  // RESET AND HOLD REGISTERS
  logic                      reset_n_q;
  logic                      reset;
  logic [ADVANCE_COPIES-1:0] advance_q;         // equal copies, one per clock gate group
  logic [ADVANCE_COPIES-1:0] gate_enable;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    advance_q <= {ADVANCE_COPIES{advance}};
  end

  assign reset = ~reset_n_q;
  assign gate_enable = advance_q | {ADVANCE_COPIES{reset}};
  assign scan_out = '0;

  // CLOCKS
  logic input_clk;
  logic twiddle_clk;
  logic control_clk;
  logic output_clk;

  ntt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  ntt_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gclk        (twiddle_clk)
  );

  ntt_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  ntt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // INPUT REGISTERS
  logic [LANES_W-1:0]    lanes_q;
  logic [RECORD_W-1:0]   record_q;
  logic [TWID_BUS_W-1:0] twiddle_q;

  always_ff @(posedge input_clk) begin
    lanes_q <= chain_in[LANES_W-1:0];
    if (reset) begin
      record_q <= '0;
    end else begin
      record_q <= chain_in[CHAIN_W-1:CHAIN_Q_LSB];
    end
  end

  always_ff @(posedge twiddle_clk) begin
    twiddle_q[TWID_STEP_W-1:0] <= twid_in[TWID_STEP_W-1:0];
    if (reset) begin
      twiddle_q[TWID_BUS_W-1:TWID_STEP_W] <= '0;
    end else begin
      twiddle_q[TWID_BUS_W-1:TWID_STEP_W] <= twid_in[TWID_BUS_W-1:TWID_STEP_W];
    end
  end

  // Record field positions, counted from q.
  localparam int FIELD_BLOCK_START = CHAIN_BLOCK_START - CHAIN_Q_LSB;
  localparam int FIELD_INVERSE = CHAIN_INVERSE - CHAIN_Q_LSB;
  localparam int FIELD_MODE = CHAIN_MODE_LSB - CHAIN_Q_LSB;

  // BEAT INDEX AT THE INPUT REGISTER
  logic [BEAT_W-1:0] beat_count;
  logic [BEAT_W-1:0] beat;

  assign beat = record_q[FIELD_BLOCK_START] ? '0 : beat_count;

  // Block starts leave the pair only once its beat index has been aligned to one.
  logic aligned;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      beat_count <= '0;
      aligned <= 1'b0;
    end else begin
      beat_count <= beat + BEAT_W'(1);
      aligned <= aligned | record_q[FIELD_BLOCK_START];
    end
  end

  // BLOCK RECORDS
  // The sideband is constant over a block, so the pair keeps the records of the block in
  // its input register and of the one before, and looks up the record of a beat that
  // entered k cycles ago from the current beat index.
  logic [RECORD_W-1:0] record_current;
  logic [RECORD_W-1:0] record_previous;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      record_current <= '0;
      record_previous <= '0;
    end else if (record_q[FIELD_BLOCK_START]) begin
      record_current <= record_q;
      record_previous <= record_current;
    end
  end

  function automatic logic [RECORD_W-1:0] record_before(logic [BEAT_W-1:0] beat_now, logic [RECORD_W-1:0] current,
                                                       logic [RECORD_W-1:0] previous, logic [BEAT_W-1:0] cycles);
    if (beat_now >= cycles || beat_now == '0) begin
      return current;
    end
    return previous;
  endfunction

  // FIRST STAGE
  // Each butterfly keeps its own registered one-hot copy of the strap's stage select, so
  // that the mode bit reaches its first stage without a tree from one strap register.
  logic [3:0]                         first_mode;
  logic [BUTTERFLIES*TWID_PAIR_W-1:0] first_twiddle;
  logic [BUTTERFLIES*TWID_PAIR_W-1:0] second_twiddle;
  logic [LANES_W-1:0]                 first_lanes;

  for (genvar stage = 0; stage < 4; stage++) begin : g_first_mode
    assign first_mode[stage] = record_q[FIELD_MODE + 2 * stage];
  end

  for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_first
    logic [3:0] select;
    logic       active;

    always_ff @(posedge clk) begin
      select <= 4'b0001 << position;
    end

    assign active = |(select & first_mode);

    ntt_butterfly u_butterfly (
      .clk     (clk),
      .enable  (gate_enable[1]),
      .scan_en (scan_en),
      .a       (lanes_q[2 * butterfly * COEF_W +: COEF_W]),
      .b       (lanes_q[(2 * butterfly + 1) * COEF_W +: COEF_W]),
      .q       (record_q[COEF_W-1:0]),
      .active  (active),
      .inverse (record_q[FIELD_INVERSE]),
      .twiddle (first_twiddle[butterfly * TWID_PAIR_W +: TWID_PAIR_W]),
      .x       (first_lanes[2 * butterfly * COEF_W +: COEF_W]),
      .y       (first_lanes[(2 * butterfly + 1) * COEF_W +: COEF_W])
    );
  end

  // SECOND STAGE
  // The mode, direction and modulus of the beat that leaves the first stage next are
  // looked up from the block records and registered.
  logic [1:0]          second_strap;
  logic [RECORD_W-1:0] second_record;
  logic [STAGES-1:0]   second_mode;
  logic                second_active;
  logic                second_inverse;
  logic [COEF_W-1:0]   second_q;
  logic [LANES_W-1:0]  second_in;
  logic [LANES_W-1:0]  second_lanes;
  logic [BEAT_W-1:0]   second_beat;

  always_ff @(posedge clk) begin
    second_strap <= position;
  end

  if (BUTTERFLIES == 2) begin : g_second_lookup
    assign second_record = record_before(beat, record_current, record_previous, BEAT_W'(BFLY_LATENCY - 1));
  end else begin : g_second_lookup_one
    // The short exchange lies between the stages, so the lag depends on the position.
    logic [BEAT_W-1:0] second_lag;          // input register to the second stage, minus one

    always_comb begin
      case (second_strap)
        2'd0: second_lag = BEAT_W'(BFLY_LATENCY + short_latency(0) - 1);
        2'd1: second_lag = BEAT_W'(BFLY_LATENCY + short_latency(1) - 1);
        2'd2: second_lag = BEAT_W'(BFLY_LATENCY + short_latency(2) - 1);
        default: second_lag = BEAT_W'(BFLY_LATENCY + short_latency(3) - 1);
      endcase
    end

    assign second_record = record_before(beat, record_current, record_previous, second_lag);
    assign second_beat = beat - second_lag - BEAT_W'(1);
  end

  assign second_mode = second_record[FIELD_MODE +: STAGES];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      second_active <= 1'b0;
      second_inverse <= 1'b0;
    end else begin
      second_active <= second_mode[{second_strap, 1'b1}];
      second_inverse <= second_record[FIELD_INVERSE];
    end
    second_q <= second_record[COEF_W-1:0];
  end

  if (BUTTERFLIES == 2) begin : g_second_beat
    assign second_beat = beat - BEAT_W'(BFLY_LATENCY);
  end

  // Lanes 1 and 2 change places between the stages.
  if (BUTTERFLIES == 2) begin : g_lane_swap
    assign second_in = {first_lanes[3 * COEF_W +: COEF_W], first_lanes[COEF_W +: COEF_W], first_lanes[2 * COEF_W +: COEF_W], first_lanes[0 +: COEF_W]};
  end else begin : g_short_exchange
    // Lane bit 0 changes places with beat bit p in flops: lane 1 is delayed 2^p beats before
    // the switch and lane 0 after it.
    localparam int SHORT_DEPTH = 8;
    logic                 short_clk;
    logic [1:0]           short_strap;
    logic [2:0]           short_tap;          // delay minus one
    logic [BEAT_W-1:0]    first_beat_out;     // beat index of first_lanes
    logic                 short_swap;
    logic [COEF_W-1:0]    upper_delay [SHORT_DEPTH];
    logic [COEF_W-1:0]    lower_delay [SHORT_DEPTH];
    logic [COEF_W-1:0]    upper_tap;
    logic [COEF_W-1:0]    lower_next;
    logic [COEF_W-1:0]    upper_next;
    logic [2*COEF_W-1:0]  short_lanes;

    ntt_clock_gate u_short_gate (
      .clk         (clk),
      .enable      (gate_enable[1]),
      .test_enable (scan_en),
      .gclk        (short_clk)
    );

    always_ff @(posedge clk) begin
      short_strap <= position;
    end

    assign short_tap = 3'((1 << short_strap) - 1);
    assign first_beat_out = beat - BEAT_W'(BFLY_LATENCY);
    assign short_swap = first_beat_out[{1'b0, short_strap}];
    assign upper_tap = upper_delay[short_tap];
    assign lower_next = short_swap ? upper_tap : first_lanes[0 +: COEF_W];
    assign upper_next = short_swap ? first_lanes[0 +: COEF_W] : upper_tap;

    always_ff @(posedge short_clk) begin
      upper_delay[0] <= first_lanes[COEF_W +: COEF_W];
      lower_delay[0] <= lower_next;
      for (int depth = 1; depth < SHORT_DEPTH; depth++) begin
        upper_delay[depth] <= upper_delay[depth-1];
        lower_delay[depth] <= lower_delay[depth-1];
      end
      short_lanes <= {upper_next, lower_delay[short_tap]};
    end

    assign second_in = short_lanes;
  end

  for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_second
    ntt_butterfly u_butterfly (
      .clk     (clk),
      .enable  (gate_enable[2]),
      .scan_en (scan_en),
      .a       (second_in[2 * butterfly * COEF_W +: COEF_W]),
      .b       (second_in[(2 * butterfly + 1) * COEF_W +: COEF_W]),
      .q       (second_q),
      .active  (second_active),
      .inverse (second_inverse),
      .twiddle (second_twiddle[butterfly * TWID_PAIR_W +: TWID_PAIR_W]),
      .x       (second_lanes[2 * butterfly * COEF_W +: COEF_W]),
      .y       (second_lanes[(2 * butterfly + 1) * COEF_W +: COEF_W])
    );
  end

  // TWIDDLE PAGES
  ntt_twiddle_pages u_pages (
    .clk            (clk),
    .enable         (gate_enable[3]),
    .reset          (reset),
    .advance        (advance_q[3]),
    .scan_en        (scan_en),
    .position       (position),
    .twiddle_bus    (twiddle_q),
    .first_beat     (beat),
    .first_inverse  (record_q[FIELD_INVERSE]),
    .second_beat    (second_beat),
    .second_inverse (second_inverse),
    .first_twiddle  (first_twiddle),
    .second_twiddle (second_twiddle)
  );

  // EXCHANGE TOWARDS THE NEXT PAIR
  logic [LANES_W-1:0] exchange_lanes;

  if (BUTTERFLIES == 2) begin : g_exchange
    ntt_lane_exchange u_exchange (
      .clk       (clk),
      .enable    (gate_enable[3]),
      .reset     (reset),
      .advance   (advance_q[3]),
      .scan_en   (scan_en),
      .position  (position),
      .beat      (beat - BEAT_W'(2 * BFLY_LATENCY)),
      .lanes_in  (second_lanes),
      .lanes_out (exchange_lanes)
    );
  end else begin : g_exchange_one
    // Lane bit 0 changes places with beat bit 6-p through the two register files: lane 1 is
    // delayed 64/2^p beats before the switch and lane 0 after it. The last pair does no
    // exchange here, and its files are never enabled.
    localparam logic [63:0] LINE_MASK = {{64 - COEF_W{1'b0}}, {COEF_W{1'b1}}};
    logic              switch_clk;
    logic [1:0]        long_strap;
    logic [5:0]        long_lag;             // delay minus two
    logic              run;
    logic [BEAT_W-1:0] second_beat_out;      // beat index of second_lanes
    logic              long_swap;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]       long_upper_word;      // bits 63:28 unused
    logic [63:0]       long_lower_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [COEF_W-1:0] long_upper;
    logic [COEF_W-1:0] switch_lower;
    logic [COEF_W-1:0] switch_upper;

    ntt_clock_gate u_switch_gate (
      .clk         (clk),
      .enable      (gate_enable[3]),
      .test_enable (scan_en),
      .gclk        (switch_clk)
    );

    always_ff @(posedge clk) begin
      long_strap <= position;
    end

    always_comb begin
      case (long_strap)
        2'd0: long_lag = 6'd62;
        2'd1: long_lag = 6'd30;
        default: long_lag = 6'd14;
      endcase
    end

    assign run = long_strap != 2'd3;
    assign second_beat_out = beat - BEAT_W'(2 * BFLY_LATENCY) - BEAT_W'(1 << long_strap) - BEAT_W'(1);
    assign long_swap = second_beat_out[3'd6 - {1'b0, long_strap}];

    ntt_delay_line #(
      .READ_MASK (LINE_MASK)
    ) u_upper_line (
      .clk      (clk),
      .enable   (gate_enable[3]),
      .reset    (reset),
      .advance  (advance_q[3]),
      .scan_en  (scan_en),
      .run      (run),
      .read_lag (long_lag),
      .data_in  ({{64 - COEF_W{1'b0}}, second_lanes[COEF_W +: COEF_W]}),
      .data_out (long_upper_word)
    );

    assign long_upper = long_upper_word[COEF_W-1:0];

    always_ff @(posedge switch_clk) begin
      switch_lower <= long_swap ? long_upper : second_lanes[0 +: COEF_W];
      switch_upper <= long_swap ? second_lanes[0 +: COEF_W] : long_upper;
    end

    ntt_delay_line #(
      .READ_MASK (LINE_MASK)
    ) u_lower_line (
      .clk      (clk),
      .enable   (gate_enable[3]),
      .reset    (reset),
      .advance  (advance_q[3]),
      .scan_en  (scan_en),
      .run      (run),
      .read_lag (long_lag),
      .data_in  ({{64 - COEF_W{1'b0}}, switch_lower}),
      .data_out (long_lower_word)
    );

    assign exchange_lanes = {switch_upper, long_lower_word[COEF_W-1:0]};
  end

  // OUTPUT REGISTER
  logic [1:0]          output_strap;
  logic [BEAT_W-1:0]   output_lead;        // pair latency minus one
  logic [LANES_W-1:0]  output_lanes;
  logic [RECORD_W-1:0] output_record;

  always_ff @(posedge clk) begin
    output_strap <= position;
  end

  always_comb begin
    case (output_strap)
      2'd0: output_lead = BEAT_W'(structural_latency(0) - 1);
      2'd1: output_lead = BEAT_W'(structural_latency(1) - 1);
      2'd2: output_lead = BEAT_W'(structural_latency(2) - 1);
      default: output_lead = BEAT_W'(structural_latency(3) - 1);
    endcase
  end

  always_ff @(posedge output_clk) begin
    output_lanes <= output_strap == 2'd3 ? second_lanes : exchange_lanes;
    if (reset) begin
      output_record <= '0;
    end else begin
      output_record <= record_before(beat, record_current, record_previous, output_lead);
      output_record[FIELD_BLOCK_START] <= aligned && beat == output_lead;
    end
  end

  assign chain_out = {output_record, output_lanes};

endmodule
