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
  output logic [COEF_W-1:0]      y
);

  // Sums and differences of two residues fit in SIGNED_W bits and the Shoup remainder,
  // below 3q, in REM_W bits, so the reductions below work modulo a power of two and
  // read the sign from the top bit.
  localparam int SHOUP_W = 32;
  localparam int SIGNED_W = COEF_W + 1;
  localparam int REM_W = COEF_W + 2;
  localparam int PIPELINE_DEPTH = 8;

  // The quotient leaves out the partial product bits below column TRUNCATE. They sum
  // to less than 2^SHOUP_W, so the quotient is exact or one short, and the remainder
  // w b - Q q is below 3q instead of 2q.
  localparam int TRUNCATE = COEF_W - 1;
  localparam int QUOTIENT_W = SHOUP_W + COEF_W - TRUNCATE;
  localparam int QUOTIENT_ROWS = 4;            // carry-save rows of w' b after stage 3
  localparam int PRODUCT_ROWS = 7;             // carry-save rows of w b after stage 3
  localparam int REMAINDER_ROWS = 7;           // carry-save rows of w b - Q q after stage 5

  // Carry-save rows leave constant zeros at their ends, which get no register.
  function automatic row_masks_t quotient_input_masks();
    row_masks_t masks;
    masks = partial_product_masks(COEF_W, SHOUP_W, SHOUP_W + COEF_W);
    for (int row = 0; row < COEF_W; row++) begin
      masks[row] = masks[row] >> TRUNCATE;
    end
    return masks;
  endfunction

  function automatic row_masks_t product_input_masks();
    row_masks_t masks;
    masks = partial_product_masks(COEF_W, COEF_W, REM_W);
    masks[COEF_W] = row_mask_t'({COEF_W{1'b1}});
    return masks;
  endfunction

  localparam row_masks_t QUOTIENT_MASKS = reduce_masks(quotient_input_masks(), COEF_W, QUOTIENT_ROWS, QUOTIENT_W);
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
  localparam row_masks_t FINAL_MASKS = reduce_masks(REMAINDER_MASKS, REMAINDER_ROWS, 2, REM_W);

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
  // The Gentleman-Sande difference is kept as a signed value and the sum below 2q, and
  // both are reduced in stage 2. Other modes load b and a, which stage 2 passes unchanged.
  logic gentleman_sande;

  assign gentleman_sande = active & inverse;

  logic [SIGNED_W-1:0] stage1_difference;
  logic [SIGNED_W-1:0] stage1_sum;
  logic [COEF_W-1:0]   stage1_q;
  logic                stage1_forward;
  logic                stage1_swap;

  always_ff @(posedge stage_clk[1]) begin
    if (gentleman_sande) begin
      stage1_difference <= {1'b0, a} - {1'b0, b};
      stage1_sum <= {1'b0, a} + {1'b0, b};
    end else begin
      stage1_difference <= {1'b0, b};
      stage1_sum <= {1'b0, a};
    end
    stage1_q <= q;
    stage1_forward <= active & ~inverse;
    stage1_swap <= ~active;
  end

  // STAGE 2: REDUCTION AND SWAP SPLIT WHILE THE TWIDDLE IS READ
  // Swap mode multiplies by zero and adds b as an extra product row, which returns b
  // exactly, so that swap and inverse share the output path. The multiplicand is
  // registered twice because each copy drives a whole partial product array.
  logic [COEF_W-1:0]   multiplicand;
  logic [SIGNED_W-1:0] inverse_sum_less_q;
  logic [COEF_W-1:0]   carry;

  assign multiplicand = stage1_difference[COEF_W-1:0] + (stage1_difference[SIGNED_W-1] ? stage1_q : '0);
  assign inverse_sum_less_q = stage1_sum - {1'b0, stage1_q};
  assign carry = inverse_sum_less_q[SIGNED_W-1] ? stage1_sum[COEF_W-1:0] : inverse_sum_less_q[COEF_W-1:0];

  logic [COEF_W-1:0] stage2_quotient_multiplicand;
  logic [COEF_W-1:0] stage2_product_multiplicand;
  logic [COEF_W-1:0] stage2_bypass;
  logic [COEF_W-1:0] stage2_carry;
  logic [COEF_W-1:0] stage2_q;
  logic              stage2_forward;

  always_ff @(posedge stage_clk[2]) begin
    stage2_quotient_multiplicand <= stage1_swap ? '0 : multiplicand;
    stage2_product_multiplicand <= stage1_swap ? '0 : multiplicand;
    stage2_bypass <= stage1_swap ? multiplicand : '0;
    stage2_carry <= carry;
    stage2_q <= stage1_q;
    stage2_forward <= stage1_forward;
  end

  // STAGE 3: PARTIAL PRODUCTS TO FOUR CARRY-SAVE ROWS
  logic [SHOUP_W-1:0]     shoup_factor;
  logic [COEF_W-1:0]      factor;
  logic [QUOTIENT_W-1:0]  quotient_partial [COEF_W];
  logic [REM_W-1:0]       product_partial [COEF_W + 1];
  logic [QUOTIENT_W-1:0]  quotient_rows [QUOTIENT_ROWS];
  logic [REM_W-1:0]       product_rows [PRODUCT_ROWS];

  assign shoup_factor = twiddle[32 +: SHOUP_W];
  assign factor = twiddle[0 +: COEF_W];

  for (genvar row = 0; row < COEF_W; row++) begin : g_partial
    logic [QUOTIENT_W-1:0] shifted;

    assign shifted = QUOTIENT_W'(((SHOUP_W + COEF_W)'(shoup_factor) << row) >> TRUNCATE);
    assign quotient_partial[row] = stage2_quotient_multiplicand[row] ? shifted : '0;
    assign product_partial[row] = stage2_product_multiplicand[row] ? REM_W'(factor) << row : '0;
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
  logic [QUOTIENT_W-1:0] quotient_pair [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUOTIENT_W-1:0] quotient_sum;         // low bits only carry into the quotient
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REM_W-1:0]      product_pair [2];

  ntt_carry_save #(
    .ROWS        (QUOTIENT_ROWS),
    .WIDTH       (QUOTIENT_W),
    .RESULT_ROWS (2)
  ) u_quotient_pair (
    .rows   (stage3_quotient),
    .result (quotient_pair)
  );

  assign quotient_sum = quotient_pair[0] + quotient_pair[1];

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
  logic [REM_W-1:0]  stage4_negative_q;        // 2^30 - q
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
    stage4_negative_q <= '0 - REM_W'(stage3_q);
    stage4_carry <= stage3_carry;
    stage4_q <= stage3_q;
    stage4_forward <= stage3_forward;
  end

  // STAGE 5: PRODUCT MINUS QUOTIENT TIMES MODULUS TO EIGHT ROWS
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

  // STAGE 6: REMAINDER TO TWO ROWS
  logic [REM_W-1:0] remainder_pair [2];

  ntt_carry_save #(
    .ROWS        (REMAINDER_ROWS),
    .WIDTH       (REM_W),
    .RESULT_ROWS (2)
  ) u_remainder_pair (
    .rows   (stage5_remainder),
    .result (remainder_pair)
  );

  logic [REM_W-1:0]  stage6_remainder [2];
  logic [REM_W-1:0]  stage6_negative_q;         // 2^30 - q
  logic [REM_W-1:0]  stage6_negative_double_q;  // 2^30 - 2q
  logic [COEF_W-1:0] stage6_carry;
  logic [COEF_W-1:0] stage6_q;
  logic              stage6_forward;

  for (genvar row = 0; row < 2; row++) begin : g_stage6_remainder
    ntt_sparse_register #(
      .WIDTH (REM_W),
      .MASK  (FINAL_MASKS[row][REM_W-1:0])
    ) u_register (
      .clk (stage_clk[6]),
      .d   (remainder_pair[row]),
      .q   (stage6_remainder[row])
    );
  end

  always_ff @(posedge stage_clk[6]) begin
    stage6_negative_q <= '0 - REM_W'(stage5_q);
    stage6_negative_double_q <= '0 - {1'b0, stage5_q, 1'b0};
    stage6_carry <= stage5_carry;
    stage6_q <= stage5_q;
    stage6_forward <= stage5_forward;
  end

  // STAGE 7: REMAINDER REDUCED BELOW Q
  // The remainder r is below 3q. r - 2q and r - q are formed beside r, and the first of
  // them that is not negative is taken.
  logic [COEF_W-1:0] remainder;
  logic [REM_W-1:0]  remainder_less_q;
  logic [REM_W-1:0]  remainder_less_double_q;

  assign remainder = COEF_W'(stage6_remainder[0] + stage6_remainder[1]);
  assign remainder_less_q = stage6_remainder[0] + stage6_remainder[1] + stage6_negative_q;
  assign remainder_less_double_q = stage6_remainder[0] + stage6_remainder[1] + stage6_negative_double_q;

  logic [COEF_W-1:0]   stage7_product;
  logic [COEF_W-1:0]   stage7_carry;
  logic [SIGNED_W-1:0] stage7_carry_less_q;
  logic [COEF_W-1:0]   stage7_carry_plus_q;   // modulo 2^28
  logic                stage7_forward;

  always_ff @(posedge stage_clk[7]) begin
    if (!remainder_less_double_q[REM_W-1]) begin
      stage7_product <= remainder_less_double_q[COEF_W-1:0];
    end else if (!remainder_less_q[REM_W-1]) begin
      stage7_product <= remainder_less_q[COEF_W-1:0];
    end else begin
      stage7_product <= remainder;
    end
    stage7_carry <= stage6_carry;
    stage7_carry_less_q <= {1'b0, stage6_carry} - {1'b0, stage6_q};
    stage7_carry_plus_q <= stage6_carry + stage6_q;
    stage7_forward <= stage6_forward;
  end

  // STAGE 8: COOLEY-TUKEY SUM AND DIFFERENCE, REDUCED
  // The carry plus and minus q come from stage 7, so that each result here is a sum of
  // two. Other modes return the carry and the product, both already below q.
  logic [COEF_W-1:0]   sum;
  logic [SIGNED_W-1:0] sum_less_q;
  logic [SIGNED_W-1:0] difference;
  logic [COEF_W-1:0]   difference_plus_q;

  assign sum = stage7_carry + stage7_product;
  assign sum_less_q = stage7_carry_less_q + {1'b0, stage7_product};
  assign difference = {1'b0, stage7_carry} - {1'b0, stage7_product};
  assign difference_plus_q = stage7_carry_plus_q - stage7_product;

  always_ff @(posedge stage_clk[8]) begin
    if (!stage7_forward) begin
      x <= stage7_carry;
      y <= stage7_product;
    end else begin
      x <= sum_less_q[SIGNED_W-1] ? sum : sum_less_q[COEF_W-1:0];
      y <= difference[SIGNED_W-1] ? difference_plus_q : difference[COEF_W-1:0];
    end
  end

endmodule
