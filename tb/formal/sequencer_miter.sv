// The sequencer beside a changed copy of itself, with every output compared after the first reset.
module sequencer_miter
  import ntt_pkg::*;
  import ntt_entry_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   head_valid,
  input  logic [PORT_DATA_W-1:0] head_lanes,
  input  logic                   head_user,
  input  logic                   head_last,
  input  logic                   next_valid,
  input  logic [PORT_DATA_W-1:0] next_lanes,
  input  logic                   next_user,
  input  logic                   next_last,
  input  logic                   twiddle_ready,
  input  logic                   output_room
);

  logic      advance [2];
  logic      pop [2];
  logic      skip [2];
  sequence_t launch [2];

  ntt_sequencer u_original (
    .clk           (clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_lanes    (head_lanes),
    .head_user     (head_user),
    .head_last     (head_last),
    .next_valid    (next_valid),
    .next_lanes    (next_lanes),
    .next_user     (next_user),
    .next_last     (next_last),
    .twiddle_ready (twiddle_ready),
    .output_room   (output_room),
    .advance       (advance[0]),
    .pop           (pop[0]),
    .skip          (skip[0]),
    .launch        (launch[0])
  );

  ntt_sequencer_changed u_changed (
    .clk           (clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_lanes    (head_lanes),
    .head_user     (head_user),
    .head_last     (head_last),
    .next_valid    (next_valid),
    .next_lanes    (next_lanes),
    .next_user     (next_user),
    .next_last     (next_last),
    .twiddle_ready (twiddle_ready),
    .output_room   (output_room),
    .advance       (advance[1]),
    .pop           (pop[1]),
    .skip          (skip[1]),
    .launch        (launch[1])
  );

  // Every register of the sequencer is reset, so the two copies agree from the first reset on
  // whatever state they start in.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // OUTPUTS
  always_comb begin
    if (initial_cycle) begin
      assume (reset);
    end else begin
      assert (advance[0] == advance[1]);
      assert (pop[0] == pop[1]);
      assert (skip[0] == skip[1]);
      assert (launch[0] == launch[1]);
    end
  end

  // INDUCTIVE INVARIANT
  // since_launch is read only by the compare with DIR_FLIP_OFFSET. Every other register is
  // equal, and the changed count may differ only where the original one is saturated, and
  // then stays at or above the offset.
  logic [7:0] since [2];

  assign since[0] = u_original.since_launch;
  assign since[1] = u_changed.since_launch;

  always_comb begin
    if (!initial_cycle) begin
      assert ((since[0] == since[1]) || ((since[0] == 8'hff) && (since[1] >= 8'(DIR_FLIP_OFFSET))));
      assert (u_original.segment == u_changed.segment);
      assert (u_original.phase == u_changed.phase);
      assert (u_original.frames_left == u_changed.frames_left);
      assert (u_original.block == u_changed.block);
      assert (u_original.shift == u_changed.shift);
      assert (u_original.inverse == u_changed.inverse);
      assert (u_original.modulus == u_changed.modulus);
      assert (u_original.protocol_error == u_changed.protocol_error);
      assert (u_original.pending_error == u_changed.pending_error);
      assert (u_original.chain_empty == u_changed.chain_empty);
      assert (u_original.last_block_index == u_changed.last_block_index);
      assert (u_original.stream_inverse == u_changed.stream_inverse);
      assert (u_original.flip_pending == u_changed.flip_pending);
      for (int i = 1; i <= u_original.HISTORY; i++) begin
        assert (u_original.history[i] == u_changed.history[i]);
      end
    end
  end

endmodule
