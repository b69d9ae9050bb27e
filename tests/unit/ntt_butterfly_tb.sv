// Random test of the butterfly against plain modular arithmetic, with holds.
module ntt_butterfly_tb;
  import ntt_pkg::*;

  localparam int BEATS = 200000;

  logic                   clk = 1'b0;
  logic                   enable = 1'b0;
  logic [COEF_W-1:0]      a;
  logic [COEF_W-1:0]      b;
  logic [COEF_W-1:0]      q;
  logic                   active;
  logic                   inverse;
  logic [TWID_PAIR_W-1:0] twiddle;
  logic [COEF_W-1:0]      x;
  logic [COEF_W-1:0]      y;

  ntt_butterfly dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (1'b0),
    .a       (a),
    .b       (b),
    .q       (q),
    .active  (active),
    .inverse (inverse),
    .twiddle (twiddle),
    .x       (x),
    .y       (y)
  );

  always #5 clk = ~clk;

  // REFERENCE
  typedef struct {
    longint unsigned x;
    longint unsigned y;
  } result_t;

  function automatic result_t reference(longint unsigned a_value, longint unsigned b_value, longint unsigned w_value,
                                        longint unsigned q_value, bit active_value, bit inverse_value);
    result_t result;
    longint unsigned t;
    if (!active_value) begin
      result.x = a_value;
      result.y = b_value;
    end else if (!inverse_value) begin
      t = (w_value * b_value) % q_value;
      result.x = (a_value + t) % q_value;
      result.y = (a_value + q_value - t) % q_value;
    end else begin
      result.x = (a_value + b_value) % q_value;
      result.y = (w_value * ((a_value + q_value - b_value) % q_value)) % q_value;
    end
    return result;
  endfunction

  // STIMULUS
  result_t         expected [$];
  longint unsigned w_queue [$];
  longint unsigned q_queue [$];
  int              errors = 0;
  int              checked = 0;
  int              issued = 0;

  function automatic longint unsigned random_modulus();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 64'd2 + longint'($urandom_range(0, 100));
      1: return (64'd1 << 28) - 64'd1 - longint'($urandom_range(0, 1000));
      2: return 64'd268369921;                       // 2^28 - 2^16 + 1
      default: return 64'd3 + longint'($urandom_range(0, (1 << 28) - 4));
    endcase
  endfunction

  function automatic longint unsigned random_below(longint unsigned limit, int edge_pick);
    case (edge_pick)
      0: return 64'd0;
      1: return limit - 64'd1;
      default: return longint'({$urandom, $urandom}) % limit;
    endcase
  endfunction

  initial begin
    longint unsigned a_value;
    longint unsigned b_value;
    longint unsigned w_value;
    longint unsigned q_value;
    longint unsigned shoup;
    bit              active_value;
    bit              inverse_value;
    result_t         want;
    a = '0;
    b = '0;
    q = COEF_W'(3);
    active = 1'b0;
    inverse = 1'b0;
    twiddle = '0;
    repeat (4) @(posedge clk);
    #1;
    while (checked < BEATS) begin
      enable = $urandom_range(0, 3) != 0;
      if (enable) begin
        q_value = random_modulus();
        a_value = random_below(q_value, $urandom_range(0, 15));
        b_value = random_below(q_value, $urandom_range(0, 15));
        w_value = random_below(q_value, $urandom_range(0, 15));
        active_value = $urandom_range(0, 5) != 0;
        inverse_value = $urandom_range(0, 1) == 1;
        expected.push_back(reference(a_value, b_value, w_value, q_value, active_value, inverse_value));
        w_queue.push_back(w_value);
        q_queue.push_back(q_value);
        a = COEF_W'(a_value);
        b = COEF_W'(b_value);
        q = COEF_W'(q_value);
        active = active_value;
        inverse = inverse_value;
        issued++;
      end
      // Twiddle of the beat issued two advance cycles earlier.
      if (enable && w_queue.size() >= 3) begin
        w_value = w_queue[w_queue.size() - 3];
        q_value = q_queue[q_queue.size() - 3];
        shoup = (w_value << 32) / q_value;
        twiddle = {shoup[31:0], 4'b0, w_value[27:0]};
      end
      @(posedge clk);
      #1;
      if (enable && issued >= BFLY_LATENCY) begin
        want = expected.pop_front();
        checked++;
        if (x !== COEF_W'(want.x) || y !== COEF_W'(want.y)) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH beat %0d: got x=%0d y=%0d, want x=%0d y=%0d", checked, x, y, want.x, want.y);
          end
        end
      end
      if (w_queue.size() > 8) begin
        void'(w_queue.pop_front());
        void'(q_queue.pop_front());
      end
    end
    $display("butterfly: %0d beats checked, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("butterfly mismatches");
    end
    $finish;
  end

endmodule
