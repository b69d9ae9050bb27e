diff --git a/model/casecheck.py b/model/casecheck.py
index 6ca5b6a..b0b7b8b 100644
--- a/model/casecheck.py
+++ b/model/casecheck.py
@@ -107,7 +107,8 @@ def check_case(folder, constants, size=2):
             protocol = item.protocol_error or (first_mismatch is not None
                                                and first_mismatch <= last_launch[block] + FRAME - 1)
             tuser = (int(protocol) << 2) | (int(uncorrectable) << 1) | int(corrected)
-            expected.append((beat, tuser, int(beat_number == len(output) - 1), not uncorrectable))
+            expected.append((beat, tuser, int(beat_number == len(output) - 1),
+                             not (uncorrectable or item.out_of_range)))
 
     if len(expected) != len(out):
         problems.append(f"{len(out)} output beats in the file, {len(expected)} rebuilt")
diff --git a/model/check.py b/model/check.py
index f555c3a..b0708fc 100644
--- a/model/check.py
+++ b/model/check.py
@@ -186,6 +186,29 @@ def check_protocol(full):
         got = [int(item.protocol_error) for item in items if isinstance(item, Transform)]
         if got != flags:
             problems.append(f"{name}: flags {got}, expected {flags}")
+
+    # coefficient range, as (flag, data open) of each transform
+    def with_lane(beat, lane, value):
+        beats = transform_beats(good, order)
+        tdata, tuser, tlast = beats[beat]
+        mask = 0xFFFF_FFFF << (32 * lane)
+        beats[beat] = ((tdata & ~mask) | (value << (32 * lane)), tuser, tlast)
+        return beats
+
+    clean = transform_beats(good, order)
+    ranges = {
+        "q - 1 in lane 0": (with_lane(1, 0, q - 1) + clean, [(0, 0), (0, 0)]),
+        "q in lane 0": (with_lane(1, 0, q) + clean, [(1, 1), (0, 0)]),
+        "q + 1 in lane 3": (with_lane(-1, 3, q + 1) + clean, [(1, 1), (0, 0)]),
+        "2^28 - 1 in lane 3": (with_lane(-1, 3, (1 << 28) - 1) + [flush_beat()] + clean, [(1, 1), (0, 0)]),
+        "bits 31:28 set": (with_lane(-1, 3, 0xF000_0000 | (q - 1)) + clean, [(0, 0), (0, 0)]),
+        "discarded beat at q": ([(q, 0, 1)] + clean, [(1, 0)]),
+    }
+    for name, (beats, flags) in ranges.items():
+        items, _ = parse_input(beats, input_order)
+        got = [(int(item.protocol_error), int(item.out_of_range)) for item in items if isinstance(item, Transform)]
+        if got != flags:
+            problems.append(f"{name}: flag and open data {got}, expected {flags}")
     return problems
 
 
diff --git a/model/protocol.py b/model/protocol.py
index 316f69e..bb659da 100644
--- a/model/protocol.py
+++ b/model/protocol.py
@@ -78,6 +78,11 @@ def parse_input(beats, input_order):
         remaining -= 1
         if tuser or bool(tlast) != (remaining == 0):
             current.protocol_error = True
+
+        # A coefficient at or above q flags the transform and leaves its data open.
+        if any(value >= current.q for value in lanes):
+            current.protocol_error = True
+            current.out_of_range = True
         if remaining == 0:
             items.append(current)
             current = None
diff --git a/model/schedule.py b/model/schedule.py
index 2baa846..f1c6dfd 100644
--- a/model/schedule.py
+++ b/model/schedule.py
@@ -16,6 +16,7 @@ class Transform:
     q: int
     data: list = field(default_factory=list, repr=False)
     protocol_error: bool = False
+    out_of_range: bool = False      # a data beat held a coefficient at or above q
     name: str = ""
 
 
diff --git a/model/vectors.py b/model/vectors.py
index cfc72cc..3a91277 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -6,7 +6,7 @@ from collections import Counter
 from functools import lru_cache
 from pathlib import Path
 
