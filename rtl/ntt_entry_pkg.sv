// Launch records of the entry's sequencer and the scratchpad address map.
package ntt_entry_pkg;

  import ntt_pkg::*;

  localparam int BLOCK_W = 8;                  // block index within a pass
  localparam int SHIFT_W = 4;                  // log2 N - 8
  localparam int BANK_W = 5;
  localparam int ELEMENT_W = 16;
  localparam int LANE_DATA_W = LANES * COEF_W;

  // SEQUENCER OUTPUT
  // One record per advance cycle, in launch order. The read request is for the launch
  // READ_LATENCY cycles later, the write address for the launch CHAIN_EXIT_LATENCY + 1 earlier.
  // The write enable itself comes back with the beat on the return bus.
  typedef struct packed {
    logic [LANE_DATA_W-1:0] lanes;
    logic [COEF_W-1:0]      modulus;
    logic                   valid;
    logic                   block_start;
    logic                   inverse;
    logic                   final_pass;
    logic                   last_block;
    logic [STAGES-1:0]      mode;
    logic                   from_scratchpad;
    logic                   twid_frame_start;
    logic                   twid_inverse;
    logic                   twid_last;
    logic                   status_push;
    logic                   protocol_error;
    logic                   read_enable;
    logic [BLOCK_W-1:0]     read_block;
    logic [PHASE_W-1:0]     read_beat;
    logic [SHIFT_W-1:0]     read_shift;
    logic                   read_inverse;
    logic [BLOCK_W-1:0]     write_block;
    logic [PHASE_W-1:0]     write_beat;
    logic [SHIFT_W-1:0]     write_shift;
    logic                   write_inverse;
  } sequence_t;

  // LAUNCH PIPELINE RECORD
  typedef struct packed {
    logic [LANE_DATA_W-1:0]         lanes;
    logic [COEF_W-1:0]              modulus;
    logic                           valid;
    logic                           block_start;
    logic                           inverse;
    logic                           final_pass;
    logic                           last_block;
    logic [STAGES-1:0]              mode;
    logic                           from_scratchpad;
    logic                           twid_frame_start;
    logic                           twid_inverse;
    logic                           twid_last;
    logic                           status_push;
    logic                           protocol_error;
    logic                           read_enable;
    logic [LANES*BANK_W-1:0]        read_bank;
    logic [LANES*BANK_ADDR_W-1:0]   read_row;
    logic [LANES*BANK_W-1:0]        write_bank;
    logic [LANES*BANK_ADDR_W-1:0]   write_row;
  } launch_t;

  // BLOCK POSITIONS
  // Chain entry: lanes l1 l0 = p6 p7, beat c5..c0 = p4 p2 p0 p1 p3 p5. At BUTTERFLIES = 1,
  // lane l0 = p7 and beat c6..c0 = p5 p3 p1 p0 p2 p4 p6.
  function automatic logic [7:0] entry_position(logic [PHASE_W-1:0] beat, logic [1:0] lane);
    logic [6:0] index;
    index = 7'(beat);
    if (BUTTERFLIES == 1) begin
      return {lane[0], index[0], index[6], index[1], index[5], index[2], index[4], index[3]};
    end
    return {lane[0], lane[1], beat[0], beat[5], beat[1], beat[4], beat[2], beat[3]};
  endfunction

  // Chain exit: lanes l1 l0 = p1 p0, beat c5..c0 = p7 p5 p3 p2 p4 p6. At BUTTERFLIES = 1,
  // lane l0 = p0 and beat c6..c0 = p6 p4 p2 p1 p3 p5 p7.
  function automatic logic [7:0] exit_position(logic [PHASE_W-1:0] beat, logic [1:0] lane);
    logic [6:0] index;
    index = 7'(beat);
    if (BUTTERFLIES == 1) begin
      return {index[0], index[6], index[1], index[5], index[2], index[4], index[3], lane[0]};
    end
    return {beat[5], beat[0], beat[4], beat[1], beat[3], beat[2], lane[1], lane[0]};
  endfunction

  function automatic logic [7:0] reverse8(logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7-i];
    end
    return reversed;
  endfunction

  // ELEMENT INDEX
  // Pass 1 results are written in exit order, pass 2 operands read in entry order.
  function automatic logic [ELEMENT_W-1:0] write_element(
    logic [BLOCK_W-1:0] block, logic [PHASE_W-1:0] beat, logic [1:0] lane,
    logic [SHIFT_W-1:0] shift, logic inverse);
    logic [7:0] position;
    position = exit_position(beat, lane);
    if (inverse) begin
      return {block, reverse8(position)};
    end
    return {8'b0, block} | ({8'b0, position} << shift);
  endfunction

  function automatic logic [ELEMENT_W-1:0] read_element(
    logic [BLOCK_W-1:0] block, logic [PHASE_W-1:0] beat, logic [1:0] lane,
    logic [SHIFT_W-1:0] shift, logic inverse);
    logic [7:0] position;
    logic [7:0] reversed;
    logic [7:0] low_mask;
    position = entry_position(beat, lane);
    if (!inverse) begin
      return {block, position};
    end
    reversed = reverse8(position);
    low_mask = 8'((9'd1 << shift) - 9'd1);
    return {8'b0, block} | {8'b0, reversed & ~low_mask} | {reversed & low_mask, 8'b0};
  endfunction

  // BANK MAP
  // Bank bits 4:2 are element bits 4:2, bank bits 1:0 the XOR of all two-bit fields, and the
  // row is the element's upper 11 bits.
  function automatic logic [1:0] fold_of(logic [ELEMENT_W-1:0] element);
    logic [1:0] fold;
    fold = '0;
    for (int field = 0; field < ELEMENT_W / 2; field++) begin
      fold = fold ^ element[2*field +: 2];
    end
    return fold;
  endfunction

endpackage
