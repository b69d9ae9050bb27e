// Pipelined Shoup modular butterfly with the same eight-cycle latency in every mode.
module ntt_butterfly
  import ntt_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,       // advance or reset
  input  logic                   scan_en,
  input  logic [COEF_W-1:0]      a,
  input  logic [COEF_W-1:0]      b,
  input  logic [COEF_W-1:0]      q,
  input  logic                   active,       // stage mode bit, 0 passes a and b
  input  logic                   inverse,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TWID_PAIR_W-1:0] twiddle,      // two cycles after a and b, bits 31:28 zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [COEF_W-1:0]      x,
  output logic [COEF_W-1:0]      y,
  output logic [COEF_W-1:0]      q_out
);

  localparam int SHOUP_W = 32;
  localparam int REM_W = COEF_W + 1;           // Shoup remainder, below 2q
  localparam int CHUNK_W = 7;
  localparam int QHAT_PART_W = SHOUP_W + CHUNK_W;
  localparam int QHAT_SUM_W = SHOUP_W + COEF_W;
  localparam int PIPELINE_DEPTH = 8;

  if (COEF_W != 4 * CHUNK_W) begin : g_chunk_check
    $error("ntt_butterfly splits each product into four operand chunks of %0d bits", CHUNK_W);
  end

  if (BFLY_LATENCY != PIPELINE_DEPTH) begin : g_latency_check
    $error("BFLY_LATENCY is %0d but the butterfly has %0d register stages", BFLY_LATENCY, PIPELINE_DEPTH);
  end

  // STAGE CLOCKS
  logic [PIPELINE_DEPTH:1] stage_clk;

  for (genvar stage = 1; stage <= PIPELINE_DEPTH; stage++) begin : g_gate
    ntt_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // STAGE 1: INVERSE PRE-ADDITION
  logic [REM_W-1:0]  difference;
  logic [COEF_W-1:0] difference_wrapped;
  logic [COEF_W-1:0] sum;
  logic [REM_W:0]    sum_reduced;
  logic              gentleman_sande;
  logic [COEF_W-1:0] multiplicand_next;
  logic [COEF_W-1:0] carry_next;

  assign difference = {1'b0, a} - {1'b0, b};
  assign difference_wrapped = difference[COEF_W-1:0] + q;
  assign sum = a + b;
  assign sum_reduced = {2'b0, a} + {2'b0, b} - {2'b0, q};
  assign gentleman_sande = active & inverse;
  assign multiplicand_next = !gentleman_sande ? b : difference[REM_W-1] ? difference_wrapped : difference[COEF_W-1:0];
  assign carry_next = !gentleman_sande ? a : sum_reduced[REM_W] ? sum : sum_reduced[COEF_W-1:0];

  logic [COEF_W-1:0] stage1_multiplicand;
  logic [COEF_W-1:0] stage1_carry;
  logic [COEF_W-1:0] stage1_q;
  logic              stage1_forward;
  logic              stage1_swap;

  always_ff @(posedge stage_clk[1]) begin
    stage1_multiplicand <= multiplicand_next;
    stage1_carry <= carry_next;
    stage1_q <= q;
    stage1_forward <= active & ~inverse;
    stage1_swap <= ~active;
  end

  // STAGE 2: TWIDDLE READ WAIT
  localparam int SWAP_COPIES = 4;              // the swap flag gates 60 twiddle bits

  logic [COEF_W-1:0]      stage2_multiplicand;
  logic [COEF_W-1:0]      stage2_carry;
  logic [COEF_W-1:0]      stage2_q;
  logic                   stage2_forward;
  logic [SWAP_COPIES-1:0] stage2_swap;

  always_ff @(posedge stage_clk[2]) begin
    stage2_multiplicand <= stage1_multiplicand;
    stage2_carry <= stage1_carry;
    stage2_q <= stage1_q;
    stage2_forward <= stage1_forward;
    stage2_swap <= {SWAP_COPIES{stage1_swap}};
  end

  // STAGE 3: PARTIAL PRODUCTS
  // Swap mode multiplies by the pair (1, 0), which returns b exactly, so that swap and
  // inverse share the output path.
  logic [SHOUP_W-1:0] shoup_factor;
  logic [COEF_W-1:0]  factor;

  assign shoup_factor[15:0] = stage2_swap[0] ? '0 : twiddle[32 +: 16];
  assign shoup_factor[31:16] = stage2_swap[1] ? '0 : twiddle[48 +: 16];
  assign factor[13:0] = stage2_swap[2] ? 14'd1 : twiddle[0 +: 14];
  assign factor[27:14] = stage2_swap[3] ? 14'd0 : twiddle[14 +: 14];

  logic [CHUNK_W-1:0] chunk0;
  logic [CHUNK_W-1:0] chunk1;
  logic [CHUNK_W-1:0] chunk2;
  logic [CHUNK_W-1:0] chunk3;

  assign chunk0 = stage2_multiplicand[0 +: CHUNK_W];
  assign chunk1 = stage2_multiplicand[CHUNK_W +: CHUNK_W];
  assign chunk2 = stage2_multiplicand[2 * CHUNK_W +: CHUNK_W];
  assign chunk3 = stage2_multiplicand[3 * CHUNK_W +: CHUNK_W];

  logic [QHAT_PART_W-1:0]       stage3_qhat0;
  logic [QHAT_PART_W-1:0]       stage3_qhat1;
  logic [QHAT_PART_W-1:0]       stage3_qhat2;
  logic [QHAT_PART_W-1:0]       stage3_qhat3;
  logic [REM_W-1:0]             stage3_product0;
  logic [REM_W-CHUNK_W-1:0]     stage3_product1;
  logic [REM_W-2*CHUNK_W-1:0]   stage3_product2;
  logic [REM_W-3*CHUNK_W-1:0]   stage3_product3;
  logic [COEF_W-1:0]            stage3_carry;
  logic [COEF_W-1:0]            stage3_q;
  logic                         stage3_forward;

  always_ff @(posedge stage_clk[3]) begin
    stage3_qhat0 <= shoup_factor * chunk0;
    stage3_qhat1 <= shoup_factor * chunk1;
    stage3_qhat2 <= shoup_factor * chunk2;
    stage3_qhat3 <= shoup_factor * chunk3;
    stage3_product0 <= REM_W'(factor * chunk0);
    stage3_product1 <= (REM_W - CHUNK_W)'(factor * chunk1);
    stage3_product2 <= (REM_W - 2 * CHUNK_W)'(factor * chunk2);
    stage3_product3 <= (REM_W - 3 * CHUNK_W)'(factor[REM_W-3*CHUNK_W-1:0] * chunk3);
    stage3_carry <= stage2_carry;
    stage3_q <= stage2_q;
    stage3_forward <= stage2_forward;
  end

  // STAGE 4: QUOTIENT ESTIMATE AND PRODUCT SUM
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QHAT_SUM_W-1:0] qhat_sum;             // low half only carries into the quotient
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REM_W-1:0]      product_sum;

  assign qhat_sum = QHAT_SUM_W'(stage3_qhat0) + QHAT_SUM_W'({stage3_qhat1, {CHUNK_W{1'b0}}}) + QHAT_SUM_W'({stage3_qhat2, {2 * CHUNK_W{1'b0}}}) + {stage3_qhat3, {3 * CHUNK_W{1'b0}}};
  assign product_sum = stage3_product0 + {stage3_product1, {CHUNK_W{1'b0}}} + {stage3_product2, {2 * CHUNK_W{1'b0}}} + {stage3_product3, {3 * CHUNK_W{1'b0}}};

  logic [COEF_W-1:0] stage4_qhat;
  logic [REM_W-1:0]  stage4_product;
  logic [COEF_W-1:0] stage4_carry;
  logic [COEF_W-1:0] stage4_q;
  logic              stage4_forward;

  always_ff @(posedge stage_clk[4]) begin
    stage4_qhat <= qhat_sum[QHAT_SUM_W-1 -: COEF_W];
    stage4_product <= product_sum;
    stage4_carry <= stage3_carry;
    stage4_q <= stage3_q;
    stage4_forward <= stage3_forward;
  end

  // STAGE 5: QUOTIENT TIMES MODULUS, PARTIAL PRODUCTS
  logic [REM_W-1:0]           stage5_reduction0;
  logic [REM_W-CHUNK_W-1:0]   stage5_reduction1;
  logic [REM_W-2*CHUNK_W-1:0] stage5_reduction2;
  logic [REM_W-3*CHUNK_W-1:0] stage5_reduction3;
  logic [REM_W-1:0]           stage5_product;
  logic [COEF_W-1:0]          stage5_carry;
  logic [COEF_W-1:0]          stage5_q;
  logic                       stage5_forward;

  always_ff @(posedge stage_clk[5]) begin
    stage5_reduction0 <= REM_W'(stage4_q * stage4_qhat[0 +: CHUNK_W]);
    stage5_reduction1 <= (REM_W - CHUNK_W)'(stage4_q * stage4_qhat[CHUNK_W +: CHUNK_W]);
    stage5_reduction2 <= (REM_W - 2 * CHUNK_W)'(stage4_q * stage4_qhat[2 * CHUNK_W +: CHUNK_W]);
    stage5_reduction3 <= (REM_W - 3 * CHUNK_W)'(stage4_q[REM_W-3*CHUNK_W-1:0] * stage4_qhat[3 * CHUNK_W +: CHUNK_W]);
    stage5_product <= stage4_product;
    stage5_carry <= stage4_carry;
    stage5_q <= stage4_q;
    stage5_forward <= stage4_forward;
  end

  // STAGE 6: SHOUP REMAINDER
  logic [REM_W-1:0] remainder;

  assign remainder = stage5_product - stage5_reduction0 - {stage5_reduction1, {CHUNK_W{1'b0}}} - {stage5_reduction2, {2 * CHUNK_W{1'b0}}} - {stage5_reduction3, {3 * CHUNK_W{1'b0}}};

  logic [REM_W-1:0]  stage6_remainder;
  logic [COEF_W-1:0] stage6_carry;
  logic [COEF_W-1:0] stage6_q;
  logic              stage6_forward;

  always_ff @(posedge stage_clk[6]) begin
    stage6_remainder <= remainder;
    stage6_carry <= stage5_carry;
    stage6_q <= stage5_q;
    stage6_forward <= stage5_forward;
  end

  // STAGE 7: FINAL REDUCTION OF THE PRODUCT
  logic [REM_W:0] remainder_reduced;

  assign remainder_reduced = {1'b0, stage6_remainder} - {2'b0, stage6_q};

  logic [COEF_W-1:0] stage7_product;
  logic [COEF_W-1:0] stage7_carry;
  logic [COEF_W-1:0] stage7_q;
  logic              stage7_forward;

  always_ff @(posedge stage_clk[7]) begin
    stage7_product <= remainder_reduced[REM_W] ? stage6_remainder[COEF_W-1:0] : remainder_reduced[COEF_W-1:0];
    stage7_carry <= stage6_carry;
    stage7_q <= stage6_q;
    stage7_forward <= stage6_forward;
  end

  // STAGE 8: COOLEY-TUKEY SUM AND DIFFERENCE
  logic [COEF_W-1:0] output_sum;
  logic [REM_W:0]   output_sum_reduced;
  logic [REM_W-1:0] output_difference;
  logic [COEF_W-1:0] output_difference_wrapped;

  assign output_sum = stage7_carry + stage7_product;
  assign output_sum_reduced = {2'b0, stage7_carry} + {2'b0, stage7_product} - {2'b0, stage7_q};
  assign output_difference = {1'b0, stage7_carry} - {1'b0, stage7_product};
  assign output_difference_wrapped = stage7_carry - stage7_product + stage7_q;

  always_ff @(posedge stage_clk[8]) begin
    if (stage7_forward) begin
      x <= output_sum_reduced[REM_W] ? output_sum : output_sum_reduced[COEF_W-1:0];
      y <= output_difference[REM_W-1] ? output_difference_wrapped : output_difference[COEF_W-1:0];
    end else begin
      x <= stage7_carry;
      y <= stage7_product;
    end
    q_out <= stage7_q;
  end

endmodule
