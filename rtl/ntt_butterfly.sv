// Pipelined Shoup modular butterfly with the same eight-cycle latency in every mode.
module ntt_butterfly
  import ntt_pkg::*;
  import ntt_carry_save_pkg::*;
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

  // Residues below 2q and signed differences of two residues fit in REM_W bits, so the
  // reductions below work modulo 2^REM_W and read the sign from the top bit.
  localparam int SHOUP_W = 32;
  localparam int REM_W = COEF_W + 1;
  localparam int QUOTIENT_W = SHOUP_W + COEF_W;
  localparam int QUOTIENT_ROWS = 4;            // carry-save rows of w' b after stage 3
  localparam int PRODUCT_ROWS = 5;             // carry-save rows of w b after stage 3
  localparam int REMAINDER_ROWS = 5;           // carry-save rows of w b - Q q after stage 5
  localparam int PIPELINE_DEPTH = 8;

  // Carry-save rows leave constant zeros at their ends, which get no register.
  function automatic row_masks_t product_input_masks();
    row_masks_t masks;
    masks = partial_product_masks(COEF_W, COEF_W, REM_W);
    masks[COEF_W] = row_mask_t'({COEF_W{1'b1}});
    return masks;
  endfunction

  localparam row_masks_t QUOTIENT_MASKS = reduce_masks(partial_product_masks(COEF_W, SHOUP_W, QUOTIENT_W), COEF_W, QUOTIENT_ROWS, QUOTIENT_W);
  localparam row_masks_t PRODUCT_MASKS = reduce_masks(product_input_masks(), COEF_W + 1, PRODUCT_ROWS, REM_W);
  localparam row_masks_t PAIR_MASKS = reduce_masks(PRODUCT_MASKS, PRODUCT_ROWS, 2, REM_W);

  function automatic row_masks_t remainder_input_masks();
    row_masks_t masks;
    masks = partial_product_masks(COEF_W, REM_W, REM_W);
    masks[COEF_W] = PAIR_MASKS[0];
    masks[COEF_W + 1] = PAIR_MASKS[1];
    return masks;
  endfunction

  localparam row_masks_t REMAINDER_MASKS = reduce_masks(remainder_input_masks(), COEF_W + 2, REMAINDER_ROWS, REM_W);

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
  // The Gentleman-Sande difference and sum are kept as signed values and wrapped in stage
  // 2. Other modes load b and a, which are positive and pass stage 2 unchanged.
  logic gentleman_sande;

  assign gentleman_sande = active & inverse;

  logic [REM_W-1:0]  stage1_difference;
  logic [REM_W-1:0]  stage1_sum;
  logic [COEF_W-1:0] stage1_q;
  logic              stage1_forward;
  logic              stage1_swap;

  always_ff @(posedge stage_clk[1]) begin
    if (gentleman_sande) begin
      stage1_difference <= {1'b0, a} - {1'b0, b};
      stage1_sum <= {1'b0, a} + {1'b0, b} - {1'b0, q};
    end else begin
      stage1_difference <= {1'b0, b};
      stage1_sum <= {1'b0, a};
    end
    stage1_q <= q;
    stage1_forward <= active & ~inverse;
    stage1_swap <= ~active;
  end

  // STAGE 2: WRAP AND SWAP SPLIT WHILE THE TWIDDLE IS READ
  // Swap mode multiplies by zero and adds b as an extra product row, which returns b
  // exactly, so that swap and inverse share the output path.
  logic [COEF_W-1:0] multiplicand;
  logic [COEF_W-1:0] carry;

  assign multiplicand = stage1_difference[COEF_W-1:0] + (stage1_difference[REM_W-1] ? stage1_q : '0);
  assign carry = stage1_sum[COEF_W-1:0] + (stage1_sum[REM_W-1] ? stage1_q : '0);

  logic [COEF_W-1:0] stage2_multiplicand;
  logic [COEF_W-1:0] stage2_bypass;
  logic [COEF_W-1:0] stage2_carry;
  logic [COEF_W-1:0] stage2_q;
  logic              stage2_forward;

  always_ff @(posedge stage_clk[2]) begin
    stage2_multiplicand <= stage1_swap ? '0 : multiplicand;
    stage2_bypass <= stage1_swap ? multiplicand : '0;
    stage2_carry <= carry;
    stage2_q <= stage1_q;
    stage2_forward <= stage1_forward;
  end

  // STAGE 3: PARTIAL PRODUCTS IN CARRY-SAVE FORM
  logic [SHOUP_W-1:0]    shoup_factor;
  logic [COEF_W-1:0]     factor;
  logic [QUOTIENT_W-1:0] quotient_partial [COEF_W];
  logic [REM_W-1:0]      product_partial [COEF_W + 1];
  logic [QUOTIENT_W-1:0] quotient_rows [QUOTIENT_ROWS];
  logic [REM_W-1:0]      product_rows [PRODUCT_ROWS];

  assign shoup_factor = twiddle[32 +: SHOUP_W];
  assign factor = twiddle[0 +: COEF_W];

  for (genvar row = 0; row < COEF_W; row++) begin : g_partial
    assign quotient_partial[row] = stage2_multiplicand[row] ? QUOTIENT_W'(shoup_factor) << row : '0;
    assign product_partial[row] = stage2_multiplicand[row] ? REM_W'(factor) << row : '0;
  end

  assign product_partial[COEF_W] = REM_W'(stage2_bypass);

  ntt_carry_save #(
    .ROWS        (COEF_W),
    .WIDTH       (QUOTIENT_W),
    .RESULT_ROWS (QUOTIENT_ROWS)
  ) u_quotient_rows (
    .rows   (quotient_partial),
    .result (quotient_rows)
  );

  ntt_carry_save #(
    .ROWS        (COEF_W + 1),
    .WIDTH       (REM_W),
    .RESULT_ROWS (PRODUCT_ROWS)
  ) u_product_rows (
    .rows   (product_partial),
    .result (product_rows)
  );

  logic [QUOTIENT_W-1:0] stage3_quotient [QUOTIENT_ROWS];
  logic [REM_W-1:0]      stage3_product [PRODUCT_ROWS];
  logic [COEF_W-1:0]     stage3_carry;
  logic [COEF_W-1:0]     stage3_q;
  logic                  stage3_forward;

  for (genvar row = 0; row < QUOTIENT_ROWS; row++) begin : g_stage3_quotient
    ntt_sparse_register #(
      .WIDTH (QUOTIENT_W),
      .MASK  (QUOTIENT_MASKS[row][QUOTIENT_W-1:0])
    ) u_register (
      .clk (stage_clk[3]),
      .d   (quotient_rows[row]),
      .q   (stage3_quotient[row])
    );
  end

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_stage3_product
    ntt_sparse_register #(
      .WIDTH (REM_W),
      .MASK  (PRODUCT_MASKS[row][REM_W-1:0])
    ) u_register (
      .clk (stage_clk[3]),
      .d   (product_rows[row]),
      .q   (stage3_product[row])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3_carry <= stage2_carry;
    stage3_q <= stage2_q;
    stage3_forward <= stage2_forward;
  end

  // STAGE 4: QUOTIENT ESTIMATE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUOTIENT_W-1:0] quotient_sum;         // low half only carries into the quotient
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REM_W-1:0]      product_pair [2];

  assign quotient_sum = stage3_quotient[0] + stage3_quotient[1] + stage3_quotient[2] + stage3_quotient[3];

  ntt_carry_save #(
    .ROWS        (PRODUCT_ROWS),
    .WIDTH       (REM_W),
    .RESULT_ROWS (2)
  ) u_product_pair (
    .rows   (stage3_product),
    .result (product_pair)
  );

  logic [COEF_W-1:0] stage4_quotient;
  logic [REM_W-1:0]  stage4_product [2];
  logic [REM_W-1:0]  stage4_negative_q;        // 2^29 - q
  logic [COEF_W-1:0] stage4_carry;
  logic [COEF_W-1:0] stage4_q;
  logic              stage4_forward;

  for (genvar row = 0; row < 2; row++) begin : g_stage4_product
    ntt_sparse_register #(
      .WIDTH (REM_W),
      .MASK  (PAIR_MASKS[row][REM_W-1:0])
    ) u_register (
      .clk (stage_clk[4]),
      .d   (product_pair[row]),
      .q   (stage4_product[row])
    );
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4_quotient <= quotient_sum[QUOTIENT_W-1 -: COEF_W];
    stage4_negative_q <= '0 - {1'b0, stage3_q};
    stage4_carry <= stage3_carry;
    stage4_q <= stage3_q;
    stage4_forward <= stage3_forward;
  end

  // STAGE 5: PRODUCT MINUS QUOTIENT TIMES MODULUS, CARRY-SAVE
  logic [REM_W-1:0] remainder_partial [COEF_W + 2];
  logic [REM_W-1:0] remainder_rows [REMAINDER_ROWS];

  for (genvar row = 0; row < COEF_W; row++) begin : g_reduction
    assign remainder_partial[row] = stage4_quotient[row] ? stage4_negative_q << row : '0;
  end

  assign remainder_partial[COEF_W] = stage4_product[0];
  assign remainder_partial[COEF_W + 1] = stage4_product[1];

  ntt_carry_save #(
    .ROWS        (COEF_W + 2),
    .WIDTH       (REM_W),
    .RESULT_ROWS (REMAINDER_ROWS)
  ) u_remainder_rows (
    .rows   (remainder_partial),
    .result (remainder_rows)
  );

  logic [REM_W-1:0]  stage5_remainder [REMAINDER_ROWS];
  logic [COEF_W-1:0] stage5_carry;
  logic [COEF_W-1:0] stage5_q;
  logic              stage5_forward;

  for (genvar row = 0; row < REMAINDER_ROWS; row++) begin : g_stage5_remainder
    ntt_sparse_register #(
      .WIDTH (REM_W),
      .MASK  (REMAINDER_MASKS[row][REM_W-1:0])
    ) u_register (
      .clk (stage_clk[5]),
      .d   (remainder_rows[row]),
      .q   (stage5_remainder[row])
    );
  end

  always_ff @(posedge stage_clk[5]) begin
    stage5_carry <= stage4_carry;
    stage5_q <= stage4_q;
    stage5_forward <= stage4_forward;
  end

  // STAGE 6: SHOUP REMAINDER AND ITS REDUCTION
  logic [COEF_W-1:0] remainder;
  logic [REM_W-1:0]  remainder_reduced;

  assign remainder = COEF_W'(stage5_remainder[0] + stage5_remainder[1] + stage5_remainder[2] + stage5_remainder[3] + stage5_remainder[4]);
  assign remainder_reduced = stage5_remainder[0] + stage5_remainder[1] + stage5_remainder[2] + stage5_remainder[3] + stage5_remainder[4] - {1'b0, stage5_q};

  logic [COEF_W-1:0] stage6_product;
  logic [COEF_W-1:0] stage6_carry;
  logic [COEF_W-1:0] stage6_q;
  logic              stage6_forward;

  always_ff @(posedge stage_clk[6]) begin
    stage6_product <= remainder_reduced[REM_W-1] ? remainder : remainder_reduced[COEF_W-1:0];
    stage6_carry <= stage5_carry;
    stage6_q <= stage5_q;
    stage6_forward <= stage5_forward;
  end

  // STAGE 7: COOLEY-TUKEY SUM AND DIFFERENCE
  // Other modes load the carry as the sum and the product as the difference, both already
  // below q, so that stage 8 passes them unchanged.
  logic [REM_W-1:0]  stage7_sum;
  logic [REM_W-1:0]  stage7_difference;
  logic [COEF_W-1:0] stage7_q;

  always_ff @(posedge stage_clk[7]) begin
    if (stage6_forward) begin
      stage7_sum <= {1'b0, stage6_carry} + {1'b0, stage6_product};
      stage7_difference <= {1'b0, stage6_carry} - {1'b0, stage6_product};
    end else begin
      stage7_sum <= {1'b0, stage6_carry};
      stage7_difference <= {1'b0, stage6_product};
    end
    stage7_q <= stage6_q;
  end

  // STAGE 8: FINAL REDUCTION
  logic [REM_W-1:0]  sum_final;
  logic [COEF_W-1:0] difference_final;

  assign sum_final = stage7_sum - {1'b0, stage7_q};
  assign difference_final = stage7_difference[COEF_W-1:0] + stage7_q;

  always_ff @(posedge stage_clk[8]) begin
    x <= sum_final[REM_W-1] ? stage7_sum[COEF_W-1:0] : sum_final[COEF_W-1:0];
    y <= stage7_difference[REM_W-1] ? difference_final : stage7_difference[COEF_W-1:0];
    q_out <= stage7_q;
  end

endmodule