-from .arith import MODULI, STAND_IN_MODULI
+from .arith import COEF_BITS, MODULI, STAND_IN_MODULI
 from .bankmap import bank_of, row_of
 from .constants import schedule_constants, check_constants, PackageError
 from .ntt import forward_stages, inverse_stages, twiddle_tables
@@ -61,7 +61,25 @@ class Scenario:
         q = MODULI[modulus] if modulus < len(MODULI) else modulus
         data = [self.random.randrange(q) for _ in range(1 << log2n)]
         item = Transform(log2n, inverse, q, data)
-        self.beats.extend(transform_beats(item, cached_input_order(log2n, inverse, self.size), **errors))
+        order = cached_input_order(log2n, inverse, self.size)
+        self.data_start = len(self.beats) + 1
+        self.data_count = len(order)
+        self.beats.extend(transform_beats(item, order, **errors))
+        return self
+
+    def lane(self, beat, lane, value):
+        """Sets a whole 32-bit lane of a data beat of the last transform; beat -1 is its last."""
+        position = self.data_start + beat % self.data_count
+        tdata, tuser, tlast = self.beats[position]
+        mask = 0xFFFF_FFFF << (32 * lane)
+        self.beats[position] = ((tdata & ~mask) | (value << (32 * lane)), tuser, tlast)
+        return self
+
+    def high_bits(self, beat, lane, nibble):
+        """Sets bits 31:28 of a lane of the last transform, which the entry ignores."""
+        position = self.data_start + beat % self.data_count
+        tdata, tuser, tlast = self.beats[position]
+        self.beats[position] = (tdata | (nibble << (32 * lane + 28)), tuser, tlast)
         return self
 
     def flush(self, tlast=1):
@@ -154,7 +172,8 @@ def expected(scenario, constants):
                 protocol = True
             tuser = (int(protocol) << 2) | (int(uncorrectable) << 1) | int(corrected)
             tlast = int(beat_number == count - 1)
-            outputs.append((data_word([result[e] for e in elements]), tuser, tlast, int(not uncorrectable)))
+            outputs.append((data_word([result[e] for e in elements]), tuser, tlast,
+                            int(not (uncorrectable or item.out_of_range))))
     return items, frames, stream, outputs, fault_words
 
 
@@ -297,12 +316,87 @@ def size1_scenarios():
     return cases
 
 
