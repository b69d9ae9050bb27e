// Top of the NTT engine: edge stations, scratchpad banks, stage pair chain, hold and reset distribution.
module falaise_ntt
  import ntt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [127:0]                 s_coef_tdata,
  input  logic                         s_coef_tvalid,
  input  logic                         s_coef_tlast,
  input  logic                         s_coef_tuser,
  output logic                         s_coef_tready,

  input  logic [TWID_DATA_W-1:0]       s_twid_tdata,
  input  logic                         s_twid_tvalid,
  input  logic                         s_twid_tlast,
  output logic                         s_twid_tready,

  output logic [127:0]                 m_coef_tdata,
  output logic                         m_coef_tvalid,
  output logic                         m_coef_tlast,
  output logic [2:0]                   m_coef_tuser,
  input  logic                         m_coef_tready,

  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_TOTAL-1:0] scan_in,
  output logic [SCAN_CHAINS_TOTAL-1:0] scan_out
);

  localparam int LANE_DATA_W = LANES * COEF_W;
  localparam int OUT_WORD_W = PORT_DATA_W + 4;          // lanes, tlast, tuser
  localparam int OUT_DEPTH = 16;
  localparam int ADVANCE_DEPTH = 3;                    // entry, regional and partition registers
  localparam int ROOM_DEPTH = 2;                       // room flag here and in the entry
  localparam int OUT_IN_FLIGHT = ADVANCE_DEPTH + OUTPUT_LATENCY + ROOM_DEPTH;
  localparam int STATUS_DEPTH = 8;
  localparam int SCAN_ENTRY_LSB = 4 * SCAN_CHAINS_STAGE;
  localparam int SCAN_TOP_LSB = SCAN_ENTRY_LSB + SCAN_CHAINS_ENTRY;

  // RESET TREE
  // rst_n is registered at the pin, once in each region of the floorplan and once more in
  // every level, so each hop spans at most about half the die. The ports close from their
  // region's register, at the edge after which the logic behind them is in reset.
  if (RESET_DEPTH != 3) begin : g_reset_depth_check
    $error("RESET_DEPTH does not match the pin, regional and local reset registers");
  end
  logic       reset_n_pin;
  logic       reset_n_region_west;              // west ports and stations, banks 0 to 15
  logic       reset_n_region_field_east;        // banks 16 to 31
  logic       reset_n_region_entry;
  logic [3:0] reset_n_region_stage;             // one per stage pair
  logic       reset_n_region_east;              // output port and east station
  logic       reset_n_local_west;
  logic       reset_n_local_east;
  logic       reset_west;
  logic       reset_east;

  always_ff @(posedge clk) begin
    reset_n_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    reset_n_region_west <= reset_n_pin;
    reset_n_region_field_east <= reset_n_pin;
    reset_n_region_entry <= reset_n_pin;
    reset_n_region_stage <= {4{reset_n_pin}};
    reset_n_region_east <= reset_n_pin;
  end

  always_ff @(posedge clk) begin
    reset_n_local_west <= reset_n_region_west;
    reset_n_local_east <= reset_n_region_east;
  end

  assign reset_west = ~reset_n_local_west;
  assign reset_east = ~reset_n_local_east;

  // ADVANCE TREE
  // The entry registers its decision once, the top once for each region, and every bank
  // station and partition once more at its input. The entry delays its own copy to the same
  // depth. Each regional register is cleared by the reset register of its own region.
  logic       advance_entry;
  logic       advance_region_west;              // banks 0 to 15
  logic       advance_region_field_east;        // banks 16 to 31
  logic [3:0] advance_region_stage;             // one per stage pair
  logic       advance_region_east;              // east station
  logic       advance_local;

  always_ff @(posedge clk) begin
    if (!reset_n_region_west) begin
      advance_region_west <= 1'b0;
    end else begin
      advance_region_west <= advance_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_region_field_east) begin
      advance_region_field_east <= 1'b0;
    end else begin
      advance_region_field_east <= advance_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (!reset_n_region_stage[pair]) begin
        advance_region_stage[pair] <= 1'b0;
      end else begin
        advance_region_stage[pair] <= advance_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_region_east) begin
      advance_region_east <= 1'b0;
    end else begin
      advance_region_east <= advance_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_east) begin
      advance_local <= 1'b0;
    end else begin
      advance_local <= advance_region_east;
    end
  end

  // WEST STATIONS
  // Only transfers are registered. The ready outputs come straight from registers, which the
  // west region's reset register clears.
  logic                   coef_west_valid;
  logic [PORT_DATA_W-1:0] coef_west_lanes;
  logic                   coef_west_user;
  logic                   coef_west_last;
  logic                   coef_entry_ready;
  logic                   coef_west_clk;
  logic                   coef_transfer;
  logic                   twid_west_valid;
  logic [TWID_DATA_W-1:0] twid_west_data;
  logic                   twid_west_last;
  logic                   twid_entry_ready;
  logic                   twid_west_clk;
  logic                   twid_transfer;

  assign coef_transfer = s_coef_tvalid & s_coef_tready;
  assign twid_transfer = s_twid_tvalid & s_twid_tready;

  always_ff @(posedge clk) begin
    if (!reset_n_region_west) begin
      s_coef_tready <= 1'b0;
      s_twid_tready <= 1'b0;
    end else begin
      s_coef_tready <= coef_entry_ready;
      s_twid_tready <= twid_entry_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_west) begin
      coef_west_valid <= 1'b0;
      twid_west_valid <= 1'b0;
    end else begin
      coef_west_valid <= coef_transfer;
      twid_west_valid <= twid_transfer;
    end
  end

  // The gate's clock leaves the tree well ahead of the registers' own, so an enable from the
  // port would lose that lead. The data register loads whenever ready is high, as for the
  // twiddles, and only the valid bit marks a transfer.
  ntt_clock_gate u_coef_west_gate (
    .clk         (clk),
    .enable      (s_coef_tready),
    .test_enable (scan_en),
    .gclk        (coef_west_clk)
  );

  // Bits 31:28 of every lane carry nothing and are not registered.
  always_ff @(posedge coef_west_clk) begin
    for (int lane = 0; lane < PORT_LANES; lane++) begin
      coef_west_lanes[lane*COEF_W +: COEF_W] <= s_coef_tdata[lane*32 +: COEF_W];
    end
    coef_west_user <= s_coef_tuser;
    coef_west_last <= s_coef_tlast;
  end

  ntt_clock_gate u_twid_west_gate (
    .clk         (clk),
    .enable      (s_twid_tready),
    .test_enable (scan_en),
    .gclk        (twid_west_clk)
  );

  always_ff @(posedge twid_west_clk) begin
    twid_west_data <= s_twid_tdata;
    twid_west_last <= s_twid_tlast;
  end

  // ENTRY
  logic [CHAIN_W-1:0]           entry_chain;
  logic [TWID_BUS_W-1:0]        twid_bus;
  logic [LANE_DATA_W:0]         return_bus;
  logic [BANKS-1:0]             bank_enable;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS*BANK_ADDR_W-1:0] bank_address;
  logic [BANKS*BANK_WORD_W-1:0] bank_write_data;
  logic [BANKS*BANK_WORD_W-1:0] bank_read_data;
  logic                         out_room;
  logic [3:0]                   entry_status;

  ntt_entry u_entry (
    .clk             (clk),
    .rst_n           (reset_n_region_entry),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_ENTRY_LSB +: SCAN_CHAINS_ENTRY]),
    .scan_out        (scan_out[SCAN_ENTRY_LSB +: SCAN_CHAINS_ENTRY]),
    .coef_in_valid   (coef_west_valid),
    .coef_in_lanes   (coef_west_lanes),
    .coef_in_user    (coef_west_user),
    .coef_in_last    (coef_west_last),
    .coef_in_ready   (coef_entry_ready),
    .twid_in_valid   (twid_west_valid),
    .twid_in_data    (twid_west_data),
    .twid_in_last    (twid_west_last),
    .twid_in_ready   (twid_entry_ready),
    .chain_out       (entry_chain),
    .twid_out        (twid_bus),
    .ret_in          (return_bus),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .advance_out     (advance_entry),
    .out_room        (out_room),
    .status          (entry_status)
  );

  // SCRATCHPAD
  // Banks 0 to 15 fill the west half-field, 16 to 31 the east half.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_reset_n;
    logic bank_advance;

    assign bank_reset_n = (bank < BANKS / 2) ? reset_n_region_west : reset_n_region_field_east;
    assign bank_advance = (bank < BANKS / 2) ? advance_region_west : advance_region_field_east;

    ntt_ram_bank u_bank (
      .clk        (clk),
      .rst_n      (bank_reset_n),
      .advance    (bank_advance),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank*BANK_ADDR_W +: BANK_ADDR_W]),
      .write_data (bank_write_data[bank*BANK_WORD_W +: BANK_WORD_W]),
      .read_data  (bank_read_data[bank*BANK_WORD_W +: BANK_WORD_W])
    );
  end

  // STAGE PAIR CHAIN
  logic [CHAIN_W-1:0] chain [5];

  assign chain[0] = entry_chain;

  ntt_stage_pair u_stage_pair0 (
    .clk       (clk),
    .rst_n     (reset_n_region_stage[0]),
    .advance   (advance_region_stage[0]),
    .position  (2'd0),
    .chain_in  (chain[0]),
    .chain_out (chain[1]),
    .twid_in   (twid_bus),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE]),
    .scan_out  (scan_out[0*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE])
  );

  ntt_stage_pair u_stage_pair1 (
    .clk       (clk),
    .rst_n     (reset_n_region_stage[1]),
    .advance   (advance_region_stage[1]),
    .position  (2'd1),
    .chain_in  (chain[1]),
    .chain_out (chain[2]),
    .twid_in   (twid_bus),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE]),
    .scan_out  (scan_out[1*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE])
  );

  ntt_stage_pair u_stage_pair2 (
    .clk       (clk),
    .rst_n     (reset_n_region_stage[2]),
    .advance   (advance_region_stage[2]),
    .position  (2'd2),
    .chain_in  (chain[2]),
    .chain_out (chain[3]),
    .twid_in   (twid_bus),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE]),
    .scan_out  (scan_out[2*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE])
  );

  ntt_stage_pair u_stage_pair3 (
    .clk       (clk),
    .rst_n     (reset_n_region_stage[3]),
    .advance   (advance_region_stage[3]),
    .position  (2'd3),
    .chain_in  (chain[3]),
    .chain_out (chain[4]),
    .twid_in   (twid_bus),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE]),
    .scan_out  (scan_out[3*SCAN_CHAINS_STAGE +: SCAN_CHAINS_STAGE])
  );

  // RETURN BUS
  // Pass-1 beats go back to the scratchpad: S3's output register counts as the first of the
  // five registers up to the bank write, the entry's input register as the second.
  logic [CHAIN_W-1:0] chain_exit;

  assign chain_exit = chain[4];
  assign return_bus = {chain_exit[CHAIN_VALID] & ~chain_exit[CHAIN_FINAL],
                       chain_exit[CHAIN_LANES_LSB +: LANE_DATA_W]};

  // EAST STATION
  // S3's output register changes only at the end of an advance cycle, so a new beat is there
  // in the cycle after one.
  logic                   advance_seen;
  logic                   east_valid;
  logic [LANE_DATA_W-1:0] east_lanes;
  logic                   east_block_start;
  logic                   east_last_block;
  logic                   east_clk;
  logic                   east_capture;

  always_ff @(posedge clk) begin
    if (reset_east) begin
      advance_seen <= 1'b0;
    end else begin
      advance_seen <= advance_local;
    end
  end

  assign east_capture = advance_seen & chain_exit[CHAIN_VALID] & chain_exit[CHAIN_FINAL];

  always_ff @(posedge clk) begin
    if (reset_east) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= east_capture;
    end
  end

  ntt_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_capture),
    .test_enable (scan_en),
    .gclk        (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_lanes <= chain_exit[CHAIN_LANES_LSB +: LANE_DATA_W];
    east_block_start <= chain_exit[CHAIN_BLOCK_START];
    east_last_block <= chain_exit[CHAIN_LAST_BLOCK];
  end

  // BLOCK STATUS
  // One entry per final block, pushed by the entry once the block has launched and applied
  // to every output beat of the block.
  logic [3:0] status_q;
  logic [2:0] status_head;
  logic [$clog2(STATUS_DEPTH+1)-1:0] status_count;
  logic [PHASE_W-1:0] beat_count;
  logic [PHASE_W-1:0] beat_index;
  logic block_done;

  always_ff @(posedge clk) begin
    if (reset_east) begin
      status_q <= '0;
    end else begin
      status_q <= entry_status;
    end
  end

  assign beat_index = east_block_start ? '0 : beat_count;
  assign block_done = east_valid && (beat_index == PHASE_W'(FRAME - 1));

  always_ff @(posedge clk) begin
    if (reset_east) begin
      beat_count <= '0;
    end else if (east_valid) begin
      beat_count <= beat_index + 1'b1;
    end
  end

  ntt_stream_fifo #(
    .WIDTH (3),
    .DEPTH (STATUS_DEPTH)
  ) u_status_buffer (
    .clk       (clk),
    .reset     (reset_east),
    .scan_en   (scan_en),
    .push      (status_q[3]),
    .push_data (status_q[2:0]),
    .pop       (block_done),
    .head      (status_head),
    .count     (status_count)
  );

  // A random start state means nothing to the checks below, so they begin once a reset has
  // been seen. The flag loads nothing else and is removed by synthesis.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_east) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_east && checks_armed && east_valid) begin
      assert (status_count != '0) else $error("an output beat arrived before its block status");
    end
  end

  // OUTPUT BUFFER
  // From an advance decision in the entry to the write here takes six cycles, and the room
  // flag takes two more to act there, so up to OUT_IN_FLIGHT beats arrive after the count
  // that cleared it was taken.
  if (OUTPUT_LATENCY != 3) begin : g_output_latency_check
    $error("OUTPUT_LATENCY does not match the east station, output buffer and output register");
  end

  if (OUT_IN_FLIGHT >= OUT_DEPTH) begin : g_out_depth_check
    $error("the output buffer cannot hold the beats in flight");
  end
  logic [OUT_WORD_W-1:0]              out_push_word;
  logic [OUT_WORD_W-1:0]              out_head;
  logic [$clog2(OUT_DEPTH+1)-1:0]     out_count;
  logic                               out_pop;
  logic                               out_valid_q;
  logic [PORT_DATA_W-1:0]             out_word_q;
  logic [3:0]                         out_flags_q;      // tlast, tuser
  logic                               out_word_clk;
  logic                               out_load;
  logic                               out_room_q;

  logic out_push;

  if (BUTTERFLIES == 2) begin : g_out_push
    assign out_push = east_valid;
    assign out_push_word = {east_last_block & (beat_index == PHASE_W'(FRAME - 1)), status_head, east_lanes};
  end else begin : g_out_push_one
    // An output beat joins an even chain beat, kept here, and the odd one after it.
    logic                   even_clk;
    logic [LANE_DATA_W-1:0] even_lanes;

    ntt_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (east_valid & ~beat_index[0]),
      .test_enable (scan_en),
      .gclk        (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_lanes <= east_lanes;
    end

    assign out_push = east_valid & beat_index[0];
    assign out_push_word = {east_last_block & (beat_index == PHASE_W'(FRAME - 1)), status_head, east_lanes, even_lanes};
  end

  ntt_stream_fifo #(
    .WIDTH (OUT_WORD_W),
    .DEPTH (OUT_DEPTH)
  ) u_out_buffer (
    .clk       (clk),
    .reset     (reset_east),
    .scan_en   (scan_en),
    .push      (out_push),
    .push_data (out_push_word),
    .pop       (out_pop),
    .head      (out_head),
    .count     (out_count)
  );

  always_ff @(posedge clk) begin
    if (reset_east) begin
      out_room_q <= 1'b0;
    end else begin
      out_room_q <= (out_count <= ($clog2(OUT_DEPTH+1))'(OUT_DEPTH - OUT_IN_FLIGHT));
    end
  end

  assign out_room = out_room_q;

  // OUTPUT REGISTER
  assign out_load = (out_count != '0) && (!out_valid_q || m_coef_tready);
  assign out_pop = out_load;

  // tvalid, tlast and tuser are cleared by the east region's reset register, which closes
  // the output at the edge after which the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (!reset_n_region_east) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (m_coef_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  ntt_clock_gate u_out_word_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_word_clk)
  );

  always_ff @(posedge out_word_clk) begin
    out_word_q <= out_head[PORT_DATA_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n_region_east) begin
      out_flags_q <= '0;
    end else if (out_load) begin
      out_flags_q <= out_head[OUT_WORD_W-1:PORT_DATA_W];
    end
  end

  assign m_coef_tvalid = out_valid_q;
  assign m_coef_tlast = out_flags_q[3];
  assign m_coef_tuser = out_flags_q[2:0];

  always_comb begin
    for (int lane = 0; lane < PORT_LANES; lane++) begin
      m_coef_tdata[lane*32 +: 32] = 32'(out_word_q[lane*COEF_W +: COEF_W]);
    end
  end

  // SCAN
  // Chains are stitched after synthesis; in RTL the top's own scan inputs go nowhere.
  logic [SCAN_CHAINS_TOP-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[SCAN_TOP_LSB +: SCAN_CHAINS_TOP];
  assign scan_out[SCAN_TOP_LSB +: SCAN_CHAINS_TOP] = '0;

endmodule
