// Four chained stage pairs against a reference of the eight stages and the lane orders, with holds and resets.
module ntt_stage_pair_tb;
  import ntt_pkg::*;

  localparam int SEGMENTS = 3;                 // runs between resets
  localparam int SEGMENT_FRAMES = 40;
  localparam int DRAIN_FRAMES = 4;
  localparam int MAX_FRAMES = SEGMENT_FRAMES + DRAIN_FRAMES + 2;
  localparam int GAP_FRAMES = 3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  advance = 1'b0;
  logic [CHAIN_W-1:0]    chain [5];
  logic [TWID_BUS_W-1:0] twiddle_bus;

  always #5 clk = ~clk;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    ntt_stage_pair dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .advance   (advance),
      .position  (2'(pair)),
      .chain_in  (chain[pair]),
      .chain_out (chain[pair + 1]),
      .twid_in   (twiddle_bus),
      .scan_en   (1'b0),
      .scan_in   ('0),
      .scan_out  ()
    );
  end

  // ORDERS
  // Position bit carried by lane bits l1, l0 and beat bits c5..c0, at the chain entry and
  // after each pair.
  typedef int order_t [8];
  localparam order_t ENTRY_ORDER = '{6, 7, 4, 2, 0, 1, 3, 5};
  localparam order_t PAIR_ORDER [4] = '{
    '{4, 5, 7, 2, 0, 1, 3, 6},
    '{2, 3, 7, 5, 0, 1, 4, 6},
    '{0, 1, 7, 5, 3, 2, 4, 6},
    '{1, 0, 7, 5, 3, 2, 4, 6}
  };

  function automatic int position_of(order_t order, int beat, int lane);
    int slots [8];
    int result;
    slots[0] = (lane >> 1) & 1;
    slots[1] = lane & 1;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      slots[2 + bit_index] = (beat >> (5 - bit_index)) & 1;
    end
    result = 0;
    for (int slot = 0; slot < 8; slot++) begin
      result |= slots[slot] << order[slot];
    end
    return result;
  endfunction

  function automatic int reverse8(int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result |= ((value >> bit_index) & 1) << (7 - bit_index);
    end
    return result;
  endfunction

  // FRAMES
  typedef struct {
    bit              valid;
    bit              inverse;
    bit              final_pass;
    bit              last_block;
    bit [7:0]        mode;
    longint unsigned q;
    longint unsigned twiddle [8][128];
    longint unsigned data [9][256];     // input, then after each stage
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int     frame_count;
  bit     last_inverse;
  int     last_valid_frame;
  int     transform_left;
  longint unsigned transform_q;
  bit     transform_inverse;

  function automatic longint unsigned random_below(longint unsigned limit);
    return longint'({$urandom, $urandom}) % limit;
  endfunction

  function automatic void butterfly(input longint unsigned a, input longint unsigned b, input longint unsigned w,
                                    input longint unsigned q, input bit inverse, output longint unsigned x,
                                    output longint unsigned y);
    longint unsigned t;
    if (!inverse) begin
      t = (w * b) % q;
      x = (a + t) % q;
      y = (a + q - t) % q;
    end else begin
      x = (a + b) % q;
      y = (w * ((a + q - b) % q)) % q;
    end
  endfunction

  task automatic make_frame(int index, bit force_empty);
    frame_t frame;
    int     half;
    int     group;
    int     partner;
    longint unsigned x;
    longint unsigned y;
    frame.valid = 1'b0;
    frame.inverse = transform_inverse;
    frame.q = 64'd3 + random_below((64'd1 << 28) - 64'd3);
    if (!force_empty && transform_left == 0 && $urandom_range(0, 3) != 0) begin
      transform_left = $urandom_range(1, 4);
      transform_q = 64'd3 + random_below((64'd1 << 28) - 64'd3);
      if ($urandom_range(0, 1) == 1) begin
        transform_inverse = ~transform_inverse;
      end
    end
    // Direction gap before a block of the other direction.
    if (!force_empty && transform_left > 0 && (transform_inverse == last_inverse || index - last_valid_frame > GAP_FRAMES)) begin
      frame.valid = 1'b1;
      frame.inverse = transform_inverse;
      frame.q = transform_q;
      transform_left--;
      last_inverse = transform_inverse;
      last_valid_frame = index;
    end
    frame.final_pass = $urandom_range(0, 1) == 1;
    frame.last_block = $urandom_range(0, 1) == 1;
    frame.mode = $urandom_range(0, 2) == 0 ? 8'($urandom) : 8'hff;
    for (int stage = 0; stage < 8; stage++) begin
      for (int index_group = 0; index_group < 128; index_group++) begin
        frame.twiddle[stage][index_group] = random_below(frame.q);
      end
    end
    for (int position = 0; position < 256; position++) begin
      frame.data[0][position] = random_below(frame.q);
    end
    for (int stage = 0; stage < 8; stage++) begin
      half = 1 << (7 - stage);
      frame.data[stage + 1] = frame.data[stage];
      for (int position = 0; position < 256; position++) begin
        if ((position & half) == 0 && frame.mode[stage]) begin
          partner = position | half;
          group = frame.inverse ? reverse8(position) >> (stage + 1) : position >> (8 - stage);
          butterfly(frame.data[stage + 1][position], frame.data[stage + 1][partner], frame.twiddle[stage][group], frame.q, frame.inverse, x, y);
          frame.data[stage + 1][position] = x;
          frame.data[stage + 1][partner] = y;
        end
      end
    end
    frames[index] = frame;
  endtask

  // TWIDDLE STREAM
  int  slot3_stage [2][64];
  int  slot3_group [2][64];
  bit  stream_inverse;

  function automatic int window_start(int stage);
    return ((TWID_READ_OFFSET[stage] - 2) % 64 + 64) % 64;
  endfunction

  initial begin
    int stage;
    int count;
    int phase;
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < 64; index++) begin
        slot3_stage[direction][index] = -1;
      end
      for (int rank = 0; rank < 6; rank++) begin
        stage = direction == 1 ? 2 + rank : 5 - rank;
        count = 0;
        for (int step = 0; step < 64; step++) begin
          phase = (window_start(stage) + step) % 64;
          if (slot3_stage[direction][phase] < 0 && count < (direction == 1 ? 1 << (7 - stage) : 1 << stage)) begin
            slot3_stage[direction][phase] = stage;
            slot3_group[direction][phase] = count;
            count++;
          end
        end
      end
    end
  end

  // Frame whose pages stage k loads at stream beat u, and the offset in its window.
  function automatic int window_frame(int stream_beat, int stage);
    int shifted;
    shifted = stream_beat - TWID_READ_OFFSET[stage] + 66;
    return shifted < 0 ? -1 : shifted / 64;
  endfunction

  function automatic logic [TWID_PAIR_W-1:0] pair_word(int frame_index, int stage, int group);
    longint unsigned w;
    longint unsigned shoup;
    if (frame_index < 0 || frame_index >= frame_count || !frames[frame_index].valid) begin
      return {$urandom, $urandom};
    end
    w = frames[frame_index].twiddle[stage][group];
    shoup = (w << 32) / frames[frame_index].q;
    return {shoup[31:0], 4'b0, w[27:0]};
  endfunction

  function automatic logic [TWID_BUS_W-1:0] stream_beat_word(int stream_beat);
    logic [TWID_BUS_W-1:0] word;
    int frame_index;
    int stage;
    int offset;
    int phase;
    for (int any_stage = 0; any_stage < 8; any_stage++) begin
      frame_index = window_frame(stream_beat, any_stage);
      if (frame_index >= 0 && frame_index < frame_count && frames[frame_index].valid) begin
        stream_inverse = frames[frame_index].inverse;
      end
    end
    phase = stream_beat % 64;
    for (int slot = 0; slot < 2; slot++) begin
      stage = stream_inverse ? 0 : 7;
      frame_index = window_frame(stream_beat, stage);
      offset = (stream_beat - TWID_READ_OFFSET[stage] + 66) % 64;
      word[slot * 64 +: 64] = pair_word(frame_index, stage, 2 * offset + slot);
    end
    stage = stream_inverse ? 1 : 6;
    frame_index = window_frame(stream_beat, stage);
    offset = (stream_beat - TWID_READ_OFFSET[stage] + 66) % 64;
    word[128 +: 64] = pair_word(frame_index, stage, offset);
    stage = slot3_stage[stream_inverse][phase];
    if (stage >= 0) begin
      word[192 +: 64] = pair_word(window_frame(stream_beat, stage), stage, slot3_group[stream_inverse][phase]);
    end else begin
      word[192 +: 64] = {$urandom, $urandom};
    end
    word[TWID_FRAME_START] = phase == 0;
    word[TWID_INVERSE] = stream_inverse;
    return word;
  endfunction

  // CHAIN ENTRY BEATS
  function automatic logic [CHAIN_W-1:0] entry_beat(int count);
    logic [CHAIN_W-1:0] beat;
    int frame_index;
    int beat_index;
    frame_index = count / 64;
    beat_index = count % 64;
    beat = '0;
    for (int lane = 0; lane < 4; lane++) begin
      beat[lane * COEF_W +: COEF_W] = COEF_W'(frames[frame_index].data[0][position_of(ENTRY_ORDER, beat_index, lane)]);
    end
    beat[CHAIN_Q_LSB +: COEF_W] = COEF_W'(frames[frame_index].q);
    beat[CHAIN_VALID] = frames[frame_index].valid;
    beat[CHAIN_BLOCK_START] = beat_index == 0;
    beat[CHAIN_INVERSE] = frames[frame_index].inverse;
    beat[CHAIN_FINAL] = frames[frame_index].final_pass;
    beat[CHAIN_MODE_LSB +: 8] = frames[frame_index].mode;
    beat[CHAIN_LAST_BLOCK] = frames[frame_index].last_block;
    return beat;
  endfunction

  // ENTRY OUTPUT REGISTERS
  // They see reset and hold through registers of the same depth as the pairs' own.
  logic reset_n_q = 1'b0;
  logic advance_q = 1'b0;
  int   next_count;
  int   register_count;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    advance_q <= advance;
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      chain[0] <= '0;
      twiddle_bus <= '0;
      next_count <= 0;
      register_count <= -1;
    end else if (advance_q) begin
      while (frame_count <= next_count / 64 + 1) begin
        make_frame(frame_count, frame_count == 0 || frame_count >= SEGMENT_FRAMES);
        frame_count++;
      end
      chain[0] <= entry_beat(next_count);
      twiddle_bus <= stream_beat_word(next_count);
      register_count <= next_count;
      next_count <= next_count + 1;
    end
  end

  // CHECKS
  int exit_time [4];
  int errors = 0;
  int checked_valid = 0;
  int checked_beats = 0;

  initial begin
    int time_of_input;
    time_of_input = 1;
    for (int pair = 0; pair < 4; pair++) begin
      exit_time[pair] = time_of_input + PAIR_LATENCY[pair];
      time_of_input = exit_time[pair] + 1;
    end
  end

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at %0t: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    int count;
    int frame_index;
    int beat_index;
    int position;
    logic [CHAIN_W-1:0] beat;
    if (reset_n_q) begin
      for (int pair = 0; pair < 4; pair++) begin
        beat = chain[pair + 1];
        count = register_count - exit_time[pair];
        if (count < 0) begin
          if (beat[CHAIN_VALID] !== 1'b0) begin
            report($sformatf("pair %0d valid before the first block", pair));
          end
        end else begin
          frame_index = count / 64;
          beat_index = count % 64;
          checked_beats++;
          if (beat[CHAIN_BLOCK_START] !== (beat_index == 0)) begin
            report($sformatf("pair %0d block start at beat %0d", pair, beat_index));
          end
          if (beat[CHAIN_VALID] !== frames[frame_index].valid || beat[CHAIN_INVERSE] !== frames[frame_index].inverse
              || beat[CHAIN_FINAL] !== frames[frame_index].final_pass || beat[CHAIN_LAST_BLOCK] !== frames[frame_index].last_block
              || beat[CHAIN_MODE_LSB +: 8] !== frames[frame_index].mode || beat[CHAIN_Q_LSB +: COEF_W] !== COEF_W'(frames[frame_index].q)) begin
            report($sformatf("pair %0d sideband of frame %0d beat %0d", pair, frame_index, beat_index));
          end
          if (frames[frame_index].valid) begin
            checked_valid++;
            for (int lane = 0; lane < 4; lane++) begin
              position = position_of(PAIR_ORDER[pair], beat_index, lane);
              if (beat[lane * COEF_W +: COEF_W] !== COEF_W'(frames[frame_index].data[2 * pair + 2][position])) begin
                report($sformatf("pair %0d frame %0d (%s, mode %02h) beat %0d lane %0d position %0d: got %0d want %0d", pair, frame_index,
                                 frames[frame_index].inverse ? "inverse" : "forward", frames[frame_index].mode, beat_index, lane, position,
                                 beat[lane * COEF_W +: COEF_W], frames[frame_index].data[2 * pair + 2][position]));
              end
            end
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int hold;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      rst_n = 1'b0;
      repeat (16 + $urandom_range(0, 8)) @(posedge clk);
      frame_count = 0;
      transform_left = 0;
      last_valid_frame = -100;
      #1;
      rst_n = 1'b1;
      while (register_count < (SEGMENT_FRAMES + DRAIN_FRAMES) * 64 && !(segment == 1 && register_count > 20 * 64 + 17)) begin
        hold = $urandom_range(0, 15);
        advance = hold > (segment == 0 ? 0 : 4);
        if (hold == 15) begin
          advance = 1'b0;
          repeat ($urandom_range(1, 40)) @(posedge clk);
          #1;
        end
        @(posedge clk);
        #1;
      end
      // Segment 1 ends in a reset in the middle of traffic.
      advance = $urandom_range(0, 1) == 1;
    end
    $display("stage pairs: %0d beats checked, %0d of them valid, %0d mismatches", checked_beats, checked_valid, errors);
    if (errors == 0 && checked_valid > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("stage pair mismatches");
    end
    $finish;
  end

endmodule