+def range_scenarios(size):
+    """Coefficients at and above q in data beats, at either size."""
+    top = (1 << 28) - 1
+    q = MODULI
+    cases = []
+
+    # Transform 4 has the smallest modulus between two of the largest, so a compare against the
+    # previous transform's q would miss its coefficient q + 1 and flag the q - 1 of transform 5.
+    # At most three 256-point transforms run back to back, because a longer run empties the input
+    # FIFO and adds a cycle a transform, which the schedule check would take for a hold.
+    case = Scenario("range_256", size=size)
+    case.transform(8, 0, 0).lane(0, 0, q[0] - 1).lane(-1, 3, 0xF000_0000 | (q[0] - 1)) \
+        .high_bits(5, 1, 0x1).high_bits(-1, 0, 0x8)
+    case.transform(8, 0, 0).lane(0, 0, q[0])
+    case.transform(8, 0, 0).high_bits(0, 3, 0x9).high_bits(0, 0, 0x1)
+    case.flush()
+    case.transform(8, 0, 0).lane(-1, 3, top)
+    case.transform(8, 0, 1).lane(0, 3, q[1] + 1)
+    case.transform(8, 0, 0).lane(0, 0, q[0] - 1).lane(-1, 3, q[0] - 1)
+    case.flush()
+    case.transform(8, 1, 0).lane(-1, 0, q[0])
+    case.flush()
+    case.transform(8, 1, 2)
+    case.transform(8, 1, 2).lane(0, 3, 0xFFFF_FFFF)
+    cases.append(case.flush())
+
+    case = Scenario("range_512", size=size)
+    case.transform(9, 1, 3).lane(0, 0, q[3] + 1)
+    case.transform(9, 1, 3).high_bits(0, 0, 0xF).high_bits(-1, 3, 0x2)
+    case.transform(9, 0, 3).lane(-1, 3, q[3])
+    case.transform(9, 0, 0).lane(0, 3, q[0] - 1).lane(-1, 0, q[0] - 1)
+    case.transform(9, 0, 0).lane(-1, 0, top)
+    case.flush()
+    case.transform(9, 1, 1)
+    case.transform(9, 1, 1).lane(-1, 3, q[1] + 1)
+    cases.append(case.flush())
+
+    # The compare is a tree over the seven 4-bit digits of a coefficient, and each of its gates
+    # decides only for a coefficient that equals q above some digit and differs from it there.
+    # The values below q share one clean transform per modulus, each in all four lanes of a beat.
+    # Every value above q, and q itself, flags a transform of its own, so that a missing flag
+    # points to one lane and one digit. q0 to q3 are 1 mod 2^17, so their digits 1 to 3 are zero
+    # and the values below q on those digits come from the stand-in moduli. q1 has no digit at 15.
+    walk = [(modulus, [(beat, lane, value) for beat, value in enumerate(digit_steps(modulus, -1))
+                       for lane in range(4)])
+            for modulus in (*MODULI, *STAND_IN_MODULI)]
+    above = [(lane, value) for lane in range(4) for value in [q[1]] + digit_steps(q[1], 1)]
+    walk += [(q[1], [(21 * number, lane, value)]) for number, (lane, value) in enumerate(above)]
+    case = Scenario("range_digits", size=size)
+    for first in range(0, len(walk), 3):
+        for modulus, placed in walk[first:first + 3]:
+            case.transform(8, 0, modulus)
+            for beat, lane, value in placed:
+                case.lane(beat, lane, value)
+        case.flush()
+    cases.append(case)
+    return cases
+
+
+def digit_steps(q, step):
+    """Coefficients equal to q above a digit k and one step (+1 or -1) from it in digit k.
+
+    Of every digit that can take the step, the first value has the digits below all ones (step -1)
+    or all zeros (step +1), the second has them as in q. At digit 0 the two are q + step.
+    """
+    values = []
+    for digit in range(COEF_BITS // 4):
+        if 0 <= ((q >> 4 * digit) & 0xF) + step <= 0xF:
+            moved = q + step * (1 << 4 * digit)
+            low = (1 << 4 * digit) - 1
+            values.extend(dict.fromkeys((moved | low if step < 0 else moved & ~low, moved)))
+    return values
+
+
 def parse_arguments(argv):
     parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
     parser.add_argument("--size", type=int, choices=(1, 2), default=2,
                         help="butterflies per stage; the set at 1 goes into tests/cases/size1")
     parser.add_argument("--out")
-    parser.add_argument("--set", choices=("small", "large", "all"), default="small")
+    parser.add_argument("--set", choices=("small", "large", "all", "range_check"), default="small",
+                        help="range_check writes the coefficient range set into eco/range_check/tests/cases")
     parser.add_argument("--only", nargs="*")
     parser.add_argument("--list", action="store_true")
     parser.add_argument("--workload-transforms", type=int, default=4)
@@ -326,7 +420,9 @@ def main(argv=None):
         "FLUSH_FRAMES": arguments.flush_frames,
     }
     if arguments.out is None:
-        arguments.out = "tests/cases" if arguments.size == 2 else "tests/cases/size1"
+        arguments.out = "eco/range_check/tests/cases" if arguments.set == "range_check" else "tests/cases"
+        if arguments.size == 1:
+            arguments.out += "/size1"
     try:
         constants, sources = schedule_constants(overrides, size=arguments.size)
     except PackageError as error:
@@ -342,11 +438,14 @@ def main(argv=None):
         return 1
     provisional = any(source != "package" for name, source in sources.items())
     selected = []
-    cases = scenarios(arguments.workload_transforms) if arguments.size == 2 else size1_scenarios()
+    if arguments.set == "range_check":
+        cases = range_scenarios(arguments.size)
+    else:
+        cases = scenarios(arguments.workload_transforms) if arguments.size == 2 else size1_scenarios()
     for case in cases:
         if arguments.only and case.name not in arguments.only:
             continue
