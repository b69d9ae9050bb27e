// Frame sequencer of the entry: takes configurations, decides each advance cycle and describes its launch.
module ntt_sequencer
  import ntt_pkg::*;
  import ntt_entry_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   head_valid,       // coefficient buffer holds a beat
  input  logic [PORT_DATA_W-1:0] head_lanes,
  input  logic                   head_user,
  input  logic                   head_last,
  input  logic                   next_valid,       // the beat behind the head
  input  logic [PORT_DATA_W-1:0] next_lanes,
  input  logic                   next_user,
  input  logic                   next_last,
  input  logic                   twiddle_ready,    // a twiddle beat is there for this advance
  input  logic                   output_room,
  output logic                   advance,
  output logic                   pop,
  output logic                   skip,             // the beat behind the head is taken as a configuration
  output sequence_t              launch
);

  typedef enum logic [2:0] {
    SEGMENT_IDLE,
    SEGMENT_GAP,                                   // lead-in or direction gap
    SEGMENT_PASS1,
    SEGMENT_LOOP,
    SEGMENT_PASS2,
    SEGMENT_FLUSH
  } segment_t;

  localparam int FRAMES_W = 3;
  localparam int SINCE_W = 8;
  localparam int RETURN_LAG = CHAIN_EXIT_LATENCY + 1;
  localparam int LAG_FRAMES = RETURN_LAG / FRAME;
  localparam int LAG_PHASE = RETURN_LAG % FRAME;
  localparam int HISTORY = LAG_FRAMES + 1;

  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic [SHIFT_W-1:0] shift;
    logic               inverse;
  } frame_record_t;

  segment_t               segment;
  logic [PHASE_W-1:0]     phase;
  logic [FRAMES_W-1:0]    frames_left;
  logic [BLOCK_W-1:0]     block;
  logic [SHIFT_W-1:0]     shift;
  logic                   inverse;
  logic [COEF_W-1:0]      modulus;
  logic                   protocol_error;
  logic                   pending_error;
  logic                   chain_empty;
  logic                   stream_inverse;
  logic                   flip_pending;
  logic [SINCE_W-1:0]     since_launch;
  frame_record_t          history [1:HISTORY];

  // CONFIGURATION DECODE
  function automatic logic config_valid(logic [PORT_DATA_W-1:0] lanes, logic user);
    logic [4:0] log2n;
    logic       length_ok;
    logic       modulus_ok;
    log2n = lanes[4:0];
    length_ok = (log2n >= 5'd8) && (log2n <= 5'd16);
    modulus_ok = lanes[2*COEF_W-1] & lanes[COEF_W];
    return user & (lanes[9] | (length_ok & modulus_ok));
  endfunction

  logic                   config_ok;
  logic                   next_config_ok;
  logic [PORT_DATA_W-1:0] config_lanes;
  logic                   config_last;
  logic [4:0]             config_log2n;
  logic                   config_inverse;
  logic                   config_flush;
  logic [COEF_W-1:0]      config_modulus;

  assign config_ok = config_valid(head_lanes, head_user);
  assign next_config_ok = config_valid(next_lanes, next_user);

  // In a pass-1 frame only the beat behind the head can be taken as a configuration.
  assign config_lanes = (segment == SEGMENT_PASS1) ? next_lanes : head_lanes;
  assign config_last = (segment == SEGMENT_PASS1) ? next_last : head_last;
  assign config_log2n = config_lanes[4:0];
  assign config_inverse = config_lanes[8];
  assign config_flush = config_lanes[9];
  assign config_modulus = config_lanes[COEF_W +: COEF_W];

  // FRAME STATE
  logic [BLOCK_W-1:0] last_block_index;
  logic               last_block;
  logic               frame_has_block;
  logic               final_pass;
  logic               frame_end;
  logic               last_frame;
  logic               wants_config;
  logic               take;
  logic               drop;
  logic               data_pop;
  logic               last_data_beat;
  logic               beat_error;

  assign last_block = (block == last_block_index);
  assign frame_has_block = (segment == SEGMENT_PASS1) || (segment == SEGMENT_PASS2);
  assign final_pass = (segment == SEGMENT_PASS2) || ((segment == SEGMENT_PASS1) && (shift == '0));
  assign frame_end = advance && (phase == PHASE_W'(FRAME - 1));
  assign last_frame = (frame_has_block && final_pass && last_block)
                    || ((segment == SEGMENT_FLUSH) && (frames_left == FRAMES_W'(1)));

  // A configuration is expected once the current transform has all its data beats.
  assign wants_config = (segment == SEGMENT_IDLE) || (segment == SEGMENT_LOOP)
                     || (segment == SEGMENT_PASS2) || (segment == SEGMENT_FLUSH);
  assign drop = wants_config && head_valid && !config_ok;
  assign take = wants_config && head_valid && config_ok
             && ((segment == SEGMENT_IDLE) || (frame_end && last_frame));

  // The configuration after a 256-point transform reaches the head only behind its last data
  // beat. It is taken from the beat behind the head at the frame boundary, which avoids a hold.
  assign skip = frame_end && last_frame && (segment == SEGMENT_PASS1) && next_valid && next_config_ok;

  // ADVANCE
  assign advance = !reset && (segment != SEGMENT_IDLE) && twiddle_ready && output_room
                && ((segment != SEGMENT_PASS1) || head_valid);
  if (BUTTERFLIES == 2) begin : g_data_pop
    assign data_pop = advance && (segment == SEGMENT_PASS1);
  end else begin : g_data_pop_one
    // A port beat holds two chain beats, so the head leaves after the odd one.
    assign data_pop = advance && (segment == SEGMENT_PASS1) && phase[0];
  end
  assign pop = data_pop | drop | take;

  // Exactly N/4 data beats follow a configuration; a misplaced tlast or tuser only flags.
  assign last_data_beat = last_block && (phase == PHASE_W'(FRAME - 1));
  assign beat_error = head_user || (head_last != last_data_beat);

  // STREAM DIRECTION
  logic flip_now;
  logic twiddle_inverse;

  assign flip_now = flip_pending && (since_launch >= SINCE_W'(DIR_FLIP_OFFSET));
  assign twiddle_inverse = stream_inverse ^ flip_now;

  // SEGMENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      segment <= SEGMENT_IDLE;
      frames_left <= '0;
      block <= '0;
      shift <= '0;
      inverse <= 1'b0;
      modulus <= '0;
      protocol_error <= 1'b0;
      pending_error <= 1'b0;
      chain_empty <= 1'b1;
      last_block_index <= '0;
    end else if (take || skip) begin
      if (config_flush) begin
        segment <= SEGMENT_FLUSH;
        frames_left <= FRAMES_W'(FLUSH_FRAMES);
        pending_error <= pending_error | ~config_last;
      end else begin
        shift <= SHIFT_W'(config_log2n - 5'd8);
        last_block_index <= BLOCK_W'((9'd1 << (config_log2n - 5'd8)) - 9'd1);
        inverse <= config_inverse;
        modulus <= config_modulus;
        protocol_error <= pending_error | config_last;
        pending_error <= 1'b0;
        block <= '0;
        chain_empty <= 1'b0;
        if (chain_empty || (segment == SEGMENT_FLUSH)) begin
          segment <= SEGMENT_GAP;
          frames_left <= FRAMES_W'(LEAD_IN_FRAMES);
        end else if (config_inverse != inverse) begin
          segment <= SEGMENT_GAP;
          frames_left <= FRAMES_W'(DIR_GAP_FRAMES);
        end else begin
          segment <= SEGMENT_PASS1;
        end
      end
    end else begin
      if (drop) begin
        pending_error <= 1'b1;
      end
      if (data_pop && beat_error) begin
        protocol_error <= 1'b1;
      end
      if (frame_end) begin
        case (segment)
          SEGMENT_GAP: begin
            if (frames_left == FRAMES_W'(1)) begin
              segment <= SEGMENT_PASS1;
            end
            frames_left <= frames_left - 1'b1;
          end
          SEGMENT_PASS1: begin
            block <= block + 1'b1;
            if (last_block) begin
              segment <= (shift == '0) ? SEGMENT_IDLE : SEGMENT_LOOP;
              frames_left <= FRAMES_W'(LOOP_GAP_FRAMES);
            end
          end
          SEGMENT_LOOP: begin
            if (frames_left == FRAMES_W'(1)) begin
              segment <= SEGMENT_PASS2;
              block <= '0;
            end
            frames_left <= frames_left - 1'b1;
          end
          SEGMENT_PASS2: begin
            block <= block + 1'b1;
            if (last_block) begin
              segment <= SEGMENT_IDLE;
            end
          end
          SEGMENT_FLUSH: begin
            if (frames_left == FRAMES_W'(1)) begin
              segment <= SEGMENT_IDLE;
              chain_empty <= 1'b1;
            end
            frames_left <= frames_left - 1'b1;
          end
          default: begin
            segment <= SEGMENT_IDLE;
          end
        endcase
      end
    end
  end

  // PHASE AND DIRECTION
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      stream_inverse <= 1'b0;
      flip_pending <= 1'b0;
      since_launch <= '1;
    end else begin
      if (advance) begin
        phase <= phase + 1'b1;
        if (frame_has_block && (phase == '0)) begin
          since_launch <= SINCE_W'(1);
        end else if (since_launch != '1) begin
          since_launch <= since_launch + 1'b1;
        end
      end
      if ((take || skip) && !config_flush) begin
        flip_pending <= (config_inverse != twiddle_inverse);
      end else if (advance && flip_now) begin
        flip_pending <= 1'b0;
      end
      if (advance) begin
        stream_inverse <= twiddle_inverse;
      end
    end
  end

  // FRAME HISTORY
  // Frames that launched the blocks now returning from the chain.
  frame_record_t current_frame;
  frame_record_t recent_frames [0:HISTORY];
  frame_record_t returning;

  assign current_frame.block = block;
  assign current_frame.shift = shift;
  assign current_frame.inverse = inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i <= HISTORY; i++) begin
        history[i] <= '0;
      end
    end else if (frame_end) begin
      history[1] <= current_frame;
      for (int i = 2; i <= HISTORY; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_comb begin
    recent_frames[0] = current_frame;
    for (int i = 1; i <= HISTORY; i++) begin
      recent_frames[i] = history[i];
    end
  end

  assign returning = (phase >= PHASE_W'(LAG_PHASE)) ? recent_frames[LAG_FRAMES] : recent_frames[LAG_FRAMES+1];

  // READ TARGET
  // Pass 2 reads run READ_LATENCY launches ahead, so near the frame end they serve the next frame.
  logic               read_next_frame;
  logic               read_enable;
  logic [BLOCK_W-1:0] read_block;

  assign read_next_frame = (phase >= PHASE_W'(FRAME - READ_LATENCY));

  always_comb begin
    if (!read_next_frame) begin
      read_enable = (segment == SEGMENT_PASS2);
      read_block = block;
    end else if (segment == SEGMENT_LOOP) begin
      read_enable = (frames_left == FRAMES_W'(1));
      read_block = '0;
    end else begin
      read_enable = (segment == SEGMENT_PASS2) && !last_block;
      read_block = block + 1'b1;
    end
  end

  // STAGE MODES
  logic [STAGES-1:0] mode;

  always_comb begin
    if (segment != SEGMENT_PASS2) begin
      mode = '1;
    end else if (inverse) begin
      mode = STAGES'((9'd1 << shift) - 9'd1);
    end else begin
      mode = STAGES'(9'h0ff << (4'd8 - shift));
    end
  end

  // LAUNCH RECORD
  if (BUTTERFLIES == 2) begin : g_launch_lanes
    assign launch.lanes = head_lanes;
  end else begin : g_launch_lanes_one
    assign launch.lanes = phase[0] ? head_lanes[LANE_DATA_W +: LANE_DATA_W] : head_lanes[0 +: LANE_DATA_W];
  end
  assign launch.modulus = modulus;
  assign launch.valid = frame_has_block;
  assign launch.block_start = (phase == '0);
  assign launch.inverse = inverse;
  assign launch.final_pass = final_pass;
  assign launch.last_block = last_block;
  assign launch.mode = mode;
  assign launch.from_scratchpad = (segment == SEGMENT_PASS2);
  assign launch.twid_frame_start = (phase == '0);
  assign launch.twid_inverse = twiddle_inverse;
  assign launch.twid_last = (segment == SEGMENT_FLUSH) && (frames_left == FRAMES_W'(1))
                         && (phase == PHASE_W'(FRAME - 1));
  assign launch.status_push = frame_has_block && final_pass && (phase == PHASE_W'(FRAME - 1));
  assign launch.protocol_error = protocol_error | (data_pop & beat_error);
  assign launch.read_enable = read_enable;
  assign launch.read_block = read_block;
  assign launch.read_beat = phase + PHASE_W'(READ_LATENCY);
  assign launch.read_shift = shift;
  assign launch.read_inverse = inverse;
  assign launch.write_block = returning.block;
  assign launch.write_beat = phase - PHASE_W'(LAG_PHASE);
  assign launch.write_shift = returning.shift;
  assign launch.write_inverse = returning.inverse;

  // SCHEDULE CHECKS
  if (CHAIN_EXIT_LATENCY != PAIR_LATENCY[0] + PAIR_LATENCY[1] + PAIR_LATENCY[2] + PAIR_LATENCY[3] + 4) begin : g_exit_check
    $error("CHAIN_EXIT_LATENCY is not the sum of the pair latencies and the four links");
  end
  if (LEAD_IN_FRAMES < lead_in_formula()) begin : g_lead_in_check
    $error("LEAD_IN_FRAMES is below its formula value");
  end
  if (DIR_GAP_FRAMES < dir_gap_formula()) begin : g_dir_gap_check
    $error("DIR_GAP_FRAMES is below its formula value");
  end
  if (LOOP_GAP_FRAMES < loop_gap_formula()) begin : g_loop_gap_check
    $error("LOOP_GAP_FRAMES is below its formula value");
  end
  if (FLUSH_FRAMES < flush_formula()) begin : g_flush_check
    $error("FLUSH_FRAMES is below its formula value");
  end
  if (DIR_FLIP_OFFSET != dir_flip_formula()) begin : g_flip_check
    $error("DIR_FLIP_OFFSET does not match the last stage's read offset");
  end
  if (DIR_FLIP_OFFSET > FRAME * DIR_GAP_FRAMES + TWID_READ_OFFSET[0] - 2) begin : g_flip_window_check
    $error("DIR_FLIP_OFFSET lies past the first window of the new direction");
  end
  if (FRAME * (FLUSH_FRAMES + 1) < DIR_FLIP_OFFSET) begin : g_flush_flip_check
    $error("a flush ends before the old direction's last window");
  end
  if (FLUSH_FRAMES >= (1 << FRAMES_W) || LOOP_GAP_FRAMES >= (1 << FRAMES_W) || DIR_GAP_FRAMES >= (1 << FRAMES_W)) begin : g_frames_width_check
    $error("frame counter too narrow");
  end

endmodule
