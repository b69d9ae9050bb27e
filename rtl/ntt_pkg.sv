// Shared widths, bus layouts and schedule constants of the NTT engine.

`ifndef NTT_BUTTERFLIES
`define NTT_BUTTERFLIES 2
`endif

package ntt_pkg;

  // SIZE
  localparam int BUTTERFLIES = `NTT_BUTTERFLIES;  // butterflies per stage, 1 or 2
  localparam int LANES = 2 * BUTTERFLIES;
  localparam int STAGES = 8;
  localparam int COEF_W = 28;
  localparam int BEATS_PER_BLOCK = 256 / LANES;   // one frame
  localparam int FRAME = BEATS_PER_BLOCK;
  localparam int PHASE_W = $clog2(FRAME);
  localparam int PORT_LANES = 4;                  // coefficients a port beat
  localparam int PORT_DATA_W = PORT_LANES * COEF_W;

  // CHAIN BUS
  localparam int CHAIN_LANES_LSB = 0;
  localparam int CHAIN_Q_LSB = LANES * COEF_W;
  localparam int CHAIN_VALID = CHAIN_Q_LSB + COEF_W;
  localparam int CHAIN_BLOCK_START = CHAIN_VALID + 1;
  localparam int CHAIN_INVERSE = CHAIN_VALID + 2;
  localparam int CHAIN_FINAL = CHAIN_VALID + 3;
  localparam int CHAIN_MODE_LSB = CHAIN_VALID + 4;  // 8 bits, one per chain stage
  localparam int CHAIN_LAST_BLOCK = CHAIN_MODE_LSB + STAGES;
  localparam int CHAIN_W = CHAIN_LAST_BLOCK + 1;

  // TWIDDLE BUS
  localparam int TWID_SLOTS = 4;
  localparam int TWID_PAIR_W = 64;
  localparam int TWID_DATA_W = TWID_SLOTS * TWID_PAIR_W;   // a port beat
  localparam int TWID_STEP_SLOTS = 2 * BUTTERFLIES;         // pairs an advance cycle
  localparam int TWID_STEP_W = TWID_STEP_SLOTS * TWID_PAIR_W;
  localparam int TWID_FRAME_START = TWID_STEP_W;
  localparam int TWID_INVERSE = TWID_STEP_W + 1;
  localparam int TWID_BUS_W = TWID_STEP_W + 2;

  // SCRATCHPAD
  localparam int BANKS = 32;
  localparam int BANK_ROWS = 2048;
  localparam int BANK_ADDR_W = 11;
  localparam int BANK_DATA_W = 32;
  localparam int BANK_CHECK_W = 7;
  localparam int BANK_WORD_W = BANK_DATA_W + BANK_CHECK_W;

  // SCAN
  localparam int SCAN_CHAINS_STAGE = 8;
  localparam int SCAN_CHAINS_ENTRY = 6;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS_TOTAL = 4 * SCAN_CHAINS_STAGE + SCAN_CHAINS_ENTRY + SCAN_CHAINS_TOP;

  // STAGE PAIR SCHEDULE
  // In advance cycles. Pair latency runs from a pair's input register to its output
  // register, the other figures from a beat in the entry's chain output register.
  // Where a value depends on the size, the first is that at BUTTERFLIES = 2.
  localparam int BFLY_LATENCY = 8;
  localparam int PAIR_LATENCY [4] = BUTTERFLIES == 2 ? '{52, 37, 31, 17} : '{84, 53, 39, 26};
  localparam int TWID_READ_OFFSET [8] = BUTTERFLIES == 2 ? '{2, 10, 55, 63, 93, 101, 125, 133} : '{2, 12, 87, 98, 141, 154, 181, 198};
  localparam int CHAIN_EXIT_LATENCY = BUTTERFLIES == 2 ? 141 : 206;

  // SEQUENCER SCHEDULE
  // Frame counts follow from the stage pair schedule above; the entry checks them when it elaborates.
  // Return latency runs from a beat in S3's output register to its bank write edge, read latency
  // from the entry's bank port register to its chain output register, both in advance cycles.
  // The twiddle stream takes a new direction this many advance cycles after the old direction's
  // last block launched. Reset depth is the clock edge after which the logic behind the ports
  // is in reset, counting the first edge that samples rst_n low as edge 1. Output latency counts
  // clock edges from the one that loads a beat into S3's output register to the one that puts
  // it on m_coef_tdata, with the output buffer empty.
  localparam int LEAD_IN_FRAMES = 1;
  localparam int DIR_GAP_FRAMES = BUTTERFLIES == 2 ? 3 : 2;
  localparam int LOOP_GAP_FRAMES = BUTTERFLIES == 2 ? 3 : 2;
  localparam int FLUSH_FRAMES = BUTTERFLIES == 2 ? 4 : 3;
  localparam int RETURN_LATENCY = 4;
  localparam int READ_LATENCY = 7;
  localparam int DIR_FLIP_OFFSET = BUTTERFLIES == 2 ? 131 : 198;
  localparam int RESET_DEPTH = 3;
  localparam int OUTPUT_LATENCY = 3;

  function automatic int frames_for(int cycles);
    return (cycles + FRAME - 1) / FRAME;
  endfunction

  function automatic int lead_in_formula();
    int frames;
    frames = frames_for(FRAME + 2 - TWID_READ_OFFSET[0]);
    return (frames < 1) ? 1 : frames;
  endfunction

  function automatic int dir_gap_formula();
    return frames_for(TWID_READ_OFFSET[STAGES-1] - TWID_READ_OFFSET[0]);
  endfunction

  function automatic int loop_gap_formula();
    return frames_for(CHAIN_EXIT_LATENCY + RETURN_LATENCY + READ_LATENCY - 2);
  endfunction

  function automatic int flush_formula();
    return frames_for(CHAIN_EXIT_LATENCY) + 1;
  endfunction

  // At BUTTERFLIES = 1 forward stage 7 writes the pair of each beat one cycle after its read
  // for the block before, so its window ends two steps later than at 2.
  function automatic int dir_flip_formula();
    return TWID_READ_OFFSET[STAGES-1] - ((BUTTERFLIES == 2) ? 2 : 0);
  endfunction

endpackage
