// Testbench of the entry partition alone, with a stand-in chain and the scratchpad banks.
`timescale 1ns/1ps

module ntt_entry_tb;

  import ntt_pkg::*;
  import ntt_entry_pkg::*;
  import ntt_secded_pkg::*;

  localparam int EXIT = CHAIN_EXIT_LATENCY;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  // RESET AND ADVANCE AS THE TOP DISTRIBUTES THEM
  logic rst_n;
  logic reset_n_pin;
  logic reset_n_fanout;
  logic advance_out;
  logic advance_fanout;
  logic advance_chain;

  always_ff @(posedge clk) begin
    reset_n_pin <= rst_n;
    reset_n_fanout <= reset_n_pin;
    advance_fanout <= advance_out & reset_n_fanout;
    advance_chain <= advance_fanout & reset_n_fanout;
  end

  // DEVICE
  logic                         coef_in_valid;
  logic [LANE_DATA_W-1:0]       coef_in_lanes;
  logic                         coef_in_user;
  logic                         coef_in_last;
  logic                         coef_in_ready;
  logic                         twid_in_valid;
  logic [TWID_DATA_W-1:0]       twid_in_data;
  logic                         twid_in_last;
  logic                         twid_in_ready;
  logic [CHAIN_W-1:0]           chain_out;
  logic [TWID_BUS_W-1:0]        twid_out;
  logic [LANE_DATA_W:0]         ret_in;
  logic [BANKS-1:0]             bank_enable;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS*BANK_ADDR_W-1:0] bank_address;
  logic [BANKS*BANK_WORD_W-1:0] bank_write_data;
  logic [BANKS*BANK_WORD_W-1:0] bank_read_data;
  logic                         out_room;
  logic [3:0]                   status;
  logic [SCAN_CHAINS_ENTRY-1:0] scan_out;

  ntt_entry dut (
    .clk             (clk),
    .rst_n           (reset_n_fanout),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .coef_in_valid   (coef_in_valid),
    .coef_in_lanes   (coef_in_lanes),
    .coef_in_user    (coef_in_user),
    .coef_in_last    (coef_in_last),
    .coef_in_ready   (coef_in_ready),
    .twid_in_valid   (twid_in_valid),
    .twid_in_data    (twid_in_data),
    .twid_in_last    (twid_in_last),
    .twid_in_ready   (twid_in_ready),
    .chain_out       (chain_out),
    .twid_out        (twid_out),
    .ret_in          (ret_in),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .advance_out     (advance_out),
    .out_room        (out_room),
    .status          (status)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ntt_ram_bank u_bank (
      .clk        (clk),
      .rst_n      (reset_n_fanout),
      .advance    (advance_fanout),
      .scan_en    (1'b0),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank*BANK_ADDR_W +: BANK_ADDR_W]),
      .write_data (bank_write_data[bank*BANK_WORD_W +: BANK_WORD_W]),
      .read_data  (bank_read_data[bank*BANK_WORD_W +: BANK_WORD_W])
    );
  end

  // STAND-IN CHAIN
  // Passes every beat unchanged after exactly CHAIN_EXIT_LATENCY advance cycles.
  logic [CHAIN_W-1:0] chain_delay [EXIT];
  logic [CHAIN_W-1:0] chain_exit;

  always_ff @(posedge clk) begin
    if (!reset_n_fanout) begin
      for (int i = 0; i < EXIT; i++) chain_delay[i] <= '0;
    end else if (advance_chain) begin
      chain_delay[0] <= chain_out;
      for (int i = 1; i < EXIT; i++) chain_delay[i] <= chain_delay[i-1];
    end
  end

  assign chain_exit = chain_delay[EXIT-1];
  assign ret_in = {chain_exit[CHAIN_VALID] & ~chain_exit[CHAIN_FINAL], chain_exit[LANE_DATA_W-1:0]};

  // TEST STATE
  int errors = 0;
  int checks = 0;
  string test_name;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("TEST FAIL %0t: %s", $time, message);
  endtask

  // EXPECTED FRAMES
  // The test's own schedule model: one record per frame, in launch order.
  typedef struct {
    bit       has_block;
    bit       final_pass;
    bit       last_block;
    bit       inverse;
    bit       flush_last;
    int       shift;
    int       pass_index;
    int       block;
    int       transform;
  } frame_t;

  frame_t frames [$];
  bit     chain_empty;
  bit     previous_inverse;
  int     transform_count;

  task automatic add_empty(int count, bit flush);
    frame_t frame;
    for (int i = 0; i < count; i++) begin
      frame = '{default: 0};
      frame.flush_last = flush && (i == count - 1);
      frames.push_back(frame);
    end
  endtask

  task automatic plan_transform(int log2n, bit inverse);
    frame_t frame;
    int shift = log2n - 8;
    if (chain_empty) add_empty(LEAD_IN_FRAMES, 1'b0);
    else if (inverse != previous_inverse) add_empty(DIR_GAP_FRAMES, 1'b0);
    for (int pass_index = 0; pass_index < ((shift == 0) ? 1 : 2); pass_index++) begin
      if (pass_index == 1) add_empty(LOOP_GAP_FRAMES, 1'b0);
      for (int block = 0; block < (1 << shift); block++) begin
        frame = '{default: 0};
        frame.has_block = 1'b1;
        frame.final_pass = (pass_index == 1) || (shift == 0);
        frame.last_block = (block == (1 << shift) - 1);
        frame.inverse = inverse;
        frame.shift = shift;
        frame.pass_index = pass_index;
        frame.block = block;
        frame.transform = transform_count;
        frames.push_back(frame);
      end
    end
    chain_empty = 1'b0;
    previous_inverse = inverse;
    transform_count++;
  endtask

  // STIMULUS QUEUES
  logic [LANE_DATA_W+1:0] coef_queue [$];               // {last, user, lanes}
  int                     coef_gap;
  int                     twid_gap;
  int                     room_gap;

  function automatic logic [LANE_DATA_W-1:0] config_lanes(int log2n, bit inverse, bit flush, logic [27:0] modulus);
    logic [LANE_DATA_W-1:0] lanes = '0;
    lanes[4:0] = 5'(log2n);
    lanes[8] = inverse;
    lanes[9] = flush;
    lanes[COEF_W +: COEF_W] = modulus;
    return lanes;
  endfunction

  // Data values name their input position: transform, block, beat and lane.
  function automatic logic [COEF_W-1:0] tag(int transform, int block, int beat, int lane);
    return COEF_W'((transform << 20) | (block << 8) | (beat << 2) | lane);
  endfunction

  task automatic send_transform(int log2n, bit inverse);
    int beats = 1 << (log2n - 2);
    logic [LANE_DATA_W-1:0] lanes;
    coef_queue.push_back({1'b0, 1'b1, config_lanes(log2n, inverse, 1'b0, 28'h8000001)});
    for (int i = 0; i < beats; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane*COEF_W +: COEF_W] = tag(transform_count, i / FRAME, i % FRAME, lane);
      end
      coef_queue.push_back({i == beats - 1, 1'b0, lanes});
    end
    plan_transform(log2n, inverse);
  endtask

  task automatic send_flush();
    coef_queue.push_back({1'b1, 1'b1, config_lanes(0, 1'b0, 1'b1, '0)});
    add_empty(FLUSH_FRAMES, 1'b1);
    chain_empty = 1'b1;
  endtask

  // WEST STATIONS
  // The top registers ready once and the transfer once, so a beat reaches the entry two
  // cycles after the ready that let it pass.
  logic coef_ready_pin;
  logic twid_ready_pin;
  int   twid_sent;
  int   seed;

  always_ff @(posedge clk) begin
    coef_ready_pin <= coef_in_ready & reset_n_pin;
    twid_ready_pin <= twid_in_ready & reset_n_pin;
  end

  always @(posedge clk) begin
    coef_in_valid <= 1'b0;
    twid_in_valid <= 1'b0;
    if (coef_ready_pin && coef_queue.size() > 0 && ($urandom % 100) >= coef_gap) begin
      {coef_in_last, coef_in_user, coef_in_lanes} <= coef_queue.pop_front();
      coef_in_valid <= 1'b1;
    end
    if (twid_ready_pin && twid_sent < frames.size() * FRAME && ($urandom % 100) >= twid_gap) begin
      twid_in_data <= {8{32'(twid_sent)}};
      twid_in_last <= frames[twid_sent / FRAME].flush_last && (twid_sent % FRAME == FRAME - 1);
      twid_in_valid <= 1'b1;
      twid_sent++;
    end
    out_room <= ($urandom % 100) >= room_gap;
  end

  int single_element;
  int double_element = -1;

  // LAUNCH CHECKS
  // Every advance cycle of the entry's own copy is one launch, numbered from reset.
  int   launch;
  logic advance_seen;
  int   status_seen;
  int   flip_launch;
  bit   stream_inverse;
  int   last_block_launch;
  logic [LANE_DATA_W-1:0] expected_lanes;

  function automatic int find_exit(int position);
    for (int beat = 0; beat < FRAME; beat++)
      for (int lane = 0; lane < LANES; lane++)
        if (exit_position(6'(beat), 2'(lane)) == 8'(position)) return beat * LANES + lane;
    return -1;
  endfunction

  // Value that a pass-2 lane must carry: the tag of the pass-1 input written to that element.
  function automatic logic [COEF_W-1:0] pass2_value(frame_t frame, int beat, int lane);
    int element = int'(read_element(8'(frame.block), 6'(beat), 2'(lane), 4'(frame.shift), frame.inverse));
    int blocks = 1 << frame.shift;
    int block;
    int position;
    int place;
    if (!frame.inverse) begin
      block = element % blocks;
      position = element / blocks;
    end else begin
      block = element >> 8;
      position = int'(reverse8(8'(element & 255)));
    end
    place = find_exit(position);
    return tag(frame.transform, block, place / LANES, place % LANES);
  endfunction

  always @(posedge clk) begin
    advance_seen <= dut.advance_local;
    if (!reset_n_fanout) begin
      launch <= 0;
    end else if (advance_seen === 1'b1) begin
      frame_t frame;
      int beat;
      beat = launch % FRAME;
      checks++;
      if (launch / FRAME >= frames.size()) begin
        fail($sformatf("launch %0d past the planned frames", launch));
      end else begin
        frame = frames[launch / FRAME];
        if (chain_out[CHAIN_VALID] !== frame.has_block)
          fail($sformatf("launch %0d: valid %b, expected %b", launch, chain_out[CHAIN_VALID], frame.has_block));
        if (chain_out[CHAIN_BLOCK_START] !== (beat == 0)) fail($sformatf("launch %0d: block_start wrong", launch));
        if (twid_out[TWID_FRAME_START] !== (beat == 0)) fail($sformatf("launch %0d: frame_start wrong", launch));
        if (twid_out[31:0] !== 32'(launch)) fail($sformatf("launch %0d: twiddle beat %0d", launch, twid_out[31:0]));
        if (frame.has_block) begin
          if (chain_out[CHAIN_FINAL] !== frame.final_pass) fail($sformatf("launch %0d: final wrong", launch));
          if (chain_out[CHAIN_LAST_BLOCK] !== frame.last_block) fail($sformatf("launch %0d: last_block wrong", launch));
          if (chain_out[CHAIN_INVERSE] !== frame.inverse) fail($sformatf("launch %0d: inverse wrong", launch));
          for (int lane = 0; lane < LANES; lane++) begin
            expected_lanes[lane*COEF_W +: COEF_W] = (frame.pass_index == 0)
              ? tag(frame.transform, frame.block, beat, lane) : pass2_value(frame, beat, lane);
            // The double error leaves its word as read, with data bit 3 flipped.
            if (frame.pass_index == 1 && frame.transform == 0
                && int'(read_element(8'(frame.block), 6'(beat), 2'(lane), 4'(frame.shift), frame.inverse)) == double_element)
              expected_lanes[lane*COEF_W + 3] = ~expected_lanes[lane*COEF_W + 3];
          end
          if (chain_out[LANE_DATA_W-1:0] !== expected_lanes)
            fail($sformatf("launch %0d: lanes %h, expected %h", launch, chain_out[LANE_DATA_W-1:0], expected_lanes));
          if (beat == 0) last_block_launch = launch;
          if (twid_out[TWID_INVERSE] !== frame.inverse) fail($sformatf("launch %0d: stream direction wrong", launch));
        end
        if (twid_out[TWID_INVERSE] !== stream_inverse) begin
          // After a flush or reset the new direction starts with the lead-in frame.
          if (launch - last_block_launch != DIR_FLIP_OFFSET
              && !(beat == 0 && launch - last_block_launch > DIR_FLIP_OFFSET))
            fail($sformatf("launch %0d: direction flips %0d after the last block, expected %0d", launch,
                           launch - last_block_launch, DIR_FLIP_OFFSET));
          stream_inverse = twid_out[TWID_INVERSE];
        end
      end
      launch <= launch + 1;
    end
  end

  // STATUS
  int corrected_blocks [$];
  int uncorrectable_blocks [$];
  int final_blocks;

  always @(posedge clk) begin
    if (reset_n_fanout && status[3] === 1'b1) begin
      if (status[0]) corrected_blocks.push_back(final_blocks);
      if (status[1]) uncorrectable_blocks.push_back(final_blocks);
      if (status[2]) fail($sformatf("block %0d flagged with a protocol error", final_blocks));
      final_blocks++;
    end
  end

  // HOLD CHECK
  // An advance is decided only with room at the output and a twiddle beat to spare.
  always @(posedge clk) begin
    if (reset_n_fanout && dut.advance_decision === 1'b1 && dut.out_room_q !== 1'b1) fail("advance without output room");
    if (reset_n_fanout && dut.advance_decision === 1'b1 && dut.twid_credit == 0) fail("advance without a twiddle beat");
  end

  // SEC-DED ALONE
  task automatic check_secded();
    logic [DATA_W-1:0]  data;
    logic [WORD_W-1:0]  word;
    logic [WORD_W-1:0]  received;
    logic [DATA_W-1:0]  decoded;
    logic [CHECK_W-1:0] syndrome;
    for (int trial = 0; trial < 200; trial++) begin
      data = $urandom;
      word = {check_bits(data), data};
      for (int a = -1; a < WORD_W; a++) begin
        for (int b = a + 1; b < WORD_W; b++) begin
          received = word;
          if (a >= 0) received[a] = ~received[a];
          if (b < WORD_W && trial < 20) received[b] = ~received[b];
          else if (b > a + 1) break;
          syndrome = check_bits(received[DATA_W-1:0]) ^ received[WORD_W-1:DATA_W];
          decoded = received[DATA_W-1:0];
          for (int i = 0; i < DATA_W; i++) if (syndrome == H_COLUMNS[i*CHECK_W +: CHECK_W]) decoded[i] = ~decoded[i];
          if (received == word) begin
            if (syndrome != 0) fail("syndrome of a clean word");
          end else if ((a < 0) || (b == a + 1 && trial >= 20)) begin
            if (!is_corrected(syndrome) || decoded != data) fail($sformatf("single error at bit %0d not corrected", a < 0 ? b : a));
          end else begin
            if (!is_uncorrectable(syndrome)) fail($sformatf("double error at bits %0d and %0d not flagged", a, b));
          end
          checks++;
        end
      end
    end
  endtask

  // FAULTS
  // Arms a bank model slot for the pass-1 write of an input position of a forward transform.
  // The stand-in chain keeps every lane in place, so an input position leaves as the exit
  // position of the same beat and lane.
  function automatic int arm_fault(int slot, int transform, int log2n, int block, int beat, int lane, logic [38:0] flip);
    int shift = log2n - 8;
    int element = block + (int'(exit_position(6'(beat), 2'(lane))) << shift);
    ram_fault_pkg::row[slot] = 11'(element >> 5);
    ram_fault_pkg::data[slot] = 32'(tag(transform, block, beat, lane));
    ram_fault_pkg::flip[slot] = flip;
    ram_fault_pkg::armed[slot] = 1'b1;
    return element;
  endfunction

  // SEQUENCE
  task automatic run_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    if (coef_in_ready !== 1'b0 || twid_in_ready !== 1'b0) fail("ready high in reset");
    if (chain_out[CHAIN_VALID] !== 1'b0) fail("chain valid in reset");
    coef_queue.delete();
    frames.delete();
    twid_sent = 0;
    chain_empty = 1'b1;
    stream_inverse = 1'b0;
    last_block_launch = -1000;
    final_blocks = 0;
    corrected_blocks.delete();
    uncorrectable_blocks.delete();
    rst_n = 1'b1;
  endtask

  task automatic wait_done(int limit);
    int cycles = 0;
    while ((launch < frames.size() * FRAME || coef_queue.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) fail($sformatf("watchdog: %0d of %0d launches", launch, frames.size() * FRAME));
    repeat (20) @(posedge clk);
  endtask

  launch_t conflict_record;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    rst_n = 1'b0;
    coef_gap = 0;
    twid_gap = 0;
    room_gap = 0;
    transform_count = 0;
    check_secded();

    // schedule, data through the scratchpad, direction change and flush
    run_reset(16);
    single_element = arm_fault(0, 0, 10, 1, 5, 2, 39'h1 << 7);
    double_element = arm_fault(1, 0, 10, 3, 40, 1, (39'h1 << 3) | (39'h1 << 35));
    send_transform(10, 1'b0);
    send_transform(9, 1'b1);
    send_transform(8, 1'b1);
    send_flush();
    send_transform(9, 1'b0);
    send_flush();
    if (test_name == "conflict") begin
      // A bank map that folds nothing puts lanes 0 and 2 of a pass-2 read into one bank.
      wait (dut.launch_middle.read_enable === 1'b1);
      conflict_record = dut.launch_middle;
      conflict_record.read_bank = '0;
      conflict_record.read_row = '0;
      force dut.launch_middle = conflict_record;
    end
    wait_done(20000);
    // pass-2 block b of a forward transform reads elements 256b to 256b + 255
    if (corrected_blocks.size() != 1 || corrected_blocks[0] != single_element / 256)
      fail($sformatf("corrected flags on blocks %p, expected %0d", corrected_blocks, single_element / 256));
    if (uncorrectable_blocks.size() != 1 || uncorrectable_blocks[0] != double_element / 256)
      fail($sformatf("uncorrectable flags on blocks %p, expected %0d", uncorrectable_blocks, double_element / 256));

    // input gaps and output holds, then a reset in mid-traffic and a transform after it
    coef_gap = 40;
    twid_gap = 30;
    room_gap = 30;
    run_reset(16);
    send_transform(11, 1'b1);
    send_transform(11, 1'b0);
    send_flush();
    wait_done(60000);
    run_reset(16);
    send_transform(12, 1'b0);
    repeat (3000) @(posedge clk);
    run_reset(16);
    coef_gap = 0;
    twid_gap = 0;
    room_gap = 0;
    send_transform(8, 1'b0);
    send_flush();
    wait_done(20000);

    if (errors == 0) $display("TEST PASS %0d checks", checks);
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
