`timescale 1ns/1ps

module falaise_ntt_fourstate_tb;

  localparam real PERIOD_NS = 0.714;
  localparam int  SCAN_CHAINS = 42;
  localparam int  RESET_CYCLES = 16;          // minimum length of rst_n low
  localparam int  RESET_DEPTH = 3;
  // Edges are counted from the first one that samples rst_n low. The values that edge CLOSED_EDGE
  // samples are the first that the ports must hold closed, and the first judged for unknowns.
  localparam int  CLOSED_EDGE = 4;
  localparam int  CYCLE_LIMIT = 3000;
  localparam int  COEF_BEATS = 66;
  localparam int  TWID_BEATS = 384;
  localparam int  OUT_BEATS = 64;
  localparam string CASE_DIR = "tests/cases/reset_fwd256";

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DUT
  logic                   rst_n;
  logic [127:0]           s_coef_tdata;
  logic                   s_coef_tvalid;
  logic                   s_coef_tlast;
  logic                   s_coef_tuser;
  logic                   s_coef_tready;
  logic [255:0]           s_twid_tdata;
  logic                   s_twid_tvalid;
  logic                   s_twid_tlast;
  logic                   s_twid_tready;
  logic [127:0]           m_coef_tdata;
  logic                   m_coef_tvalid;
  logic                   m_coef_tlast;
  logic [2:0]             m_coef_tuser;
  logic                   m_coef_tready;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [131:0] coef_mem [COEF_BEATS];        // [129] tlast, [128] tuser, [127:0] tdata
  logic [259:0] twid_mem [TWID_BEATS];        // [256] tlast, [255:0] tdata
  logic [135:0] out_mem  [OUT_BEATS];         // [131] tlast, [130:128] tuser, [127:0] tdata

  // CHECKS
  localparam int CHECKS = 8;
  localparam int CHECK_COEF_READY = 0;
  localparam int CHECK_TWID_READY = 1;
  localparam int CHECK_VALID = 2;
  localparam int CHECK_LAST = 3;
  localparam int CHECK_USER = 4;
  localparam int CHECK_CLOSED = 5;
  localparam int CHECK_REOPENED = 6;
  localparam int CHECK_TRANSFORM = 7;

  string check_name [CHECKS] = '{"s_coef_tready known", "s_twid_tready known", "m_coef_tvalid known",
                                 "m_coef_tlast known", "m_coef_tuser known", "ports closed in reset",
                                 "inputs open after reset", "first transform"};
  int    check_failures [CHECKS];
  string check_first [CHECKS];

  task automatic miss(int check, string detail);
    if (check_failures[check] == 0) check_first[check] = detail;
    check_failures[check]++;
  endtask

  // MONITOR
  // Edge 1 is the first that samples rst_n low; the monitor judges the values sampled at each edge.
  int  edge_count = 0;
  int  release_edge = 0;
  int  coef_index = 0;
  int  twid_index = 0;
  int  out_index = 0;
  bit  coef_open_seen = 1'b0;
  bit  twid_open_seen = 1'b0;

  task automatic known(int check, bit unknown, string seen);
    if (unknown) miss(check, $sformatf("%s at edge %0d", seen, edge_count));
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b1 && release_edge == 0) release_edge = edge_count;

    if (edge_count >= CLOSED_EDGE) begin
      known(CHECK_COEF_READY, $isunknown(s_coef_tready), $sformatf("s_coef_tready is %b", s_coef_tready));
      known(CHECK_TWID_READY, $isunknown(s_twid_tready), $sformatf("s_twid_tready is %b", s_twid_tready));
      known(CHECK_VALID, $isunknown(m_coef_tvalid), $sformatf("m_coef_tvalid is %b", m_coef_tvalid));
      known(CHECK_LAST, $isunknown(m_coef_tlast), $sformatf("m_coef_tlast is %b", m_coef_tlast));
      known(CHECK_USER, $isunknown(m_coef_tuser), $sformatf("m_coef_tuser is %b", m_coef_tuser));
    end

    // closed from CLOSED_EDGE to the last edge that sees rst_n low
    if (edge_count >= CLOSED_EDGE && release_edge == 0) begin
      if (s_coef_tready !== 1'b0 || s_twid_tready !== 1'b0 || m_coef_tvalid !== 1'b0) begin
        miss(CHECK_CLOSED, $sformatf("edge %0d in reset: s_coef_tready %b, s_twid_tready %b, m_coef_tvalid %b",
                                     edge_count, s_coef_tready, s_twid_tready, m_coef_tvalid));
      end
    end

    // open again at most RESET_DEPTH + 2 cycles after rst_n is first sampled high
    if (release_edge > 0) begin
      if (s_coef_tready === 1'b1) coef_open_seen = 1'b1;
      if (s_twid_tready === 1'b1) twid_open_seen = 1'b1;
      if (edge_count == release_edge + RESET_DEPTH + 2 && !(coef_open_seen && twid_open_seen)) begin
        miss(CHECK_REOPENED, $sformatf("s_coef_tready %b, s_twid_tready %b at edge %0d, %0d after reset",
                                       s_coef_tready, s_twid_tready, edge_count, RESET_DEPTH + 2));
      end
    end

    // transfers
    if (release_edge > 0 && s_coef_tvalid === 1'b1 && s_coef_tready === 1'b1) coef_index++;
    if (release_edge > 0 && s_twid_tvalid === 1'b1 && s_twid_tready === 1'b1) twid_index++;
    if (release_edge > 0 && m_coef_tvalid === 1'b1 && m_coef_tready === 1'b1) begin
      if (out_index >= OUT_BEATS) begin
        miss(CHECK_TRANSFORM, $sformatf("extra output beat %0d at edge %0d", out_index, edge_count));
      end else if ({m_coef_tlast, m_coef_tuser, m_coef_tdata} !== out_mem[out_index][131:0]) begin
        miss(CHECK_TRANSFORM, $sformatf("beat %0d: expected tlast %b tuser %h tdata %h, seen tlast %b tuser %h tdata %h",
                                        out_index, out_mem[out_index][131], out_mem[out_index][130:128],
                                        out_mem[out_index][127:0], m_coef_tlast, m_coef_tuser, m_coef_tdata));
      end
      out_index++;
    end
  end

  // RESET, SOURCES AND SINK
  // Driven on the falling edge. The sources offer their first beats from the fifth cycle of the
  // reset on and stay valid, so the first cycle after reset is an access. The sink holds
  // m_coef_tready low while rst_n is low, so that an output register that holds its value
  // while the sink is not ready shows an unknown it was not cleared of; it is ready from the
  // edge that first samples rst_n high on.
  always @(negedge clk) begin
    rst_n <= edge_count >= RESET_CYCLES;
    m_coef_tready <= edge_count >= RESET_CYCLES;
    s_coef_tvalid <= edge_count >= 4 && coef_index < COEF_BEATS;
    if (coef_index < COEF_BEATS) begin
      s_coef_tdata <= coef_mem[coef_index][127:0];
      s_coef_tuser <= coef_mem[coef_index][128];
      s_coef_tlast <= coef_mem[coef_index][129];
    end
    s_twid_tvalid <= edge_count >= 4 && twid_index < TWID_BEATS;
    if (twid_index < TWID_BEATS) begin
      s_twid_tdata <= twid_mem[twid_index][255:0];
      s_twid_tlast <= twid_mem[twid_index][256];
    end
  end

  // SEQUENCE
  initial begin
    int passed;
    int failed;

    $readmemh({CASE_DIR, "/coef_in.hex"}, coef_mem);
    $readmemh({CASE_DIR, "/twid_in.hex"}, twid_mem);
    $readmemh({CASE_DIR, "/coef_out.hex"}, out_mem);
    for (int i = 0; i < CHECKS; i++) check_failures[i] = 0;
    rst_n = 1'b0;
    m_coef_tready = 1'b0;
    s_coef_tvalid = 1'b0;
    s_twid_tvalid = 1'b0;

    while (out_index < OUT_BEATS && edge_count < CYCLE_LIMIT) @(posedge clk);
    repeat (200) @(posedge clk);
    if (out_index < OUT_BEATS) begin
      miss(CHECK_TRANSFORM, $sformatf("%0d of %0d output beats after %0d cycles, %0d coefficient and %0d twiddle beats taken",
                                      out_index, OUT_BEATS, edge_count, coef_index, twid_index));
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (check_failures[i] == 0) begin
        $display("CHECK %s: PASS", check_name[i]);
        passed++;
      end else begin
        $display("CHECK %s: FAIL, %0d times, first: %s", check_name[i], check_failures[i], check_first[i]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("four-state run failed");
    $finish;
  end

endmodule
