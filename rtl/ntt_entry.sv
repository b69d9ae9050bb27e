// Entry partition: input buffers, sequencer, scratchpad switches with SEC-DED, chain and twiddle launch.
module ntt_entry
  import ntt_pkg::*;
  import ntt_entry_pkg::*;
  import ntt_secded_pkg::CHECK_W;
  import ntt_secded_pkg::is_corrected;
  import ntt_secded_pkg::is_uncorrectable;
  import ntt_secded_pkg::syndrome_of;
(
  input  logic                         clk,
  input  logic                         rst_n,            // from the top's reset pipeline
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_ENTRY-1:0] scan_in,
  output logic [SCAN_CHAINS_ENTRY-1:0] scan_out,

  // coefficients from the west station: four 28-bit lanes, tuser, tlast
  input  logic                         coef_in_valid,
  input  logic [PORT_DATA_W-1:0]       coef_in_lanes,
  input  logic                         coef_in_user,
  input  logic                         coef_in_last,
  output logic                         coef_in_ready,

  // twiddles from the west station
  input  logic                         twid_in_valid,
  input  logic [TWID_DATA_W-1:0]       twid_in_data,
  input  logic                         twid_in_last,
  output logic                         twid_in_ready,

  // chain launch and twiddle bus to the stage pairs
  output logic [CHAIN_W-1:0]           chain_out,
  output logic [TWID_BUS_W-1:0]        twid_out,

  // pass-1 results from the chain's east end: {write, lanes}
  input  logic [LANE_DATA_W:0]         ret_in,

  // scratchpad bank ports
  output logic [BANKS-1:0]             bank_enable,
  output logic [BANKS-1:0]             bank_write,
  output logic [BANKS*BANK_ADDR_W-1:0] bank_address,
  output logic [BANKS*BANK_WORD_W-1:0] bank_write_data,
  input  logic [BANKS*BANK_WORD_W-1:0] bank_read_data,

  // hold and output status
  output logic                         advance_out,
  input  logic                         out_room,
  output logic [3:0]                   status            // {valid, protocol, uncorrectable, corrected}
);

  localparam int COEF_DEPTH = 12;
  localparam int COEF_IN_FLIGHT = 5;                    // beats still coming after ready falls
  localparam int TWID_DEPTH = 16;
  localparam int TWID_IN_FLIGHT = 4;
  localparam int COEF_WORD_W = PORT_DATA_W + 2;
  localparam int TWID_WORD_W = TWID_DATA_W + 1;

  // SCAN
  // Chains are stitched after synthesis; in RTL the scan inputs go nowhere.
  logic [SCAN_CHAINS_ENTRY-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // One scratchpad holds exactly one transform of the largest length.
  if (BANKS * BANK_ROWS != 1 << 16) begin : g_scratchpad_check
    $error("the scratchpad does not hold a 65,536-point transform");
  end

  // RESET AND ADVANCE
  // The advance is registered three times before it acts, here as in every other partition:
  // once into advance_out, once at the top, once at the partition's input. The entry's own
  // copy runs beside advance_out, which drives nothing but the port.
  logic reset_n_local;
  logic reset;
  logic advance_decision;
  logic advance_first;
  logic advance_middle;
  logic advance_local;

  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  assign reset = ~reset_n_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_out <= 1'b0;
      advance_first <= 1'b0;
      advance_middle <= 1'b0;
      advance_local <= 1'b0;
    end else begin
      advance_out <= advance_decision;
      advance_first <= advance_decision;
      advance_middle <= advance_first;
      advance_local <= advance_middle;
    end
  end

  // STEP PARITY
  // At BUTTERFLIES = 1 a twiddle beat serves two advance cycles (steps). Every frame has an
  // even number of steps, so the parity of the steps since reset gives the half in use.
  logic step_odd_decision;
  logic step_odd_local;

  if (BUTTERFLIES == 2) begin : g_step
    assign step_odd_decision = 1'b0;
    assign step_odd_local = 1'b0;
  end else begin : g_step_one
    always_ff @(posedge clk) begin
      if (reset) begin
        step_odd_decision <= 1'b0;
        step_odd_local <= 1'b0;
      end else begin
        step_odd_decision <= step_odd_decision ^ advance_decision;
        step_odd_local <= step_odd_local ^ advance_local;
      end
    end
  end

  // COEFFICIENT INPUT STATION
  logic                   coef_valid_q;
  logic [COEF_WORD_W-1:0] coef_word_q;
  logic                   coef_station_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= coef_in_valid;
    end
  end

  ntt_clock_gate u_coef_station_gate (
    .clk         (clk),
    .enable      (coef_in_valid),
    .test_enable (scan_en),
    .gclk        (coef_station_clk)
  );

  always_ff @(posedge coef_station_clk) begin
    coef_word_q <= {coef_in_last, coef_in_user, coef_in_lanes};
  end

  // COEFFICIENT BUFFER
  // Ready is registered here and again at the top, so COEF_IN_FLIGHT beats can arrive after it
  // falls: pin transfers in the two cycles before the count was taken, in that cycle and in the
  // two after it. The head register in front of the sequencer is counted with the buffer.
  // Beats alternate between two halves, so that the sequencer sees the beat behind the oldest
  // one as well. It takes a configuration that follows a transform's last data beat at the
  // frame boundary, and the head register then loads the beat after that configuration.
  localparam int COEF_COUNT_W = $clog2(COEF_DEPTH + 1);
  localparam int HALF_DEPTH = COEF_DEPTH / 2;
  localparam int HALF_COUNT_W = $clog2(HALF_DEPTH + 1);
  logic [1:0]                    half_push;
  logic [1:0]                    half_pop;
  logic [COEF_WORD_W-1:0]        half_head [2];
  logic [HALF_COUNT_W-1:0]       half_count [2];
  logic                          write_half;
  logic                          read_half;
  logic                          buffer_present;
  logic                          buffer_two;
  logic [COEF_WORD_W-1:0]        buffer_head;
  logic [COEF_WORD_W-1:0]        buffer_next;
  logic                          pop_oldest;
  logic                          pop_second;
  logic [COEF_COUNT_W-1:0]       coef_count;
  logic                          head_valid;
  logic [COEF_WORD_W-1:0]        head_word;
  logic                          head_clk;
  logic                          head_load;
  logic                          coef_pop;
  logic                          config_skip;

  for (genvar half = 0; half < 2; half++) begin : g_coef_half
    ntt_stream_fifo #(
      .WIDTH (COEF_WORD_W),
      .DEPTH (HALF_DEPTH)
    ) u_coef_buffer (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (half_push[half]),
      .push_data (coef_word_q),
      .pop       (half_pop[half]),
      .head      (half_head[half]),
      .count     (half_count[half])
    );
  end

  assign half_push[0] = coef_valid_q & ~write_half;
  assign half_push[1] = coef_valid_q & write_half;
  assign buffer_present = (half_count[read_half] != '0);
  assign buffer_two = (half_count[0] != '0) && (half_count[1] != '0);
  assign buffer_head = half_head[read_half];
  assign buffer_next = half_head[~read_half];
  assign coef_count = COEF_COUNT_W'(half_count[0]) + COEF_COUNT_W'(half_count[1]);

  // A skipped configuration leaves the buffer beside the beat that the head register loads.
  assign head_load = config_skip ? buffer_two : (buffer_present && (!head_valid || coef_pop));
  assign pop_oldest = head_load | config_skip;
  assign pop_second = config_skip & buffer_two;
  assign half_pop[0] = read_half ? pop_second : pop_oldest;
  assign half_pop[1] = read_half ? pop_oldest : pop_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_half <= 1'b0;
      read_half <= 1'b0;
    end else begin
      if (coef_valid_q) begin
        write_half <= ~write_half;
      end
      if (pop_oldest && !pop_second) begin
        read_half <= ~read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (coef_pop) begin
      head_valid <= 1'b0;
    end
  end

  ntt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= config_skip ? buffer_next : buffer_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_in_ready <= 1'b0;
    end else begin
      coef_in_ready <= (coef_count <= COEF_COUNT_W'(COEF_DEPTH - COEF_IN_FLIGHT));
    end
  end

  // TWIDDLE BUFFER
  // Written straight from the west station, into the free entry in every cycle, because the
  // valid arrives late. A twiddle beat leaves in every advance cycle, three cycles after the
  // decision, so decisions count against a credit of beats that no decision has claimed yet.
  // One entry is always free, so TWID_IN_FLIGHT beats must fit into DEPTH - 1.
  localparam int TWID_COUNT_W = $clog2(TWID_DEPTH + 1);
  logic                    twid_push;
  logic                    twid_pop;
  logic [TWID_WORD_W-1:0]  twid_head;
  logic [TWID_COUNT_W-1:0] twid_count;
  logic [TWID_COUNT_W-1:0] twid_credit;
  logic                    twid_claim;
  logic                    twiddle_ready;

  assign twid_push = twid_in_valid & ~reset;

  if (BUTTERFLIES == 2) begin : g_twid_pop
    assign twid_pop = advance_local;
  end else begin : g_twid_pop_one
    assign twid_pop = advance_local & step_odd_local;
  end

  ntt_stream_fifo #(
    .WIDTH       (TWID_WORD_W),
    .DEPTH       (TWID_DEPTH),
    .WRITE_AHEAD (1'b1)
  ) u_twid_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (twid_push),
    .push_data ({twid_in_last, twid_in_data}),
    .pop       (twid_pop),
    .head      (twid_head),
    .count     (twid_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      twid_in_ready <= 1'b0;
    end else begin
      twid_in_ready <= (twid_count <= TWID_COUNT_W'(TWID_DEPTH - 1 - TWID_IN_FLIGHT));
    end
  end

  // The valid arrives late, so both neighbours of the credit are formed ahead of it.
  logic [TWID_COUNT_W-1:0] twid_credit_up;
  logic [TWID_COUNT_W-1:0] twid_credit_down;

  assign twid_credit_up = twid_credit + 1'b1;
  assign twid_credit_down = twid_credit - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      twid_credit <= '0;
    end else begin
      if (twid_push && !twid_claim) begin
        twid_credit <= twid_credit_up;
      end else if (!twid_push && twid_claim) begin
        twid_credit <= twid_credit_down;
      end
    end
  end

  if (BUTTERFLIES == 2) begin : g_twid_claim
    assign twid_claim = advance_decision;
    assign twiddle_ready = (twid_credit != '0);
  end else begin : g_twid_claim_one
    // A twiddle beat serves two steps. The even step claims it, and the odd one finds it
    // already claimed.
    assign twid_claim = advance_decision & ~step_odd_decision;
    assign twiddle_ready = step_odd_decision | (twid_credit != '0);
  end

  // A random start state means nothing to the checks below, so they begin once a reset has
  // been seen. The flag loads nothing else and is removed by synthesis.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The check counts one beat an advance cycle, so it is left out at BUTTERFLIES = 1.
  always_ff @(posedge clk) begin
    if (!reset && checks_armed && BUTTERFLIES == 2) begin
      assert (twid_credit == twid_count - TWID_COUNT_W'(advance_first) - TWID_COUNT_W'(advance_middle)
                             - TWID_COUNT_W'(advance_local))
        else $error("twiddle credit out of step with the buffer");
    end
  end

  // OUTPUT ROOM
  logic out_room_q;

  // No reset here, to leave the port its budget: the sequencer decides nothing in reset.
  always_ff @(posedge clk) begin
    out_room_q <= out_room;
  end

  // SEQUENCER
  sequence_t sequence_next;

  ntt_sequencer u_sequencer (
    .clk           (clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_lanes    (head_word[PORT_DATA_W-1:0]),
    .head_user     (head_word[PORT_DATA_W]),
    .head_last     (head_word[PORT_DATA_W+1]),
    .next_valid    (buffer_present),
    .next_lanes    (buffer_head[PORT_DATA_W-1:0]),
    .next_user     (buffer_head[PORT_DATA_W]),
    .next_last     (buffer_head[PORT_DATA_W+1]),
    .twiddle_ready (twiddle_ready),
    .output_room   (out_room_q),
    .advance       (advance_decision),
    .pop           (coef_pop),
    .skip          (config_skip),
    .launch        (sequence_next)
  );

  // LAUNCH PIPELINE
  // Three stages that follow the advance pipeline, so a record reaches the end in the
  // cycle in which its advance acts. Element indices are formed between the first two
  // stages, with their low five bits in the bank fields, and folded into banks after the second.
  sequence_t sequence_q;
  launch_t   addressed;
  launch_t   launch_middle;
  launch_t   launch_local;
  logic      sequence_clk;
  logic      middle_clk;
  logic      final_clk;

  ntt_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (advance_decision | reset),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  ntt_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (advance_first | reset),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  ntt_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (advance_middle | reset),
    .test_enable (scan_en),
    .gclk        (final_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      sequence_q <= '0;
    end else begin
      sequence_q <= sequence_next;
    end
  end

  always_comb begin
    addressed.lanes = sequence_q.lanes;
    addressed.modulus = sequence_q.modulus;
    addressed.valid = sequence_q.valid;
    addressed.block_start = sequence_q.block_start;
    addressed.inverse = sequence_q.inverse;
    addressed.final_pass = sequence_q.final_pass;
    addressed.last_block = sequence_q.last_block;
    addressed.mode = sequence_q.mode;
    addressed.from_scratchpad = sequence_q.from_scratchpad;
    addressed.twid_frame_start = sequence_q.twid_frame_start;
    addressed.twid_inverse = sequence_q.twid_inverse;
    addressed.twid_last = sequence_q.twid_last;
    addressed.status_push = sequence_q.status_push;
    addressed.protocol_error = sequence_q.protocol_error;
    addressed.read_enable = sequence_q.read_enable;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ELEMENT_W-1:0] read_index;
      logic [ELEMENT_W-1:0] write_index;
      read_index = read_element(sequence_q.read_block, sequence_q.read_beat, 2'(lane),
                                sequence_q.read_shift, sequence_q.read_inverse);
      write_index = write_element(sequence_q.write_block, sequence_q.write_beat, 2'(lane),
                                  sequence_q.write_shift, sequence_q.write_inverse);
      addressed.read_bank[lane*BANK_W +: BANK_W] = read_index[BANK_W-1:0];
      addressed.read_row[lane*BANK_ADDR_W +: BANK_ADDR_W] = read_index[ELEMENT_W-1:BANK_W];
      addressed.write_bank[lane*BANK_W +: BANK_W] = write_index[BANK_W-1:0];
      addressed.write_row[lane*BANK_ADDR_W +: BANK_ADDR_W] = write_index[ELEMENT_W-1:BANK_W];
    end
  end

  always_ff @(posedge middle_clk) begin
    if (reset) begin
      launch_middle <= '0;
    end else begin
      launch_middle <= addressed;
    end
  end

  launch_t folded;

  always_comb begin
    folded = launch_middle;
    for (int lane = 0; lane < LANES; lane++) begin
      folded.read_bank[lane*BANK_W +: 2] = fold_of({launch_middle.read_row[lane*BANK_ADDR_W +: BANK_ADDR_W],
                                                    launch_middle.read_bank[lane*BANK_W +: BANK_W]});
      folded.write_bank[lane*BANK_W +: 2] = fold_of({launch_middle.write_row[lane*BANK_ADDR_W +: BANK_ADDR_W],
                                                     launch_middle.write_bank[lane*BANK_W +: BANK_W]});
    end
  end

  always_ff @(posedge final_clk) begin
    if (reset) begin
      launch_local <= '0;
    end else begin
      launch_local <= folded;
    end
  end

  // BANK CONFLICT CHECK
  // The bank map must give the four accesses of a beat four different banks. Writes are
  // checked at the return station, where their enable arrives with the beat.
  always_ff @(posedge clk) begin
    if (!reset && checks_armed && advance_middle) begin
      for (int a = 0; a < LANES; a++) begin
        for (int b = a + 1; b < LANES; b++) begin
          assert (!folded.read_enable
                  || folded.read_bank[a*BANK_W +: BANK_W] != folded.read_bank[b*BANK_W +: BANK_W])
            else $error("pass 2 reads of lanes %0d and %0d share a bank", a, b);
        end
      end
    end
  end

  // LOCAL STAGE
  // Everything below changes only in advance cycles of this partition.
  logic local_enable;

  assign local_enable = advance_local | reset;

  // RETURN STATION AND WRITE ADDRESSES
  logic                         return_clk;
  logic                         return_write_q;
  logic [LANE_DATA_W-1:0]       return_lanes_q;
  logic [LANES*BANKS-1:0]       write_select_q;
  logic [LANES*BANK_ADDR_W-1:0] write_row_q;

  ntt_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (local_enable),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  // The return register has no reset of its own, to leave the port its budget. Its gate
  // opens in reset, so it takes S3's output register, which is reset, by the time reset ends.
  always_ff @(posedge return_clk) begin
    return_write_q <= ret_in[LANE_DATA_W];
  end

  always_ff @(posedge return_clk) begin
    return_lanes_q <= ret_in[LANE_DATA_W-1:0];
    write_row_q <= launch_local.write_row;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_select_q[lane*BANKS + bank] <= (launch_local.write_bank[lane*BANK_W +: BANK_W] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed && advance_local && return_write_q) begin
      for (int a = 0; a < LANES; a++) begin
        for (int b = a + 1; b < LANES; b++) begin
          assert ((write_select_q[a*BANKS +: BANKS] & write_select_q[b*BANKS +: BANKS]) == '0)
            else $error("pass 1 writes of lanes %0d and %0d share a bank", a, b);
        end
      end
    end
  end

  // ENCODERS
  logic [LANES*BANK_WORD_W-1:0] encoded;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encoder
    ntt_secded_encoder u_encoder (
      .data (BANK_DATA_W'(return_lanes_q[lane*COEF_W +: COEF_W])),
      .word (encoded[lane*BANK_WORD_W +: BANK_WORD_W])
    );
  end

  // BANK PORTS
  // Writes come from the return station, reads from the launch record. The loop gap keeps
  // the two apart, so no bank sees both in one cycle. Data bits 31:28 of a word are always
  // zero and leave the port without a register.
  logic [BANKS*BANK_WORD_W-1:0] read_data_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_port
    logic                   port_clk;
    logic [LANES-1:0]       write_hit;
    logic [LANES-1:0]       read_hit;
    logic [BANK_ADDR_W-1:0] address_next;
    logic [BANK_WORD_W-1:0] data_next;
    logic                   enable_q;
    logic                   write_q;
    logic [BANK_ADDR_W-1:0] address_q;
    logic [COEF_W-1:0]      data_q;
    logic [CHECK_W-1:0]     check_q;
    logic [BANK_WORD_W-1:0] read_q;

    always_comb begin
      address_next = '0;
      data_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_hit[lane] = return_write_q & write_select_q[lane*BANKS + bank];
        read_hit[lane] = launch_local.read_enable
                       & (launch_local.read_bank[lane*BANK_W +: BANK_W] == BANK_W'(bank));
        address_next = address_next
                     | (write_row_q[lane*BANK_ADDR_W +: BANK_ADDR_W] & {BANK_ADDR_W{write_hit[lane]}})
                     | (launch_local.read_row[lane*BANK_ADDR_W +: BANK_ADDR_W] & {BANK_ADDR_W{read_hit[lane]}});
        data_next = data_next | (encoded[lane*BANK_WORD_W +: BANK_WORD_W] & {BANK_WORD_W{write_hit[lane]}});
      end
    end

    ntt_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (local_enable),
      .test_enable (scan_en),
      .gclk        (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (reset) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= (|write_hit) | (|read_hit);
        write_q <= |write_hit;
      end
    end

    always_ff @(posedge port_clk) begin
      address_q <= address_next;
      data_q <= data_next[COEF_W-1:0];
      check_q <= data_next[BANK_WORD_W-1:BANK_DATA_W];
      read_q <= bank_read_data[bank*BANK_WORD_W +: BANK_WORD_W];
    end

    assign bank_enable[bank] = enable_q;
    assign bank_write[bank] = write_q;
    assign bank_address[bank*BANK_ADDR_W +: BANK_ADDR_W] = address_q;
    assign bank_write_data[bank*BANK_WORD_W +: BANK_WORD_W] = {check_q, BANK_DATA_W'(data_q)};
    assign read_data_q[bank*BANK_WORD_W +: BANK_WORD_W] = read_q;

    always_ff @(posedge clk) begin
      if (!reset && checks_armed && advance_local) begin
        assert (!((|write_hit) && (|read_hit)))
          else $error("bank %0d is read and written in one cycle", bank);
      end
    end
  end

  // READ SELECT PIPELINE
  // Follows each read from the port register to the read switch, four advance cycles later.
  localparam int SELECT_STAGES = 4;
  logic                    select_clk;
  logic [LANES*BANK_W-1:0] read_bank_q [SELECT_STAGES];
  logic [LANES*BANKS-1:0]  read_select_q;

  ntt_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (local_enable),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_bank_q[0] <= launch_local.read_bank;
    for (int stage = 1; stage < SELECT_STAGES; stage++) begin
      read_bank_q[stage] <= read_bank_q[stage-1];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_select_q[lane*BANKS + bank] <= (read_bank_q[SELECT_STAGES-1][lane*BANK_W +: BANK_W] == BANK_W'(bank));
      end
    end
  end

  // READ SWITCH
  // Each lane selects among the 16 banks of each field row inside that row, and the two
  // rows are joined at the switch register. Inside a row, the banks are taken three at a
  // time in the order of their pins, alternating between the west and the east edge at
  // each height, so that a first gate never joins banks more than one height apart. A
  // single tree over all 32 banks was joined across the rows in its first gates, and its
  // wiring filled the slice's vertical layers (runs/entry_route.rst). The kept nets hold
  // this order through synthesis; the group words are kept low-true, the form in which
  // an OR-AND gate ends.
  localparam int SWITCH_W = LANES * BANK_WORD_W;
  localparam int ROW_BANKS = BANKS / 2;
  localparam int GROUP_BANKS = 3;
  localparam int ROW_GROUPS = (ROW_BANKS + GROUP_BANKS - 1) / GROUP_BANKS;

  // Bank at one place along a row's pins, from the centre line outward
  function automatic int row_bank(int row, int place);
    int height;
    int west;
    height = place / 2;
    west = 4 * (height / 2) + 2 * row + height % 2;   // bank 16h + 4p + 2r + s
    return ((place + height) % 2 == 1) ? west + BANKS / 2 : west;
  endfunction

  (* keep *) wire [2*ROW_GROUPS*SWITCH_W-1:0] group_word_n;
  (* keep *) wire [2*SWITCH_W-1:0]            row_word;
  logic [SWITCH_W-1:0]                        switch_next;
  logic [SWITCH_W-1:0]                        switch_q;

  for (genvar row = 0; row < 2; row++) begin : g_read_row
    logic [SWITCH_W-1:0] none;

    for (genvar group = 0; group < ROW_GROUPS; group++) begin : g_group
      logic [SWITCH_W-1:0] word;

      always_comb begin
        word = '0;
        for (int place = GROUP_BANKS * group; place < GROUP_BANKS * (group + 1) && place < ROW_BANKS; place++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            word[lane*BANK_WORD_W +: BANK_WORD_W] = word[lane*BANK_WORD_W +: BANK_WORD_W]
              | (read_data_q[row_bank(row, place)*BANK_WORD_W +: BANK_WORD_W]
                 & {BANK_WORD_W{read_select_q[lane*BANKS + row_bank(row, place)]}});
          end
        end
      end

      assign group_word_n[(row*ROW_GROUPS+group)*SWITCH_W +: SWITCH_W] = ~word;
    end

    always_comb begin
      none = '1;
      for (int group = 0; group < ROW_GROUPS; group++) begin
        none = none & group_word_n[(row*ROW_GROUPS+group)*SWITCH_W +: SWITCH_W];
      end
    end

    assign row_word[row*SWITCH_W +: SWITCH_W] = ~none;
  end

  assign switch_next = row_word[0 +: SWITCH_W] | row_word[SWITCH_W +: SWITCH_W];

  always_ff @(posedge select_clk) begin
    switch_q <= switch_next;
  end

  // SYNDROME REGISTER
  // Syndrome and correction together missed the clock into the chain output register, so
  // the syndrome is registered first. Only the coefficient bits of the word go on.
  logic [LANE_DATA_W-1:0]   read_lanes_q;
  logic [LANES*CHECK_W-1:0] syndrome_q;

  always_ff @(posedge select_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_lanes_q[lane*COEF_W +: COEF_W] <= switch_q[lane*BANK_WORD_W +: COEF_W];
      syndrome_q[lane*CHECK_W +: CHECK_W] <= syndrome_of(switch_q[lane*BANK_WORD_W +: BANK_WORD_W]);
    end
  end

  // CORRECTION
  logic [LANE_DATA_W-1:0] decoded;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decoder
    ntt_secded_decoder #(
      .WIDTH (COEF_W)
    ) u_decoder (
      .data_in  (read_lanes_q[lane*COEF_W +: COEF_W]),
      .syndrome (syndrome_q[lane*CHECK_W +: CHECK_W]),
      .data     (decoded[lane*COEF_W +: COEF_W])
    );
  end

  // CHAIN LAUNCH
  logic                   chain_clk;
  logic [LANE_DATA_W-1:0] chain_lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chain_lanes[lane*COEF_W +: COEF_W] = launch_local.from_scratchpad
                                         ? decoded[lane*COEF_W +: COEF_W]
                                         : launch_local.lanes[lane*COEF_W +: COEF_W];
    end
  end

  ntt_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (local_enable),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (reset) begin
      chain_out[CHAIN_VALID] <= 1'b0;
      chain_out[CHAIN_BLOCK_START] <= 1'b0;
      chain_out[CHAIN_INVERSE] <= 1'b0;
      chain_out[CHAIN_FINAL] <= 1'b0;
      chain_out[CHAIN_MODE_LSB +: STAGES] <= '0;
      chain_out[CHAIN_LAST_BLOCK] <= 1'b0;
    end else begin
      chain_out[CHAIN_VALID] <= launch_local.valid;
      chain_out[CHAIN_BLOCK_START] <= launch_local.block_start;
      chain_out[CHAIN_INVERSE] <= launch_local.inverse;
      chain_out[CHAIN_FINAL] <= launch_local.final_pass;
      chain_out[CHAIN_MODE_LSB +: STAGES] <= launch_local.mode;
      chain_out[CHAIN_LAST_BLOCK] <= launch_local.last_block;
    end
  end

  always_ff @(posedge chain_clk) begin
    chain_out[CHAIN_LANES_LSB +: LANE_DATA_W] <= chain_lanes;
    chain_out[CHAIN_Q_LSB +: COEF_W] <= launch_local.modulus;
  end

  // TWIDDLE LAUNCH
  logic twid_clk;
  logic twid_mismatch;
  logic twid_error_q;
  logic [TWID_STEP_W-1:0] twid_step;

  ntt_clock_gate u_twid_gate (
    .clk         (clk),
    .enable      (local_enable),
    .test_enable (scan_en),
    .gclk        (twid_clk)
  );

  always_ff @(posedge twid_clk) begin
    if (reset) begin
      twid_out[TWID_FRAME_START] <= 1'b0;
      twid_out[TWID_INVERSE] <= 1'b0;
    end else begin
      twid_out[TWID_FRAME_START] <= launch_local.twid_frame_start;
      twid_out[TWID_INVERSE] <= launch_local.twid_inverse;
    end
  end

  always_ff @(posedge twid_clk) begin
    twid_out[TWID_STEP_W-1:0] <= twid_step;
  end

  // The twiddle stream must carry tlast on the last beat of a flush and nowhere else. Once it
  // does not, every later block is flagged until the next reset.
  if (BUTTERFLIES == 2) begin : g_twid_step
    assign twid_step = twid_head[TWID_DATA_W-1:0];
    assign twid_mismatch = (twid_head[TWID_DATA_W] != launch_local.twid_last);
  end else begin : g_twid_step_one
    // Steps 2v and 2v + 1 take the lower and upper half of beat v, whose tlast is compared in
    // the odd step, where a flush ends.
    assign twid_step = step_odd_local ? twid_head[TWID_STEP_W +: TWID_STEP_W] : twid_head[0 +: TWID_STEP_W];
    assign twid_mismatch = step_odd_local & (twid_head[TWID_DATA_W] != launch_local.twid_last);
  end

  always_ff @(posedge twid_clk) begin
    if (reset) begin
      twid_error_q <= 1'b0;
    end else begin
      twid_error_q <= twid_error_q | twid_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed && advance_local) begin
      assert (twid_count != '0) else $error("twiddle buffer empty in an advance cycle");
    end
  end

  // BLOCK STATUS
  // SEC-DED flags gather over a pass-2 block. A beat's flags are registered beside its chain
  // output register and summed up in the next advance cycle, so a block's status leaves one
  // advance cycle after its last beat, long before the block reaches the east edge.
  logic             flags_clk;
  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_uncorrectable;
  logic             beat_corrected_q;
  logic             beat_uncorrectable_q;
  logic             beat_block_start_q;
  logic             beat_status_push_q;
  logic             beat_protocol_q;
  logic             corrected_q;
  logic             uncorrectable_q;
  logic             corrected_total;
  logic             uncorrectable_total;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_corrected[lane] = is_corrected(syndrome_q[lane*CHECK_W +: CHECK_W]);
      lane_uncorrectable[lane] = is_uncorrectable(syndrome_q[lane*CHECK_W +: CHECK_W]);
    end
  end

  ntt_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (local_enable),
    .test_enable (scan_en),
    .gclk        (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (reset) begin
      beat_corrected_q <= 1'b0;
      beat_uncorrectable_q <= 1'b0;
      beat_block_start_q <= 1'b0;
      beat_status_push_q <= 1'b0;
      beat_protocol_q <= 1'b0;
      corrected_q <= 1'b0;
      uncorrectable_q <= 1'b0;
    end else begin
      beat_corrected_q <= launch_local.from_scratchpad & (|lane_corrected);
      beat_uncorrectable_q <= launch_local.from_scratchpad & (|lane_uncorrectable);
      beat_block_start_q <= launch_local.block_start;
      beat_status_push_q <= launch_local.status_push;
      beat_protocol_q <= launch_local.protocol_error;
      corrected_q <= corrected_total;
      uncorrectable_q <= uncorrectable_total;
    end
  end

  assign corrected_total = (~beat_block_start_q & corrected_q) | beat_corrected_q;
  assign uncorrectable_total = (~beat_block_start_q & uncorrectable_q) | beat_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status[3] <= advance_local & beat_status_push_q;
      status[2] <= beat_protocol_q | twid_error_q;
      status[1] <= uncorrectable_total;
      status[0] <= corrected_total;
    end
  end

endmodule
