// Twiddle pages of the two stages of a pair, loaded from the twiddle stream and read per beat.
module ntt_twiddle_pages
  import ntt_pkg::*;
(
  input  logic                              clk,
  input  logic                              enable,           // advance or reset
  input  logic                              reset,
  input  logic                              advance,
  input  logic                              scan_en,
  input  logic [1:0]                        position,
  input  logic [TWID_BUS_W-1:0]             twiddle_bus,      // pair input register
  input  logic [PHASE_W-1:0]                first_beat,       // beat entering the first stage
  input  logic                              first_inverse,
  input  logic [PHASE_W-1:0]                second_beat,      // beat entering the second stage
  input  logic                              second_inverse,
  output logic [BUTTERFLIES*TWID_PAIR_W-1:0] first_twiddle,   // two cycles later
  output logic [BUTTERFLIES*TWID_PAIR_W-1:0] second_twiddle
);

  localparam int PAGE_W = 6;                 // 64 pairs a page
  localparam int ENTRY_W = 2 + PAGE_W;       // write enables of butterflies 1 and 0, page address
  localparam int TABLE_ENTRIES = 4 * 2 * 2 * FRAME;
  localparam int WRITE_LATENCY = 2;          // stream beat in the entry's output register to page write
  localparam logic [63:0] TWIDDLE_MASK = 64'hFFFF_FFFF_0FFF_FFFF;   // w' and w, bits 31:28 are zero

  // WRITE SCHEDULE
  // Slots 0 and 1 feed forward stage 7 (inverse stage 0), slot 2 feeds forward stage 6
  // (inverse stage 1) and slot 3 the other six stages, packed into the free stream phases
  // from each stage's window start in order of decreasing need.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int window_start(int stage);
    return ((TWID_READ_OFFSET[stage] - WRITE_LATENCY) % FRAME + FRAME) % FRAME;
  endfunction

  function automatic int table_index(int pair, int direction, int half, int phase);
    return ((pair * 2 + direction) * 2 + half) * FRAME + phase;
  endfunction

  function automatic logic [TABLE_ENTRIES*ENTRY_W-1:0] write_schedule();
    logic [TABLE_ENTRIES*ENTRY_W-1:0] schedule;
    int owner [FRAME];
    int group [FRAME];
    int stage;
    int need;
    int count;
    int phase;
    int offset;
    logic [ENTRY_W-1:0] entry;
    logic split;
    schedule = '0;
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < FRAME; index++) begin
        owner[index] = -1;
        group[index] = 0;
      end
      for (int rank = 0; rank < 6; rank++) begin
        stage = direction == 1 ? 2 + rank : 5 - rank;
        need = direction == 1 ? 1 << (7 - stage) : 1 << stage;
        count = 0;
        for (int step = 0; step < FRAME; step++) begin
          phase = (window_start(stage) + step) % FRAME;
          if (owner[phase] < 0 && count < need) begin
            owner[phase] = stage;
            group[phase] = count;
            count++;
          end
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        for (int half = 0; half < 2; half++) begin
          stage = 2 * pair + half;
          split = direction == 1 ? stage % 2 == 0 : stage % 2 == 1;
          for (int index = 0; index < FRAME; index++) begin
            offset = (index - window_start(stage) + FRAME) % FRAME;
            entry = '0;
            if (stage == (direction == 1 ? 0 : 7) || stage == (direction == 1 ? 1 : 6)) begin
              entry = {2'b11, PAGE_W'(offset)};
            end else if (owner[index] == stage && split) begin
              entry = {group[index] % 2 == 1, group[index] % 2 == 0, PAGE_W'(group[index] / 2)};
            end else if (owner[index] == stage) begin
              entry = {2'b11, PAGE_W'(group[index])};
            end
            schedule[table_index(pair, direction, half, index) * ENTRY_W +: ENTRY_W] = entry;
          end
        end
      end
    end
    return schedule;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [TABLE_ENTRIES*ENTRY_W-1:0] WRITE_SCHEDULE = write_schedule();

  // CONTROL CLOCK
  logic control_clk;

  ntt_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // STREAM PHASE
  logic [PHASE_W-1:0] phase_count;
  logic [PHASE_W-1:0] stream_phase;
  logic [PHASE_W-1:0] next_phase;
  logic               stream_inverse;

  assign stream_phase = twiddle_bus[TWID_FRAME_START] ? '0 : phase_count;
  assign next_phase = stream_phase + PHASE_W'(1);
  assign stream_inverse = twiddle_bus[TWID_INVERSE];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      phase_count <= '0;
    end else begin
      phase_count <= next_phase;
    end
  end

  // STRAP
  // A copy of the strap is registered here, beside the RAM controls that decode it.
  logic [1:0]         strap;
  logic [PHASE_W-1:0] window_first [2];

  always_ff @(posedge clk) begin
    strap <= position;
  end

  for (genvar half = 0; half < 2; half++) begin : g_window
    always_comb begin
      case (strap)
        2'd0: window_first[half] = PHASE_W'(window_start(half));
        2'd1: window_first[half] = PHASE_W'(window_start(2 + half));
        2'd2: window_first[half] = PHASE_W'(window_start(4 + half));
        default: window_first[half] = PHASE_W'(window_start(6 + half));
      endcase
    end
  end

  // PAGE SELECT
  // The select of a stage toggles as its write window starts, so that the page just
  // loaded is read from then on while the other one is loaded.
  logic page [2];

  for (genvar half = 0; half < 2; half++) begin : g_control
    always_ff @(posedge control_clk) begin
      if (reset) begin
        page[half] <= 1'b0;
      end else begin
        page[half] <= page[half] ^ (next_phase == window_first[half]);
      end
    end
  end

  // READ ADDRESSES
  // The pair of a beat is found from the position bits that its beat index carries at this
  // pair's input, which differ by position and direction.
  function automatic logic [PAGE_W-1:0] read_group(logic [1:0] pair, logic inverse, logic [5:0] beat_index);
    logic [PAGE_W-1:0] group;
    case ({inverse, pair})
      3'b001: group = {4'b0, beat_index[5], beat_index[0]};
      3'b010: group = {2'b0, beat_index[5], beat_index[0], beat_index[4], beat_index[1]};
      3'b011: group = {beat_index[5], beat_index[0], beat_index[4], beat_index[1], beat_index[3], beat_index[2]};
      3'b100: group = {beat_index[3], beat_index[2], beat_index[4], beat_index[1], beat_index[5], beat_index[0]};
      3'b101: group = {2'b0, beat_index[3], beat_index[2], beat_index[4], beat_index[1]};
      3'b110: group = {4'b0, beat_index[3], beat_index[2]};
      default: group = '0;
    endcase
    return group;
  endfunction

  logic [PAGE_W-1:0] first_group;
  logic [PAGE_W-1:0] second_group;

  assign first_group = read_group(strap, first_inverse, 6'(first_beat));
  assign second_group = read_group(strap, second_inverse, 6'(second_beat));

  // WRITE CONTROL
  // Looked up from the phase of the beat in the input register itself, so that the first
  // beat after a reset or a resynchronisation is written to the right place.
  logic [ENTRY_W-1:0] write_control [2];

  assign write_control[0] = WRITE_SCHEDULE[{strap, stream_inverse, 1'b0, stream_phase} * ENTRY_W +: ENTRY_W];
  assign write_control[1] = WRITE_SCHEDULE[{strap, stream_inverse, 1'b1, stream_phase} * ENTRY_W +: ENTRY_W];

  // PAGE RAMS

  for (genvar half = 0; half < ((BUTTERFLIES == 2) ? 2 : 0); half++) begin : g_stage
    for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_butterfly
      logic [1:0]             slot;
      logic [TWID_PAIR_W-1:0] write_data;
      logic [6:0]             read_address;
      logic [TWID_PAIR_W-1:0] read_data;

      // Source slot: the split stage of the direction at the chain's end takes slots 0
      // and 1, its neighbour slot 2, all other stages slot 3.
      always_comb begin
        if (strap == (stream_inverse ? 2'd0 : 2'd3) && half == (stream_inverse ? 0 : 1)) begin
          slot = 2'(butterfly);
        end else if (strap == (stream_inverse ? 2'd0 : 2'd3)) begin
          slot = 2'd2;
        end else begin
          slot = 2'd3;
        end
      end

      assign write_data = twiddle_bus[slot * TWID_PAIR_W +: TWID_PAIR_W];
      assign read_address = {page[half], half == 0 ? first_group : second_group};

      ntt_ram_twiddle #(
        .READ_MASK (TWIDDLE_MASK)
      ) u_ram (
        .clk           (clk),
        .advance       (advance),
        .scan_en       (scan_en),
        .write_enable  (write_control[half][PAGE_W + butterfly]),
        .write_address ({~page[half], write_control[half][PAGE_W-1:0]}),
        .write_data    (write_data),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_data)
      );

      if (half == 0) begin : g_first
        assign first_twiddle[butterfly * TWID_PAIR_W +: TWID_PAIR_W] = read_data;
      end else begin : g_second
        assign second_twiddle[butterfly * TWID_PAIR_W +: TWID_PAIR_W] = read_data;
      end
    end
  end

  // SIZE 1
  // One butterfly a stage and two pairs a step. Slot 0 carries the 128-pair stage (forward 7,
  // inverse 0), which keeps the pair of each beat at the beat's own address and rewrites it
  // one cycle after the read for the block before, so it needs no page select. Slot 1 carries
  // the other stages, packed from each window start in order of decreasing need.
  localparam int ONE_ENTRY_W = 1 + PAGE_W + 1;   // write enable, address
  localparam int ONE_TABLE_ENTRIES = 4 * 2 * 2 * FRAME;

  function automatic bit full_stage(int stage, int direction);
    return stage == ((direction == 1) ? 0 : 7);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [ONE_TABLE_ENTRIES*ONE_ENTRY_W-1:0] write_schedule_one();
    logic [ONE_TABLE_ENTRIES*ONE_ENTRY_W-1:0] schedule;
    int owner [FRAME];
    int group [FRAME];
    int stage;
    int need;
    int count;
    int phase;
    logic [ONE_ENTRY_W-1:0] entry;
    schedule = '0;
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < FRAME; index++) begin
        owner[index] = -1;
        group[index] = 0;
      end
      for (int rank = 0; rank < 7; rank++) begin
        stage = direction == 1 ? 1 + rank : 6 - rank;
        need = direction == 1 ? 1 << (7 - stage) : 1 << stage;
        count = 0;
        for (int step = 0; step < FRAME; step++) begin
          phase = (window_start(stage) + step) % FRAME;
          if (owner[phase] < 0 && count < need) begin
            owner[phase] = stage;
            group[phase] = count;
            count++;
          end
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        for (int half = 0; half < 2; half++) begin
          stage = 2 * pair + half;
          for (int index = 0; index < FRAME; index++) begin
            entry = '0;
            if (full_stage(stage, direction)) begin
              entry = {1'b1, 7'((index - TWID_READ_OFFSET[stage] + 2 * FRAME) % FRAME)};
            end else if (owner[index] == stage) begin
              entry = {1'b1, 7'(group[index])};
            end
            schedule[table_index(pair, direction, half, index) * ONE_ENTRY_W +: ONE_ENTRY_W] = entry;
          end
        end
      end
    end
    return schedule;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Page address of the other stages at BUTTERFLIES = 1, from the beat bits that hold the group.
  function automatic logic [PAGE_W-1:0] read_group_one(logic [1:0] pair, logic half, logic inverse, logic [6:0] beat_index);
    logic [PAGE_W-1:0] group;
    case ({inverse, pair, half})
      4'b0001: group = {5'b0, beat_index[0]};
      4'b0010: group = {4'b0, beat_index[0], beat_index[6]};
      4'b0011: group = {3'b0, beat_index[0], beat_index[6], beat_index[1]};
      4'b0100: group = {2'b0, beat_index[0], beat_index[6], beat_index[1], beat_index[5]};
      4'b0101: group = {1'b0, beat_index[0], beat_index[6], beat_index[1], beat_index[5], beat_index[2]};
      4'b0110: group = {beat_index[0], beat_index[6], beat_index[1], beat_index[5], beat_index[2], beat_index[4]};
      4'b1001: group = {beat_index[3], beat_index[4], beat_index[2], beat_index[5], beat_index[1], beat_index[6]};
      4'b1010: group = {1'b0, beat_index[3], beat_index[4], beat_index[2], beat_index[5], beat_index[1]};
      4'b1011: group = {2'b0, beat_index[3], beat_index[4], beat_index[2], beat_index[5]};
      4'b1100: group = {3'b0, beat_index[3], beat_index[4], beat_index[2]};
      4'b1101: group = {4'b0, beat_index[3], beat_index[4]};
      4'b1110: group = {5'b0, beat_index[3]};
      default: group = '0;
    endcase
    return group;
  endfunction

  for (genvar half = 0; half < ((BUTTERFLIES == 1) ? 2 : 0); half++) begin : g_stage_one
    localparam logic [ONE_TABLE_ENTRIES*ONE_ENTRY_W-1:0] WRITE_SCHEDULE_ONE = write_schedule_one();
    logic [ONE_ENTRY_W-1:0] write_control_one;
    logic                   write_full;
    logic                   read_full;
    logic [PHASE_W-1:0]     read_beat;
    logic                   read_inverse;
    logic [TWID_PAIR_W-1:0] write_data;
    logic [6:0]             write_address;
    logic [6:0]             read_address;
    logic [TWID_PAIR_W-1:0] read_data;
    logic                   write_enable;

    assign write_control_one = WRITE_SCHEDULE_ONE[{strap, stream_inverse, 1'(half), stream_phase} * ONE_ENTRY_W +: ONE_ENTRY_W];
    assign write_full = (strap == (stream_inverse ? 2'd0 : 2'd3)) && (half == (stream_inverse ? 0 : 1));
    assign write_data = twiddle_bus[(write_full ? 0 : 1) * TWID_PAIR_W +: TWID_PAIR_W];
    assign write_address = write_full ? write_control_one[PAGE_W:0] : {~page[half], write_control_one[PAGE_W-1:0]};

    assign read_beat = (half == 0) ? first_beat : second_beat;
    assign read_inverse = (half == 0) ? first_inverse : second_inverse;
    assign read_full = (strap == (read_inverse ? 2'd0 : 2'd3)) && (half == (read_inverse ? 0 : 1));
    assign read_address = read_full ? 7'(read_beat) : {page[half], read_group_one(strap, 1'(half), read_inverse, 7'(read_beat))};

    // After a change of direction the bus can already carry the 128-pair schedule while this
    // RAM still serves the old direction's one-pair stage at {page, 0}. That schedule writes
    // every address, so it waits until the stage reads beats of the new direction.
    assign write_enable = write_control_one[ONE_ENTRY_W-1] && (!write_full || read_full);

    ntt_ram_twiddle #(
      .READ_MASK (TWIDDLE_MASK)
    ) u_ram (
      .clk           (clk),
      .advance       (advance),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    if (half == 0) begin : g_first
      assign first_twiddle = read_data;
    end else begin : g_second
      assign second_twiddle = read_data;
    end
  end

endmodule
