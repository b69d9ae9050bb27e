// Simulation model of the 2048x39 single-port scratchpad macro, with error injection on write.
// Read data is valid only in the cycle after an enabled read, as in the kit's own model.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // A write stores the word as given; an armed slot whose row and data match flips bits of it once.
  always @(posedge clk) begin
    logic [38:0] stored;
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      stored = wd_in;
      for (int slot = 0; slot < 4; slot++) begin
        if (ram_fault_pkg::armed[slot] && addr_in === ram_fault_pkg::row[slot]
            && wd_in[31:0] === ram_fault_pkg::data[slot]) begin
          stored = stored ^ ram_fault_pkg::flip[slot];
          ram_fault_pkg::armed[slot] = 1'b0;
        end
      end
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 2048; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[addr_in] <= stored;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= $isunknown(addr_in) ? 'x : memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
