// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Masked write: a bit with its mask low keeps its old value.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= 'x;
    end
  end

  // Read data are valid only in the cycle after an enabled read, as with the kit's own
  // models. Otherwise they are unknown, or in a two-state simulator a new random word
  // every cycle, so that a design that relies on held read data fails either way.
  logic unknown_probe;

  initial begin
    unknown_probe = 1'bx;
  end

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && waddr_in === raddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else if ($isunknown(unknown_probe)) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= {$urandom, $urandom};
    end
  end

endmodule