-        if not arguments.only and arguments.size == 2 and arguments.set != "all" \
+        if not arguments.only and arguments.size == 2 and arguments.set not in ("all", "range_check") \
                 and case.large != (arguments.set == "large"):
             continue
         selected.append(case)
diff --git a/rtl/ntt_entry.sv b/rtl/ntt_entry.sv
index 102722c..ad35208 100644
--- a/rtl/ntt_entry.sv
+++ b/rtl/ntt_entry.sv
@@ -875,14 +875,81 @@ module ntt_entry
   assign corrected_total = (~beat_block_start_q & corrected_q) | beat_corrected_q;
   assign uncorrectable_total = (~beat_block_start_q & uncorrectable_q) | beat_uncorrectable_q;
 
+  // RANGE CHECK
+  // The coefficients of a pass-1 beat are compared with their transform's modulus in the chain
+  // output register, whose bits lie together at the slice's north edge, and the result is
+  // registered there when the next beat comes in. A coefficient that is not below the modulus
+  // flags the status of its block and, through range_error, of every later block of the
+  // transform. The transform's last block status clears range_error. The status leaves one
+  // cycle later than in release 1.0, so that the compare has a cycle of its own.
+  localparam int DIGITS = COEF_W / 4;
+
+  function automatic logic not_below(logic [COEF_W-1:0] value, logic [COEF_W-1:0] modulus);
+    logic [DIGITS-1:0] greater;
+    logic [DIGITS-1:0] equal;
+    for (int digit = 0; digit < DIGITS; digit++) begin
+      greater[digit] = (value[digit*4 +: 4] > modulus[digit*4 +: 4]);
+      equal[digit] = (value[digit*4 +: 4] == modulus[digit*4 +: 4]);
+    end
+    for (int span = 1; span < DIGITS; span *= 2) begin
+      for (int digit = 0; digit + span < DIGITS; digit += 2 * span) begin
+        greater[digit] = greater[digit + span] | (equal[digit + span] & greater[digit]);
+        equal[digit] = equal[digit + span] & equal[digit];
+      end
+    end
+    return greater[0] | equal[0];
+  endfunction
+
+  logic [LANES-1:0] lane_out_of_range;
+  logic             beat_pass1_q;
+  logic             range_hit_q;
+  logic             range_clear_q;
+  logic             range_error;
+  logic             range_flag;
+  logic [3:0]       status_next;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_range
+    assign lane_out_of_range[lane] = not_below(chain_out[CHAIN_LANES_LSB + lane*COEF_W +: COEF_W],
+                                               chain_out[CHAIN_Q_LSB +: COEF_W]);
+  end
+
+  assign range_flag = range_hit_q | range_error;
+
+  // A block's status goes out in the cycle after the advance cycle that brings the next beat
+  // into the chain output register, the edge at which these take the flags of its last beat.
+  always_ff @(posedge chain_clk) begin
+    if (reset) begin
+      beat_pass1_q <= 1'b0;
+      range_hit_q <= 1'b0;
+      range_clear_q <= 1'b0;
+      range_error <= 1'b0;
+    end else begin
+      beat_pass1_q <= launch_local.valid & ~launch_local.from_scratchpad;
+      range_hit_q <= beat_pass1_q & (|lane_out_of_range);
+      range_clear_q <= beat_status_push_q & chain_out[CHAIN_LAST_BLOCK];
+      range_error <= range_flag & ~range_clear_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_next <= '0;
+    end else begin
+      status_next[3] <= advance_local & beat_status_push_q;
+      status_next[2] <= beat_protocol_q | twid_error_q;
+      status_next[1] <= uncorrectable_total;
+      status_next[0] <= corrected_total;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       status <= '0;
     end else begin
-      status[3] <= advance_local & beat_status_push_q;
-      status[2] <= beat_protocol_q | twid_error_q;
-      status[1] <= uncorrectable_total;
-      status[0] <= corrected_total;
+      status[3] <= status_next[3];
+      status[2] <= status_next[2] | range_flag;
+      status[1] <= status_next[1];
+      status[0] <= status_next[0];
     end
   end
 
