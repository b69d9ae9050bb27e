// Flags a stream whose beat changes or drops while it waits for tready.
`timescale 1ns/1ps

module axis_hold_check (
  input  logic         clk,
  input  logic         enable,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [263:0] payload,
  output logic         violation
);

  logic         waiting;
  logic [263:0] held;

  always @(posedge clk) begin
    violation <= 1'b0;
    if (!enable) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && (tvalid !== 1'b1 || payload !== held)) begin
        violation <= 1'b1;
      end
      waiting <= (tvalid === 1'b1) && (tready !== 1'b1);
      held <= payload;
    end
  end

endmodule
