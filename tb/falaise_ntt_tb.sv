// Self-checking top-level testbench of the NTT engine.
`timescale 1ns/1ps

module falaise_ntt_tb;

  localparam int BUTTERFLIES = ntt_pkg::BUTTERFLIES;   // size of the design, 1 or 2
  localparam int SCAN_CHAINS = 42;
  localparam int RESET_CYCLES = 16;           // minimum length of rst_n low
  localparam int RESET_DEPTH = 3;             // reset distribution pipeline
  // Ports close after edge 3, counted from the first edge that samples rst_n low, so the values
  // sampled at edge 4 are the first that must show them closed.
  localparam int RESET_ACT = 4;
  localparam int COEF_DEPTH = 1 << 17;
  localparam int TWID_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 17;
  localparam int QUIET_CYCLES = 1500;         // silence that ends a finished case
  localparam int STALL_LIMIT = 20000;         // cycles without any transfer
  localparam int MAX_REPORTS = 12;
  localparam int STRAY_BEATS = 3;             // data beats ahead of a case's first configuration
  localparam int EARLY_TLAST_BEAT = 10;       // data beat of the second transform that gets tlast

  // SCHEDULE
  // Frame counts of the interface's frame table. A frame is 64 advance cycles at size 2 and 128 at
  // size 1, where a port beat holds two chain beats.
  localparam int FRAME_CYCLES = 128 / BUTTERFLIES;
  localparam int BEAT_CYCLES = 2 / BUTTERFLIES;   // between output beats of one transform
  localparam int LEAD_IN_FRAMES = ntt_pkg::LEAD_IN_FRAMES;
  localparam int DIR_GAP_FRAMES = ntt_pkg::DIR_GAP_FRAMES;
  localparam int LOOP_GAP_FRAMES = ntt_pkg::LOOP_GAP_FRAMES;
  localparam int FLUSH_FRAMES = ntt_pkg::FLUSH_FRAMES;
  localparam int HOLD_SLACK = 2;              // hold cycles that a frame-level check lets pass

  // END OF A STEP
  localparam int END_COMPLETE = 0;            // every beat in and out, then quiet
  localparam int END_AFTER_COEF = 1;          // reset once this many coefficient beats went in
  localparam int END_AFTER_OUT = 2;           // reset once this many beats came out
  localparam int END_HOLD = 3;                // after this many beats out, hold tready low, reset inside the hold
  localparam int END_PAUSED = 4;              // reset this many cycles into a held-back configuration beat
  localparam int END_AT_TRANSFORM = 5;        // reset at the first output beat of this transform

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  real  period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic [127:0]             s_coef_tdata;
  logic                     s_coef_tvalid;
  logic                     s_coef_tlast;
  logic                     s_coef_tuser;
  logic                     s_coef_tready;
  logic [255:0]             s_twid_tdata;
  logic                     s_twid_tvalid;
  logic                     s_twid_tlast;
  logic                     s_twid_tready;
  logic [127:0]             m_coef_tdata;
  logic                     m_coef_tvalid;
  logic                     m_coef_tlast;
  logic [2:0]               m_coef_tuser;
  logic                     m_coef_tready;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  falaise_ntt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_coef_tdata  (s_coef_tdata),
    .s_coef_tvalid (s_coef_tvalid),
    .s_coef_tlast  (s_coef_tlast),
    .s_coef_tuser  (s_coef_tuser),
    .s_coef_tready (s_coef_tready),
    .s_twid_tdata  (s_twid_tdata),
    .s_twid_tvalid (s_twid_tvalid),
    .s_twid_tlast  (s_twid_tlast),
    .s_twid_tready (s_twid_tready),
    .m_coef_tdata  (m_coef_tdata),
    .m_coef_tvalid (m_coef_tvalid),
    .m_coef_tlast  (m_coef_tlast),
    .m_coef_tuser  (m_coef_tuser),
    .m_coef_tready (m_coef_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  // Memories are one bit wider than the files, and that bit marks an entry that the file did not fill.
  logic [132:0] coef_mem [COEF_DEPTH];        // [129] tlast, [128] tuser, [127:0] tdata
  logic [260:0] twid_mem [TWID_DEPTH];        // [256] tlast, [255:0] tdata
  logic [136:0] out_mem  [OUT_DEPTH];         // [132] compare data, [131] tlast, [130:128] tuser, [127:0] tdata
  logic [39:0]  fault_mem [12];               // row, data and flip of each slot
  int           coef_count;
  int           twid_count;
  int           out_count;
  int           fault_count;
  bit           provisional;

  // transforms that the engine takes in the loaded case
  int           xform_item [$];                // configuration number in the case
  int           xform_first_out [$];
  int           xform_log_length [$];
  bit           xform_inverse [$];
  longint       xform_first_cycle [$];
  longint       xform_final_frame [$];           // frame of its first final-pass launch
  longint       case_frames;

  // RUN SETTINGS
  string        test_name;
  string        case_dir;
  string        single_case;
  int unsigned  seed;
  int           coef_gap;                     // percent of cycles a source idles
  int           twid_gap;
  int           sink_gap;
  int           burst_chance;                 // per mille, start of a long stall
  int           burst_max;
  int           corrupt_beat;                 // self-test: expected beat to damage
  int           run_gaps [4];                 // the run's coefficient, twiddle and sink gaps and burst chance
  longint       cycle_limit;

  string        step_case [$];
  int           step_reset_length [$];
  int           step_end [$];
  int           step_end_arg [$];
  int           step_hold [$];
  int           step_pause_config [$];        // configuration beat to delay, or -1
  int           step_pause_cycles [$];
  bit           step_tail_held [$];           // the delayed beat must find beats still inside
  bit           step_ready [$];               // sources and sink always ready, schedule checked
  int           step_single_bit [$];          // bit that the single-bit faults flip instead, or -1
  bit           step_flush_fields [$];        // flush beats carry values in the fields they ignore
  bit           step_protocol [$];            // stray data beats ahead and an early tlast, see load_case

  // STATE
  // Every process waits for this key, because a random start state also fills the bench's own variables.
  int unsigned  ready_key;
  localparam int unsigned READY = 32'ha5c3_0f96;
  longint       cycle;
  int           errors;
  int           reports;
  bit           started;                      // first reset has acted
  bit           reset_window;                 // logic behind the ports is in reset
  int           reset_low_cycles;
  int           reset_high_cycles;
  bit           source_enable;
  bit           sink_enable;
  bit           sink_hold;
  int           coef_index;
  int           twid_index;
  int           out_index;
  int           config_index;
  int           pause_beat;                   // coefficient beat held back, or -1
  int           pause_left;
  int           twid_pause_at;                // twiddle beat held back once, or -1
  int           twid_pause_left;
  int           out_at_pause;
  bit           coef_fire;
  bit           twid_fire;
  longint       last_progress;
  string        current_case;
  longint       same_direction_cycles;
  longint       alternating_cycles;
  bit           step_timed;                   // this step's port timing is checked
  bit           strict_timing;                // to the cycle, with no hold at all
  longint       release_cycle;                // cycle in which rst_n was first seen high
  longint       previous_out_cycle;
  longint       start_latency;                // first output beat after reset, less the frames before it

  int unsigned  random_state [3];             // xorshift state of each stream's stalls
  int           burst_left [3];

  // TASKS AND FUNCTIONS
  // Stream 0 is the coefficient source, 1 the twiddle source, 2 the sink.
  function automatic bit stall(int stream, int gap);
    int unsigned draw;
    if (burst_left[stream] > 0) begin
      burst_left[stream]--;
      return 1'b1;
    end
    draw = random_state[stream];
    draw ^= draw << 13;
    draw ^= draw >> 17;
    draw ^= draw << 5;
    random_state[stream] = draw;
    if (burst_max > 1 && (draw % 1000) < burst_chance) begin
      burst_left[stream] = 1 + int'((draw >> 10) % (burst_max - 1));
      return 1'b1;
    end
    return ((draw >> 20) % 100) < gap;
  endfunction

  function automatic string case_file(string name, string file);
    return {case_dir, "/", name, "/", file};
  endfunction

  task automatic fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("BENCH FAIL cycle %0d case %s: %s", cycle, current_case, message);
    end
    reports++;
  endtask

  // LOADING
  function automatic int read_index(string name, string key);
    int    fd;
    int    value;
    int    found;
    string line;
    string word;
    found = -1;
    fd = $fopen(case_file(name, "index.txt"), "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", word, value) == 2 && word == key) found = value;
    end
    $fclose(fd);
    return found;
  endfunction

  task automatic read_items(string name);
    int    fd;
    int    item;
    int    log_length;
    int    modulus;
    int    flag;
    int    out_total;
    string line;
    string kind;
    string word1;
    string word2;
    string word3;
    string direction;
    longint frame;
    bit    chain_empty;
    bit    last_inverse;
    int    blocks;

    xform_item.delete();
    xform_first_out.delete();
    xform_log_length.delete();
    xform_inverse.delete();
    xform_first_cycle.delete();
    xform_final_frame.delete();
    out_total = 0;
    frame = 0;
    chain_empty = 1'b1;
    last_inverse = 1'b0;
    fd = $fopen(case_file(name, "items.txt"), "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", case_file(name, "items.txt")));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%d %s %s %d %s %s %d %s %d", item, kind, word1, log_length, direction,
                  word2, modulus, word3, flag) == 9 && kind == "transform") begin
        xform_item.push_back(item);
        xform_first_out.push_back(out_total);
        xform_log_length.push_back(log_length);
        xform_inverse.push_back(direction == "inverse");
        xform_first_cycle.push_back(-1);
        out_total += (1 << log_length) / 4;

        // frames ahead of its final pass, by the frame table
        if (chain_empty) frame += LEAD_IN_FRAMES;
        else if ((direction == "inverse") != last_inverse) frame += DIR_GAP_FRAMES;
        blocks = 1 << (log_length - 8);
        if (log_length > 8) frame += blocks + LOOP_GAP_FRAMES;
        xform_final_frame.push_back(frame);
        frame += blocks;
        chain_empty = 1'b0;
        last_inverse = direction == "inverse";
      end else if ($sscanf(line, "%d %s", item, kind) == 2 && kind == "flush") begin
        frame += FLUSH_FRAMES;
        chain_empty = 1'b1;
      end
    end
    $fclose(fd);
    case_frames = frame;
  endtask

  task automatic load_case(int step);
    string name;
    int    single_bit;
    int    transforms;

    name = step_case[step];
    current_case = name;
    for (int i = 0; i < COEF_DEPTH; i++) coef_mem[i] = {1'b1, 132'd0};
    for (int i = 0; i < TWID_DEPTH; i++) twid_mem[i] = {1'b1, 260'd0};
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = {1'b1, 136'd0};
    for (int i = 0; i < 12; i++) fault_mem[i] = {1'b1, 39'd0};
    $readmemh(case_file(name, "coef_in.hex"), coef_mem);
    $readmemh(case_file(name, "twid_in.hex"), twid_mem);
    $readmemh(case_file(name, "coef_out.hex"), out_mem);
    if (read_index(name, "faults") > 0) $readmemh(case_file(name, "faults.hex"), fault_mem);
    coef_count = 0;
    while (coef_count < COEF_DEPTH && !coef_mem[coef_count][132]) coef_count++;
    twid_count = 0;
    while (twid_count < TWID_DEPTH && !twid_mem[twid_count][260]) twid_count++;
    out_count = 0;
    while (out_count < OUT_DEPTH && !out_mem[out_count][136]) out_count++;
    fault_count = 0;
    while (fault_count < 4 && !fault_mem[3 * fault_count + 2][39]) fault_count++;

    // the files must hold exactly what the index says
    if (coef_count == 0 || twid_count == 0) fail($sformatf("no input vectors in %s", case_file(name, "")));
    if (coef_count != read_index(name, "coef_in_beats")) fail($sformatf("coef_in.hex has %0d beats, index.txt says %0d", coef_count, read_index(name, "coef_in_beats")));
    if (twid_count != read_index(name, "twid_in_beats")) fail($sformatf("twid_in.hex has %0d beats, index.txt says %0d", twid_count, read_index(name, "twid_in_beats")));
    if (out_count != read_index(name, "coef_out_beats")) fail($sformatf("coef_out.hex has %0d beats, index.txt says %0d", out_count, read_index(name, "coef_out_beats")));
    if (fault_count != read_index(name, "faults")) fail($sformatf("faults.hex has %0d faults, index.txt says %0d", fault_count, read_index(name, "faults")));
    provisional = read_index(name, "schedule_provisional") != 0;
    read_items(name);
    if (case_frames != read_index(name, "frames")) begin
      fail($sformatf("the frame table gives %0d frames, index.txt says %0d", case_frames, read_index(name, "frames")));
    end

    // SEC-DED errors, armed in the bank model before any traffic
    for (int i = 0; i < 4; i++) begin
      ram_fault_pkg::armed[i] = i < fault_count;
      ram_fault_pkg::row[i] = fault_mem[3 * i][10:0];
      ram_fault_pkg::data[i] = fault_mem[3 * i + 1][31:0];
      ram_fault_pkg::flip[i] = fault_mem[3 * i + 2][38:0];
    end

    // A corrected single-bit error leaves the data and the flags as they are, whichever bit it
    // flips, so the same expected beats serve every data bit. The single-bit faults of a step
    // take consecutive bits from the step's first one, wrapping from check bit 6 to data bit 0.
    if (step_single_bit[step] >= 0) begin
      single_bit = step_single_bit[step];
      for (int i = 0; i < fault_count; i++) begin
        if ($countones(ram_fault_pkg::flip[i]) == 1) begin
          ram_fault_pkg::flip[i] = 39'd1 << single_bit;
          single_bit = (single_bit + 1) % 39;
        end
      end
    end

    // A flush ignores every field but its flag, so the results stay as the case gives them.
    if (step_flush_fields[step]) begin
      for (int i = 0; i < coef_count; i++) begin
        if (coef_mem[i][128] && coef_mem[i][9]) coef_mem[i][127:0] = {64'hfedc_ba98_7654_3210, 4'h5, 28'h0abc_def, 22'h3f_ffff, 1'b1, 9'h1ff};
      end
    end

    // Protocol errors added to a clean case. Stray data beats ahead of the first configuration are
    // discarded and flag the first transform taken, and tlast on an early data beat flags its own
    // transform, here the second. Neither changes the frames or the data.
    if (step_protocol[step]) begin
      if (xform_first_out.size() < 2) fail("the protocol step needs a case of two transforms or more");
      for (int i = coef_count - 1; i >= 0; i--) coef_mem[i + STRAY_BEATS] = coef_mem[i];
      transforms = 0;
      for (int i = STRAY_BEATS; i < coef_count + STRAY_BEATS; i++) begin
        if (coef_mem[i][128] && !coef_mem[i][9]) begin
          if (transforms == 0) begin
            for (int j = 0; j < STRAY_BEATS; j++) coef_mem[j] = coef_mem[i + 1];
          end else if (transforms == 1) begin
            coef_mem[i + 1 + EARLY_TLAST_BEAT][129] = 1'b1;
          end
          transforms++;
        end
      end
      coef_count += STRAY_BEATS;
      for (int i = xform_first_out[0]; i < (xform_first_out.size() > 2 ? xform_first_out[2] : out_count); i++) begin
        out_mem[i][130] = 1'b1;
      end
    end

    if (corrupt_beat >= 0 && corrupt_beat < out_count) begin
      out_mem[corrupt_beat][0] = ~out_mem[corrupt_beat][0];
      out_mem[corrupt_beat][132] = 1'b1;
      $display("self-test: expected beat %0d of case %s altered", corrupt_beat, name);
    end
    $display("case %s: %0d coefficient beats, %0d twiddle beats, %0d output beats, %0d transforms, %0d faults",
             name, coef_count, twid_count, out_count, xform_first_out.size(), fault_count);
    if (provisional) $display("case %s: the vectors use a provisional schedule", name);
  endtask

  function automatic string beat_place(int index);
    int k;
    k = 0;
    for (int i = 0; i < xform_first_out.size(); i++) begin
      if (xform_first_out[i] <= index) k = i;
    end
    if (xform_first_out.size() == 0) return $sformatf("beat %0d", index);
    return $sformatf("beat %0d (transform %0d, N=%0d %s, beat %0d)", index, k,
                     1 << xform_log_length[k], xform_inverse[k] ? "inverse" : "forward",
                     index - xform_first_out[k]);
  endfunction

  // MONITOR
  logic coef_hold_error;
  logic twid_hold_error;
  logic out_hold_error;

  axis_hold_check coef_hold (
    .clk       (clk),
    .enable    (rst_n && started),
    .tvalid    (s_coef_tvalid),
    .tready    (s_coef_tready),
    .payload   ({134'd0, s_coef_tlast, s_coef_tuser, s_coef_tdata}),
    .violation (coef_hold_error)
  );

  axis_hold_check twid_hold (
    .clk       (clk),
    .enable    (rst_n && started),
    .tvalid    (s_twid_tvalid),
    .tready    (s_twid_tready),
    .payload   ({7'd0, s_twid_tlast, s_twid_tdata}),
    .violation (twid_hold_error)
  );

  axis_hold_check out_hold (
    .clk       (clk),
    .enable    (rst_n && started),
    .tvalid    (m_coef_tvalid),
    .tready    (m_coef_tready),
    .payload   ({132'd0, m_coef_tlast, m_coef_tuser, m_coef_tdata}),
    .violation (out_hold_error)
  );

  always @(posedge clk) begin
    if (ready_key == READY) monitor_edge();
  end

  task automatic monitor_edge();
    logic [136:0] expected;
    logic [127:0] data_mask;
    bit           first_beat;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
      finish_run();
    end

    // reset window
    if (rst_n === 1'b0) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles >= RESET_ACT) begin
        reset_window = 1'b1;
        started = 1'b1;
      end
    end else begin
      reset_low_cycles = 0;
      reset_window = 1'b0;
      if (reset_high_cycles < 1000) reset_high_cycles++;
    end

    // both inputs open at edge RESET_DEPTH + 2 after reset, counting the first edge that samples
    // rst_n high as edge 1, and not before it
    if (started && rst_n === 1'b1) begin
      if (reset_high_cycles <= RESET_DEPTH + 2) begin
        if (s_coef_tready === 1'b1) fail($sformatf("s_coef_tready is 1 at edge %0d after reset, before edge %0d has passed", reset_high_cycles, RESET_DEPTH + 2));
        if (s_twid_tready === 1'b1) fail($sformatf("s_twid_tready is 1 at edge %0d after reset, before edge %0d has passed", reset_high_cycles, RESET_DEPTH + 2));
      end
      if (reset_high_cycles == RESET_DEPTH + 3) begin
        if (s_coef_tready !== 1'b1) fail($sformatf("s_coef_tready still 0 after edge %0d after reset", RESET_DEPTH + 2));
        if (s_twid_tready !== 1'b1) fail($sformatf("s_twid_tready still 0 after edge %0d after reset", RESET_DEPTH + 2));
      end
    end

    // control outputs known once reset has acted
    if (started) begin
      if ($isunknown(s_coef_tready)) fail("s_coef_tready is unknown");
      if ($isunknown(s_twid_tready)) fail("s_twid_tready is unknown");
      if ($isunknown(m_coef_tvalid)) fail("m_coef_tvalid is unknown");
      if (scan_out !== '0) fail($sformatf("scan_out is %h in the functional mode", scan_out));
      if (m_coef_tvalid === 1'b1 && $isunknown({m_coef_tlast, m_coef_tuser, m_coef_tdata})) begin
        fail("m_coef_tdata, tuser or tlast unknown in a valid beat");
      end
    end

    coef_fire = started && s_coef_tvalid === 1'b1 && s_coef_tready === 1'b1;
    twid_fire = started && s_twid_tvalid === 1'b1 && s_twid_tready === 1'b1;

    if (reset_window) begin
      if (coef_fire) fail("s_coef transfer accepted in reset");
      if (twid_fire) fail("s_twid transfer accepted in reset");
      if (m_coef_tvalid === 1'b1) fail("m_coef_tvalid asserted in reset");
      coef_fire = 1'b0;
      twid_fire = 1'b0;
    end

    if (coef_fire || twid_fire) last_progress = cycle;

    // output beats
    if (started && !reset_window && m_coef_tvalid === 1'b1 && m_coef_tready === 1'b1) begin
      last_progress = cycle;
      if (out_index >= out_count) begin
        fail($sformatf("extra output beat %0d: tuser %h tlast %b tdata %h", out_index,
                       m_coef_tuser, m_coef_tlast, m_coef_tdata));
      end else begin
        expected = out_mem[out_index];
        // data of an uncorrectable block are unspecified, but bits 31:28 of each lane stay zero
        data_mask = expected[132] ? '1 : {4{32'hf000_0000}};
        if (m_coef_tlast !== expected[131] || m_coef_tuser !== expected[130:128] ||
            (m_coef_tdata & data_mask) !== (expected[132] ? expected[127:0] : 128'd0)) begin
          fail($sformatf("%s: expected tlast %b tuser %h tdata %s, seen tlast %b tuser %h tdata %h",
                         beat_place(out_index), expected[131], expected[130:128],
                         expected[132] ? $sformatf("%h", expected[127:0]) : "(not compared)",
                         m_coef_tlast, m_coef_tuser, m_coef_tdata));
        end
        first_beat = 1'b0;
        for (int i = 0; i < xform_first_out.size(); i++) begin
          if (xform_first_out[i] == out_index) begin
            first_beat = 1'b1;
            if (xform_first_cycle[i] < 0) xform_first_cycle[i] = cycle;
          end
        end

        // blocks of one transform launch in consecutive frames, so its beats leave back to back
        if (step_timed && !first_beat && (strict_timing ? cycle - previous_out_cycle != BEAT_CYCLES
                                                        : cycle - previous_out_cycle > BEAT_CYCLES + HOLD_SLACK)) begin
          fail($sformatf("%s left %0d cycles after the beat before it, with the sink always ready",
                         beat_place(out_index), cycle - previous_out_cycle));
        end
        previous_out_cycle = cycle;
      end
      out_index++;
    end
  endtask

  // AXI hold rules, seen one cycle after the edge that broke them
  always @(negedge clk) begin
    if (ready_key == READY) begin
      if (coef_hold_error) fail("s_coef beat changed while waiting for tready (bench source)");
      if (twid_hold_error) fail("s_twid beat changed while waiting for tready (bench source)");
      if (out_hold_error) fail("m_coef beat changed or dropped while waiting for m_coef_tready");
    end
  end

  // SOURCES AND SINK
  // Driven on the falling edge, so the design samples stable inputs whatever its clock tree does.
  always @(negedge clk) begin
    if (ready_key == READY) drive_edge();
  end

  task automatic drive_edge();
    bit coef_taken;
    bit twid_taken;

    coef_taken = coef_fire;
    twid_taken = twid_fire;
    coef_fire = 1'b0;
    twid_fire = 1'b0;
    if (coef_taken) coef_index++;
    if (twid_taken) twid_index++;

    // coefficients, with one configuration beat that may be held back
    if (!source_enable || coef_index >= coef_count) begin
      s_coef_tvalid <= 1'b0;
    end else if (s_coef_tvalid !== 1'b1 || coef_taken || !rst_n) begin
      if (coef_index == pause_beat && pause_left > 0) begin
        pause_left--;
        s_coef_tvalid <= 1'b0;
        if (pause_left == 0) out_at_pause = out_index;
      end else if (stall(0, coef_gap)) begin
        s_coef_tvalid <= 1'b0;
      end else begin
        s_coef_tvalid <= 1'b1;
        s_coef_tlast  <= coef_mem[coef_index][129];
        s_coef_tuser  <= coef_mem[coef_index][128];
        s_coef_tdata  <= coef_mem[coef_index][127:0];
      end
    end

    // twiddles, with one optional stall at a chosen stream beat
    if (twid_index == twid_pause_at && twid_pause_left > 0 && source_enable && (s_twid_tvalid !== 1'b1 || twid_taken)) begin
      twid_pause_left--;
      s_twid_tvalid <= 1'b0;
    end else if (!source_enable || twid_index >= twid_count) begin
      s_twid_tvalid <= 1'b0;
    end else if (s_twid_tvalid !== 1'b1 || twid_taken || !rst_n) begin
      if (stall(1, twid_gap)) begin
        s_twid_tvalid <= 1'b0;
      end else begin
        s_twid_tvalid <= 1'b1;
        s_twid_tlast  <= twid_mem[twid_index][256];
        s_twid_tdata  <= twid_mem[twid_index][255:0];
      end
    end

    // sink
    if (!sink_enable || sink_hold) begin
      m_coef_tready <= 1'b0;
    end else begin
      m_coef_tready <= !stall(2, sink_gap);
    end
  endtask

  // SCENARIOS
  task automatic add_step(string name, int end_kind, int end_arg);
    step_case.push_back(name);
    step_reset_length.push_back(RESET_CYCLES);
    step_end.push_back(end_kind);
    step_end_arg.push_back(end_arg);
    step_hold.push_back(0);
    step_pause_config.push_back(-1);
    step_pause_cycles.push_back(0);
    step_tail_held.push_back(1'b0);
    step_ready.push_back(1'b0);
    step_single_bit.push_back(-1);
    step_flush_fields.push_back(1'b0);
    step_protocol.push_back(1'b0);
  endtask

  // A complete case with both sources and the sink always ready, whose schedule is checked.
  task automatic add_ready_step(string name);
    add_step(name, END_COMPLETE, 0);
    step_ready[step_case.size() - 1] = 1'b1;
  endtask

  // Holds back configuration beat number index of the last step for cycles cycles.
  task automatic add_pause(int index, int cycles, bit tail_held);
    step_pause_config[step_case.size() - 1] = index;
    step_pause_cycles[step_case.size() - 1] = cycles;
    step_tail_held[step_case.size() - 1] = tail_held;
  endtask

  task automatic plan_run();
    coef_gap = 20;
    twid_gap = 10;
    sink_gap = 20;
    burst_chance = 4;
    burst_max = 40;
    cycle_limit = 300000;
    case (test_name)
      "workload": begin
        coef_gap = 0;
        twid_gap = 0;
        sink_gap = 0;
        burst_chance = 0;
        cycle_limit = 400000;
        add_step("workload_fwd", END_AT_TRANSFORM, 1);
        add_step("workload_alt", END_AT_TRANSFORM, 2);
      end
      "start", "random_start": begin
        add_step("reset_fwd256", END_COMPLETE, 0);
        add_step("reset_inv256", END_COMPLETE, 0);
      end
      "lengths_forward", "lengths_inverse": begin
        for (int log_length = 8; log_length <= 15; log_length++) begin
          add_step($sformatf("len%02d_%s", log_length, test_name == "lengths_forward" ? "fwd" : "inv"), END_COMPLETE, 0);
        end
      end
      "schedule": begin
        strict_timing = 1'b1;
        add_ready_step("reset_fwd256");
        add_ready_step("flush_first");
        add_ready_step("len08_fwd");
        add_ready_step("mixed_b2b");
        add_ready_step("flush_between");
        add_ready_step("two_pass_b2b");
      end
      "mixed": begin
        add_step("mixed_b2b", END_COMPLETE, 0);
        add_step("two_pass_b2b", END_COMPLETE, 0);
        add_step("odd_moduli", END_COMPLETE, 0);
        add_ready_step("mixed_b2b");
        add_ready_step("two_pass_b2b");
        add_ready_step("flush_first");
        add_ready_step("flush_between");
        add_ready_step("len08_inv");
      end
      "flush": begin
        add_step("flush_first", END_COMPLETE, 0);
        add_step("flush_between", END_COMPLETE, 0);
        add_pause(1, 3000, 1'b1);
        add_step("flush_between", END_COMPLETE, 0);
        add_pause(5, 2000, 1'b0);
        step_flush_fields[step_case.size() - 1] = 1'b1;
      end
      "resets": begin
        add_step("reset_fwd256", END_AFTER_COEF, 30);
        add_step("reset_inv256", END_COMPLETE, 0);
        add_step("two_pass_b2b", END_AFTER_OUT, 100);
        step_reset_length[step_case.size() - 1] = 40;
        add_step("len09_fwd", END_PAUSED, 2500);
        add_pause(3, 4000, 1'b1);
        add_step("len10_inv", END_HOLD, 200);
        step_hold[step_case.size() - 1] = 3000;
        add_step("reset_fwd256", END_COMPLETE, 0);
      end
      "stalls": begin
        coef_gap = 30;
        twid_gap = 30;
        sink_gap = 30;
        burst_chance = 6;
        burst_max = 400;
        add_step("two_pass_b2b", END_COMPLETE, 0);
        add_step("len11_inv", END_COMPLETE, 0);
      end
      "protocol": begin
        add_step("err_tlast_early", END_COMPLETE, 0);
        add_step("err_tlast_late", END_COMPLETE, 0);
        add_step("err_data_without_config", END_COMPLETE, 0);
        add_step("err_config_mid_transform", END_COMPLETE, 0);
        add_step("err_length_range", END_COMPLETE, 0);
        add_step("err_modulus_range", END_COMPLETE, 0);
        add_step("err_flush_tlast", END_COMPLETE, 0);
        add_step("err_twid_tlast", END_COMPLETE, 0);
      end
      "secded": begin
        add_step("secded", END_COMPLETE, 0);
        add_step("secded_lanes", END_COMPLETE, 0);

        // The moved errors run with every stream ready to keep the run short.
        for (int bit_index = 0; bit_index < 28; bit_index += 2) begin
          add_ready_step("secded");
          step_single_bit[step_case.size() - 1] = bit_index;
        end
        for (int bit_index = 0; bit_index < 39; bit_index++) begin
          add_ready_step("secded_lanes");
          step_single_bit[step_case.size() - 1] = bit_index;
        end
      end
      "size1": begin
        strict_timing = 1'b1;
        coef_gap = 60;
        twid_gap = 60;
        sink_gap = 60;
        burst_chance = 6;
        burst_max = 300;
        add_step("fwd256", END_COMPLETE, 0);
        add_step("inv256", END_COMPLETE, 0);
        add_step("fwd1024", END_COMPLETE, 0);
        add_step("inv512", END_COMPLETE, 0);
        add_step("flush_between", END_COMPLETE, 0);
        add_step("mixed_b2b", END_COMPLETE, 0);
        add_step("secded", END_COMPLETE, 0);
        add_step("err_twid_tlast", END_COMPLETE, 0);
        add_step("fwd1024", END_AFTER_COEF, 31);
        add_step("mixed_b2b", END_AFTER_OUT, 101);
        step_reset_length[step_case.size() - 1] = 40;
        add_step("inv512", END_HOLD, 61);
        step_hold[step_case.size() - 1] = 2000;
        add_step("fwd1024", END_COMPLETE, 0);
        add_pause(1, 3000, 1'b1);
        add_step("flush_between", END_COMPLETE, 0);
        step_protocol[step_case.size() - 1] = 1'b1;
        add_ready_step("mixed_b2b");
        add_ready_step("flush_between");
      end
      "case": begin
        if (!$value$plusargs("case=%s", single_case)) fail("+test=case needs +case=NAME");
        add_step(single_case, END_COMPLETE, 0);
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    // The vectors of each size hold their own frames and orders.
    if (BUTTERFLIES == 1 && test_name != "size1" && test_name != "case") begin
      fail($sformatf("test %s has no vectors at BUTTERFLIES = 1", test_name));
    end
    if (BUTTERFLIES != 1 && test_name == "size1") fail("test size1 needs BUTTERFLIES = 1");
  endtask

  // STEPS
  function automatic bit case_done();
    return coef_index >= coef_count && twid_index >= twid_count && out_index >= out_count;
  endfunction

  // The sequence acts a quarter cycle after the rising edge, clear of the monitor and the drivers.
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic run_step(int step);
    int configs;
    int earlier;

    // reset, with the case's first beats presented once every port must be closed
    tick();
    rst_n = 1'b0;
    source_enable = 1'b0;
    sink_enable = 1'b0;
    sink_hold = 1'b0;
    coef_gap = step_ready[step] ? 0 : run_gaps[0];
    twid_gap = step_ready[step] ? 0 : run_gaps[1];
    sink_gap = step_ready[step] ? 0 : run_gaps[2];
    burst_chance = step_ready[step] ? 0 : run_gaps[3];
    for (int i = 0; i < 3; i++) burst_left[i] = 0;
    step_timed = coef_gap == 0 && twid_gap == 0 && sink_gap == 0 && (burst_chance == 0 || burst_max <= 1)
              && step_pause_config[step] < 0 && twid_pause_at < 0 && step_end[step] != END_HOLD;
    load_case(step);
    coef_index = 0;
    twid_index = 0;
    out_index = 0;
    coef_fire = 1'b0;
    twid_fire = 1'b0;

    pause_beat = -1;
    pause_left = 0;
    out_at_pause = -1;
    configs = 0;
    for (int i = 0; i < coef_count && step_pause_config[step] >= 0; i++) begin
      if (coef_mem[i][128]) begin
        if (configs == step_pause_config[step]) begin
          pause_beat = i;
          pause_left = step_pause_cycles[step];
          break;
        end
        configs++;
      end
    end
    if (step_pause_config[step] >= 0 && pause_beat < 0) fail("no configuration beat to hold back");

    wait_cycles(RESET_ACT + 1);
    source_enable = 1'b1;
    wait_cycles(step_reset_length[step] - RESET_ACT - 1);
    rst_n = 1'b1;
    sink_enable = 1'b1;
    last_progress = cycle;
    release_cycle = cycle + 1;

    // traffic until the case ends or the next reset is due
    case (step_end[step])
      END_AFTER_COEF: begin
        while (coef_index < step_end_arg[step] && coef_index < coef_count) begin
          tick();
          check_watchdog();
        end
      end
      END_AFTER_OUT: begin
        wait_for_out(step_end_arg[step]);
      end
      END_AT_TRANSFORM: begin
        if (step_end_arg[step] >= xform_first_out.size()) fail("the case has too few transforms");
        else wait_for_out(xform_first_out[step_end_arg[step]] + 1);
      end
      END_HOLD: begin
        wait_for_out(step_end_arg[step]);
        sink_hold = 1'b1;
        wait_cycles(step_hold[step]);
      end
      END_PAUSED: begin
        while (!(coef_index == pause_beat && pause_left <= step_pause_cycles[step] - step_end_arg[step])) begin
          tick();
          check_watchdog();
        end
        out_at_pause = out_index;
      end
      default: begin
        wait_complete();
      end
    endcase

    // the beats of earlier transforms must still be inside while the flush is held back
    if (pause_beat >= 0) begin
      earlier = out_count;
      for (int i = xform_item.size() - 1; i >= 0; i--) begin
        if (xform_item[i] >= step_pause_config[step]) earlier = xform_first_out[i];
      end
      $display("case %s: %0d of the %0d output beats of earlier transforms out while configuration %0d was held back",
               current_case, out_at_pause, earlier, step_pause_config[step]);
      if (step_tail_held[step] && out_at_pause >= earlier) begin
        fail("every output beat of the earlier transforms left before the held-back flush, so it drained nothing");
      end
    end
    $display("case %s: step %0d ended at cycle %0d with %0d/%0d coefficient, %0d/%0d twiddle, %0d/%0d output beats",
             current_case, step, cycle, coef_index, coef_count, twid_index, twid_count, out_index, out_count);
    collect_figures();
    if (step_timed) check_schedule();
  endtask

  task automatic wait_for_out(int beats);
    while (out_index < beats && out_index < out_count) begin
      tick();
      check_watchdog();
    end
  endtask

  task automatic wait_complete();
    longint quiet_start;
    while (!case_done()) begin
      tick();
      check_watchdog();
    end
    quiet_start = cycle;
    while (cycle - quiet_start < QUIET_CYCLES) begin
      tick();
    end
  endtask

  task automatic check_watchdog();
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d/%0d coefficient, %0d/%0d twiddle, %0d/%0d output beats",
                     cycle - last_progress, coef_index, coef_count, twid_index, twid_count, out_index, out_count));
      finish_run();
    end
  endtask

  // FIGURES
  // A transform's period is taken between the first output beats of consecutive 65,536-point transforms.
  task automatic collect_figures();
    longint span;
    for (int i = 1; i < xform_first_cycle.size(); i++) begin
      if (xform_first_cycle[i] < 0 || xform_first_cycle[i - 1] < 0) continue;
      if (xform_log_length[i] != 16 || xform_log_length[i - 1] != 16) continue;
      span = xform_first_cycle[i] - xform_first_cycle[i - 1];
      $display("case %s: transform %0d to %0d (%s to %s): %0d cycles between first output beats", current_case,
               i - 1, i, xform_inverse[i - 1] ? "inverse" : "forward", xform_inverse[i] ? "inverse" : "forward", span);
      if (xform_inverse[i] == xform_inverse[i - 1]) begin
        if (span > same_direction_cycles) same_direction_cycles = span;
      end else if (span > alternating_cycles) begin
        alternating_cycles = span;
      end
    end
  endtask

  // With both sources and the sink always ready the engine holds only to take a configuration,
  // so first output beats are apart by the frames of the frame table. The delay from reset to the
  // first one, less its frames, must be the same in every step. The strict test allows no hold,
  // as the interface's throughput figures, and the other runs allow HOLD_SLACK cycles, which
  // still tells every frame apart.
  task automatic check_schedule();
    longint latency;
    longint expected;
    longint seen;
    int     checked;

    if (xform_first_cycle.size() == 0 || xform_first_cycle[0] < 0) return;
    latency = xform_first_cycle[0] - release_cycle - FRAME_CYCLES * xform_final_frame[0];
    if (start_latency < 0) begin
      start_latency = latency;
    end else if (latency - start_latency > (strict_timing ? 0 : HOLD_SLACK) || start_latency - latency > (strict_timing ? 0 : HOLD_SLACK)) begin
      fail($sformatf("first output beat %0d cycles after reset, %0d beyond its %0d frames, against %0d in the first timed step",
                     xform_first_cycle[0] - release_cycle, latency, xform_final_frame[0], start_latency));
    end
    checked = 0;
    for (int i = 1; i < xform_first_cycle.size(); i++) begin
      if (xform_first_cycle[i] < 0 || xform_first_cycle[i - 1] < 0) continue;
      expected = FRAME_CYCLES * (xform_final_frame[i] - xform_final_frame[i - 1]);
      seen = xform_first_cycle[i] - xform_first_cycle[i - 1];
      checked++;
      if (seen - expected > (strict_timing ? 0 : HOLD_SLACK) || expected - seen > (strict_timing ? 0 : HOLD_SLACK)) begin
        fail($sformatf("transform %0d (N=%0d %s) starts leaving %0d cycles after transform %0d (N=%0d %s), the frame table gives %0d",
                       i, 1 << xform_log_length[i], xform_inverse[i] ? "inverse" : "forward", seen, i - 1,
                       1 << xform_log_length[i - 1], xform_inverse[i - 1] ? "inverse" : "forward", expected));
      end
    end
    $display("case %s: schedule checked, first output beat %0d cycles after reset less %0d frames, %0d spacings between transforms",
             current_case, latency, xform_final_frame[0], checked);
  endtask

  task automatic print_figures();
    if (same_direction_cycles == 0) fail("no pair of 65,536-point transforms of one direction was measured");
    else $display("FIGURE transform_cycles %0d", same_direction_cycles);
    if (alternating_cycles == 0) fail("no pair of 65,536-point transforms of alternating directions was measured");
    else $display("FIGURE transform_cycles_alternating %0d", alternating_cycles);
    if (same_direction_cycles != FRAME_CYCLES * (512 + LOOP_GAP_FRAMES)) begin
      fail($sformatf("transform_cycles is %0d, not (512 + %0d) x %0d", same_direction_cycles, LOOP_GAP_FRAMES, FRAME_CYCLES));
    end
    if (alternating_cycles != FRAME_CYCLES * (512 + LOOP_GAP_FRAMES + DIR_GAP_FRAMES)) begin
      fail($sformatf("transform_cycles_alternating is %0d, not (512 + %0d + %0d) x %0d", alternating_cycles,
                     LOOP_GAP_FRAMES, DIR_GAP_FRAMES, FRAME_CYCLES));
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    ready_key = 0;
    cycle = 0;
    cycle_limit = 400000;
    errors = 0;
    reports = 0;
    started = 1'b0;
    reset_window = 1'b0;
    reset_low_cycles = 0;
    reset_high_cycles = 0;
    source_enable = 1'b0;
    sink_enable = 1'b0;
    sink_hold = 1'b0;
    coef_index = 0;
    twid_index = 0;
    out_index = 0;
    coef_count = 0;
    twid_count = 0;
    out_count = 0;
    coef_fire = 1'b0;
    twid_fire = 1'b0;
    pause_beat = -1;
    pause_left = 0;
    burst_left[0] = 0;
    burst_left[1] = 0;
    burst_left[2] = 0;
    current_case = "none";
    same_direction_cycles = 0;
    alternating_cycles = 0;
    start_latency = -1;
    previous_out_cycle = 0;
    step_timed = 1'b0;
    strict_timing = 1'b0;
    rst_n = 1'b0;
    s_coef_tvalid = 1'b0;
    s_coef_tdata = '0;
    s_coef_tlast = 1'b0;
    s_coef_tuser = 1'b0;
    s_twid_tvalid = 1'b0;
    s_twid_tdata = '0;
    s_twid_tlast = 1'b0;
    m_coef_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "start";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = BUTTERFLIES == 1 ? "tests/cases/size1" : "tests/cases";
    if (!$value$plusargs("corrupt_beat=%d", corrupt_beat)) corrupt_beat = -1;
    random_state[0] = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    random_state[1] = 32'h7f4a_7c15 ^ (seed * 32'hc2b2_ae35);
    random_state[2] = 32'h1656_67b1 ^ (seed * 32'h27d4_eb2f);
    for (int i = 0; i < 3; i++) begin
      if (random_state[i] == 0) random_state[i] = 1;
    end

    ready_key = READY;
    plan_run();
    void'($value$plusargs("coef_gap=%d", coef_gap));
    void'($value$plusargs("twid_gap=%d", twid_gap));
    void'($value$plusargs("sink_gap=%d", sink_gap));
    void'($value$plusargs("burst_max=%d", burst_max));
    if (!$value$plusargs("twid_pause_at=%d", twid_pause_at)) twid_pause_at = -1;
    if (!$value$plusargs("twid_pause_cycles=%d", twid_pause_left)) twid_pause_left = 0;
    run_gaps = '{coef_gap, twid_gap, sink_gap, burst_chance};
    $display("test %s seed %0d period %0.3f ns, BUTTERFLIES = %0d, gaps %0d%% %0d%% %0d%%, bursts up to %0d cycles",
             test_name, seed, period_ns, BUTTERFLIES, coef_gap, twid_gap, sink_gap, burst_max);
    if (errors > 0) finish_run();

    for (int step = 0; step < step_case.size(); step++) begin
      run_step(step);
      if (errors > 0 && !strict_timing) break;
    end
    if (test_name == "workload" && errors == 0) print_figures();
    finish_run();
  end

endmodule