diff --git a/tb/README.rst b/tb/README.rst
index e88f390..492ba0f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,8 +58,11 @@ two throughput figures exactly: (512 + LOOP_GAP_FRAMES) x 64 and
 Runs
 ----
 
-The sign-off configuration lists the twelve runs below. The scenarios of 4,096 points and
+The sign-off configuration lists the first twelve runs below. The scenarios of 4,096 points and
 up are not kept in the repository and must be written first with ``python3 -m model.vectors --set large``.
+The last run plays the vectors of the coefficient range check, which
+``python3 -m model.vectors --set range_check`` writes into ``eco/range_check/tests/cases`` (with
+``--size 1`` into its ``size1`` folder).
 
 .. list-table::
    :header-rows: 1
@@ -122,6 +125,17 @@ up are not kept in the repository and must be written first with ``python3 -m mo
      - ``reset_fwd256``, ``flush_first``, ``len08_fwd``, ``mixed_b2b``, ``flush_between`` and
        ``two_pass_b2b``, all ready, schedule checked to the cycle
      - R3, throughput
+   * - ``+test=range_check +seed=13 +case_dir=eco/range_check/tests/cases``
+     - ``range_256``, ``range_512`` and ``range_digits`` with stalls, then all three again with
+       sources and sink always ready and the schedule checked to the cycle. Coefficients q - 1, q,
+       q + 1 and 2^28 - 1 sit in lanes 0 and 3 of first and last data beats, in both directions,
+       and some lanes carry ones in bits 31:28. ``range_digits`` walks the compare's digit tree in
+       all four lanes with values that equal q above one digit and lie one below or above it in
+       that digit. The values below q share clean transforms, and q and each value above it flag a
+       transform of their own. Flags are compared on every beat, and the data of a flagged
+       transform are not compared. The same run at size 1 reads
+       ``eco/range_check/tests/cases/size1`` (``make eco-range_check-bench`` runs both sizes).
+     - protocol errors
 
 The 65,536-point transforms are checked beat by beat in the workload run: the first of
 ``workload_fwd`` and the forward and inverse ones at the start of ``workload_alt``.
@@ -180,6 +194,11 @@ configuration after a 256-point transform at the frame boundary. The twelve sign
 On commit 9dc6ecc, with ``odd_moduli`` and ``secded_lanes`` added, the ``mixed`` run takes 40,043
 cycles and the ``secded`` run 144,154. Their times were not measured again.
 
+With the range check in the RTL, the twelve runs keep the cycle counts above and took 31.7 s
+together on a machine shared with other jobs. The range run, with ``range_digits``, takes 46,636
+cycles and 2.9 s, and 67,026 cycles and 2.2 s at size 1. ``make eco-range_check-bench``, which
+builds the bench at both sizes with four threads, took 80 s on a shared machine.
+
 About 2 s of the workload run go into reading its two scenarios. The workload run gives
 ``FIGURE transform_cycles 32960`` and ``FIGURE transform_cycles_alternating 33152``, which are
 (512 + LOOP_GAP_FRAMES) x 64 and that plus DIR_GAP_FRAMES x 64 with the package's 3 and 3 frames.
