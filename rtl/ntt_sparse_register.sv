// Pipeline register that stores only the bits of a word that can be nonzero.
module ntt_sparse_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] MASK = '1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,                 // bits outside MASK are zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] q
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (MASK[index]) begin : g_stored
      logic stored;

      always_ff @(posedge clk) begin
        stored <= d[index];
      end

      assign q[index] = stored;
    end else begin : g_zero
      assign q[index] = 1'b0;
    end
  end

endmodule
