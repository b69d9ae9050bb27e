// Exchange of lane bit 0 with beat bit p and of lane bit 1 with beat bit 5-p after stage pair p.
module ntt_lane_exchange
  import ntt_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,       // advance or reset
  input  logic                     reset,
  input  logic                     advance,
  input  logic                     scan_en,
  input  logic [1:0]               position,
  input  logic [PHASE_W-1:0]       beat,         // beat index of lanes_in in its block
  input  logic [LANES*COEF_W-1:0]  lanes_in,     // from registers
  output logic [LANES*COEF_W-1:0]  lanes_out
);

  localparam int HALF_W = 2 * COEF_W;
  localparam int SHORT_DEPTH = 4;
  localparam logic [63:0] LINE_MASK = {{64 - HALF_W{1'b0}}, {HALF_W{1'b1}}};   // two lanes of each word

  if (LANES != 4 || PHASE_W != 6) begin : g_size_check
    $error("ntt_lane_exchange is built for four lanes and 64-beat blocks");
  end

  // CLOCKS
  logic short_clk;
  logic switch_clk;

  ntt_clock_gate u_short_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (short_clk)
  );

  ntt_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (switch_clk)
  );

  // DELAYS BY POSITION
  // Decoded from a copy of the strap registered beside the switches.
  logic [1:0] strap;
  logic [1:0] short_tap;          // lane bit 0 delay 1, 2 or 4, minus one
  logic [5:0] long_lag;           // lane bit 1 delay 32, 16 or 8, minus two
  logic [2:0] short_delay;
  logic       run;

  always_ff @(posedge clk) begin
    strap <= position;
  end

  always_comb begin
    case (strap)
      2'd0: begin
        short_tap = 2'd0;
        short_delay = 3'd1;
        long_lag = 6'd30;
      end
      2'd1: begin
        short_tap = 2'd1;
        short_delay = 3'd2;
        long_lag = 6'd14;
      end
      default: begin
        short_tap = 2'd3;
        short_delay = 3'd4;
        long_lag = 6'd6;
      end
    endcase
  end

  assign run = strap != 2'd3;

  // LANE BIT 0: SHORT COMMUTATOR IN FLOPS
  logic [HALF_W-1:0] lower_in;    // lanes 0 and 2
  logic [HALF_W-1:0] upper_in;    // lanes 1 and 3

  assign lower_in = {lanes_in[2 * COEF_W +: COEF_W], lanes_in[0 +: COEF_W]};
  assign upper_in = {lanes_in[3 * COEF_W +: COEF_W], lanes_in[COEF_W +: COEF_W]};

  logic [HALF_W-1:0] upper_delay [SHORT_DEPTH];
  logic [HALF_W-1:0] lower_delay [SHORT_DEPTH];
  logic [HALF_W-1:0] short_upper;
  logic [HALF_W-1:0] short_lower_next;
  logic [HALF_W-1:0] short_upper_next;
  logic              short_swap;

  assign short_upper = upper_delay[short_tap];
  assign short_swap = beat[{1'b0, strap}];
  assign short_lower_next = short_swap ? short_upper : lower_in;
  assign short_upper_next = short_swap ? lower_in : short_upper;

  always_ff @(posedge short_clk) begin
    upper_delay[0] <= upper_in;
    lower_delay[0] <= short_lower_next;
    for (int depth = 1; depth < SHORT_DEPTH; depth++) begin
      upper_delay[depth] <= upper_delay[depth-1];
      lower_delay[depth] <= lower_delay[depth-1];
    end
  end

  logic [LANES*COEF_W-1:0] short_lanes;
  logic [PHASE_W-1:0]      short_beat;

  always_ff @(posedge switch_clk) begin
    short_lanes <= {short_upper_next[COEF_W +: COEF_W], lower_delay[short_tap][COEF_W +: COEF_W], short_upper_next[0 +: COEF_W], lower_delay[short_tap][0 +: COEF_W]};
  end

  assign short_beat = beat - PHASE_W'(short_delay) - PHASE_W'(1);

  // LANE BIT 1: DELAY COMMUTATOR IN TWO REGISTER FILES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       long_upper_word;       // bits 63:56 unused
  logic [63:0]       long_lower_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HALF_W-1:0] long_lower_in;
  logic [HALF_W-1:0] long_upper;
  logic              long_swap;
  logic [HALF_W-1:0] long_lower_next;
  logic [HALF_W-1:0] long_upper_next;
  logic [HALF_W-1:0] switch_lower;
  logic [HALF_W-1:0] switch_upper;

  assign long_lower_in = short_lanes[0 +: HALF_W];

  ntt_delay_line #(
    .READ_MASK (LINE_MASK)
  ) u_upper_line (
    .clk      (clk),
    .enable   (enable),
    .reset    (reset),
    .advance  (advance),
    .scan_en  (scan_en),
    .run      (run),
    .read_lag (long_lag),
    .data_in  ({{64 - HALF_W{1'b0}}, short_lanes[HALF_W +: HALF_W]}),
    .data_out (long_upper_word)
  );

  assign long_upper = long_upper_word[HALF_W-1:0];
  assign long_swap = short_beat[3'd5 - {1'b0, strap}];
  assign long_lower_next = long_swap ? long_upper : long_lower_in;
  assign long_upper_next = long_swap ? long_lower_in : long_upper;

  always_ff @(posedge switch_clk) begin
    switch_lower <= long_lower_next;
    switch_upper <= long_upper_next;
  end

  ntt_delay_line #(
    .READ_MASK (LINE_MASK)
  ) u_lower_line (
    .clk      (clk),
    .enable   (enable),
    .reset    (reset),
    .advance  (advance),
    .scan_en  (scan_en),
    .run      (run),
    .read_lag (long_lag),
    .data_in  ({{64 - HALF_W{1'b0}}, switch_lower}),
    .data_out (long_lower_word)
  );

  assign lanes_out = {switch_upper, long_lower_word[HALF_W-1:0]};

endmodule