@@ -429,7 +448,7 @@ The bench reads the size of the design from the package (``ntt_pkg::BUTTERFLIES`
 define ``NTT_BUTTERFLIES`` sets. At size 1 a frame is 128 cycles and the beats of a transform leave
 every second cycle when the sink is always ready, so the schedule checks use those figures. The
 vectors come from ``tests/cases/size1`` (``python3 -m model.vectors --size 1``), and only
-``+test=size1`` and ``+test=case`` run at that size.
+``+test=size1``, ``+test=range_check`` and ``+test=case`` run at that size.
 
 The sign-off command builds the bench at size 2 alone, so the size-1 run stands outside its list.
 ``make bench-size1`` builds the bench with ``+define+NTT_BUTTERFLIES=1`` as the sign-off command
@@ -500,6 +519,26 @@ configuration it takes, with every data beat still right: ``mixed`` reported a b
 4 cycles after the one before it and spacings of 774 cycles for 768, and ``workload`` reported
 32,963 cycles between its first two transforms for 32,960.
 
+The range run was seen to fail at both sizes on the release 1.0 RTL, which has no range check,
+with 8,832 errors, each a missing flag:
+
+.. code-block:: text
+
+   case range_256: beat 64 (transform 1, N=256 forward, beat 0): expected tlast 0 tuser 4 tdata (not compared), seen tlast 0 tuser 0 tdata 013fbb3005e969c10b2d7ecb0259d926
+
+Before ``range_digits`` was added, the run also failed on four RTL copies of the check: a compare
+for greater only (512 errors), the last lane of each chain beat left out (896 errors at either
+size), a flag raised only on the beat that holds the coefficient (1,408) and a flag that the
+transform's end does not clear, which flags the clean transform after each flagged one (1,152).
+
+The compare tree has six nodes a lane, each with three gates: the AND of the equal terms, and the
+AND and the OR of the greater term. Each gate was held at 0 and at 1 in one lane at a time, in an
+RTL copy that takes gate, lane and value from plusargs, with the bench built as
+``eco/range_check/bench.sh`` builds it. All 144 such faults at size 2 and 72 at size 1 (two lanes)
+fail the range run, with 128 to 3,968 errors. Played with ``range_256`` and ``range_512`` alone,
+60 of them passed at size 2 and 6 at size 1, among them the equal AND of digits 2 and 3 held at 1
+in every lane.
+
 Not covered
 -----------
 
@@ -512,7 +551,9 @@ Not covered
 * No run plays a run of 256-point transforms long enough to empty the input FIFO, after which the
   interface allows 65 cycles a transform.
 * ``s_coef_tready`` and ``s_twid_tready`` are not checked against the FIFO depths during a hold.
-* Coefficients at or above q, and moduli that are odd and in range but not prime, are not played.
-  Bits 1 to 16 of q are set only in ``odd_moduli``, whose twiddles are powers of a primitive root
-  instead of a 512th root of unity, so its results are the stages' arithmetic and no transform.
+* Coefficients at or above q are played only in the range run, one or two a transform. Moduli
+  that are odd and in range but not prime are not played. Bits 1 to 16 of q are set only in the
+  stand-in moduli of ``odd_moduli`` and ``range_digits``, whose twiddles are powers of a primitive
+  root instead of a 512th root of unity, so their results are the stages' arithmetic and no
+  transform.
 * Scan shift is not exercised here.
diff --git a/tb/falaise_ntt_tb.sv b/tb/falaise_ntt_tb.sv
index d82148f..bb713b5 100644
--- a/tb/falaise_ntt_tb.sv
+++ b/tb/falaise_ntt_tb.sv
@@ -756,6 +756,15 @@ module falaise_ntt_tb;
         add_ready_step("mixed_b2b");
         add_ready_step("flush_between");
       end
+      "range_check": begin
+        strict_timing = 1'b1;
+        add_step("range_256", END_COMPLETE, 0);
+        add_step("range_512", END_COMPLETE, 0);
+        add_step("range_digits", END_COMPLETE, 0);
+        add_ready_step("range_256");
+        add_ready_step("range_512");
+        add_ready_step("range_digits");
+      end
       "case": begin
         if (!$value$plusargs("case=%s", single_case)) fail("+test=case needs +case=NAME");
         add_step(single_case, END_COMPLETE, 0);
@@ -765,8 +774,9 @@ module falaise_ntt_tb;
       end
     endcase
 
-    // The vectors of each size hold their own frames and orders.
-    if (BUTTERFLIES == 1 && test_name != "size1" && test_name != "case") begin
+    // The vectors of each size hold their own frames and orders. The range cases are written at
+    // both sizes into folders of their own, given with +case_dir.
+    if (BUTTERFLIES == 1 && test_name != "size1" && test_name != "case" && test_name != "range_check") begin
       fail($sformatf("test %s has no vectors at BUTTERFLIES = 1", test_name));
     end
     if (BUTTERFLIES != 1 && test_name == "size1") fail("test size1 needs BUTTERFLIES = 1");
