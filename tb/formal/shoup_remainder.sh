#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${FORMAL_WORK:-build/formal}/shoup_remainder${TRUNCATE:+_$TRUNCATE}
rm -rf "$work"
mkdir -p "$work"

status=0
python3 - "$work" <<'PY' || status=$?
import os
import random
import re
import subprocess
import sys

work = sys.argv[1]

# WIDTHS FROM THE RTL
package = open("rtl/ntt_pkg.sv").read()
butterfly = open("rtl/ntt_butterfly.sv").read()
coef_w = int(re.search(r"localparam int COEF_W = (\d+);", package).group(1))


def butterfly_constant(name):
    text = re.search(rf"localparam int {name} = ([^;]+);", butterfly).group(1)
    if not re.fullmatch(r"[A-Z_0-9 +\-]+", text):
        sys.exit(f"cannot read {name} from the butterfly")
    return eval(text, {"COEF_W": coef_w, "SHOUP_W": 32})


shoup_w = butterfly_constant("SHOUP_W")
rem_w = butterfly_constant("REM_W")
truncate = int(os.environ.get("TRUNCATE", butterfly_constant("TRUNCATE")))
quotient_w = shoup_w + coef_w - truncate

# The proof follows these lines of the butterfly. It stops when one of them changes.
expected = [
    "assign shifted = QUOTIENT_W'(((SHOUP_W + COEF_W)'(shoup_factor) << row) >> TRUNCATE);",
    "stage4_quotient <= quotient_sum[QUOTIENT_W-1 -: COEF_W];",
    "assign remainder_less_double_q = stage6_remainder[0] + stage6_remainder[1] + stage6_negative_double_q;",
    "stage6_negative_double_q <= '0 - {1'b0, stage5_q, 1'b0};",
    "if (!remainder_less_double_q[REM_W-1]) begin",
]
for line in expected:
    if line not in butterfly:
        sys.exit(f"the butterfly no longer holds: {line}")

q_low = 1 << (coef_w - 1)             # the interface's moduli: q_low < q < 2 q_low
row_bound = [max(0, (1 << truncate) - (1 << row)) for row in range(coef_w)]
f_max = sum(row_bound) + ((1 << (shoup_w - truncate)) - 1) * (1 << truncate)
failures = 0


def solve(name, lines, expect):
    global failures
    path = f"{work}/{name}.smt2"
    with open(path, "w") as smt:
        smt.write("\n".join(lines + ["(check-sat)"]) + "\n")
    try:
        answer = subprocess.run(["z3", "-T:300", path], capture_output=True, text=True).stdout
    except FileNotFoundError:
        sys.exit("z3 is not installed")
    verdict = answer.split("\n", 1)[0].strip()
    ok = verdict == expect
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}: {name}: {verdict or 'no answer'} (expected {expect})")
    return answer


# ROWS
# Quotient row i is w' 2^i without its bits below column TRUNCATE. What it drops is a multiple
# of 2^i below 2^TRUNCATE.
for row in range(coef_w):
    solve(f"row{row:02d}", [
        "(set-logic QF_LIA)",
        "(declare-const shoup Int)",
        "(declare-const kept Int)",
        "(declare-const dropped Int)",
        f"(assert (and (<= 0 shoup) (< shoup {1 << shoup_w})))",
        f"(assert (= (* {1 << row} shoup) (+ (* {1 << truncate} kept) dropped)))",
        f"(assert (and (<= 0 dropped) (< dropped {1 << truncate})))",
        f"(assert (> dropped {row_bound[row]}))",
    ], "unsat")

# QUOTIENT
# With multiplicand bit i set, row i adds kept_i to the quotient sum and w' 2^i to the exact
# product w' m (each zero otherwise). The quotient Q is the sum without its low kept_w bits,
# so F = w' m - 2^SHOUP_W Q stays in [0, f_max], and the sum does not wrap.
lines = ["(set-logic QF_LIA)", "(declare-const quotient Int)", "(declare-const low Int)"]
for row in range(coef_w):
    lines += [f"(declare-const product{row} Int)", f"(declare-const kept{row} Int)", f"(declare-const dropped{row} Int)"]
    lines.append(f"(assert (and (<= 0 product{row}) (<= product{row} {((1 << shoup_w) - 1) << row})))")
    lines.append(f"(assert (= product{row} (+ (* {1 << truncate} kept{row}) dropped{row})))")
    lines.append(f"(assert (and (<= 0 dropped{row}) (<= dropped{row} {row_bound[row]})))")
kept_sum = "(+ " + " ".join(f"kept{row}" for row in range(coef_w)) + ")"
product_sum = "(+ " + " ".join(f"product{row}" for row in range(coef_w)) + ")"
lines.append(f"(assert (= {kept_sum} (+ (* {1 << (shoup_w - truncate)} quotient) low)))")
lines.append(f"(assert (and (<= 0 low) (< low {1 << (shoup_w - truncate)})))")
lines.append(f"(define-fun excess () Int (- {product_sum} (* {1 << shoup_w} quotient)))")
lines.append(f"(assert (or (< excess 0) (> excess {f_max}) (>= {kept_sum} {1 << quotient_w}) (>= quotient {1 << coef_w})))")
solve("quotient", lines, "unsat")

# The rows above sum to w' m: bit i of m selects w' 2^i.
lines = ["(set-logic QF_NIA)", "(declare-const shoup Int)"]
for row in range(coef_w):
    lines += [f"(declare-const m{row} Int)", f"(assert (or (= m{row} 0) (= m{row} 1)))"]
rows = " ".join(f"(* {1 << row} (* shoup m{row}))" for row in range(coef_w))
bits = " ".join(f"(* {1 << row} m{row})" for row in range(coef_w))
lines.append(f"(assert (not (= (+ {rows}) (* shoup (+ {bits})))))")
solve("product", lines, "unsat")

# REMAINDER
# With w' = floor(w 2^SHOUP_W / q), 2^SHOUP_W (w m - Q q) = E m + q F with E = w 2^SHOUP_W - q w'
# in [0, q), which keeps r = w m - Q q in [0, 2q) for every multiplicand below 2^COEF_W.
remainder = [
    "(set-logic QF_NIA)",
    "(declare-const q Int)",
    "(declare-const w Int)",
    "(declare-const shoup Int)",
    "(declare-const m Int)",
    "(declare-const quotient Int)",
    f"(assert (and (< {q_low} q) (< q {2 * q_low})))",
    f"(assert (and (<= 0 w) (< w {1 << coef_w}) (<= 0 shoup) (< shoup {1 << shoup_w})))",
    f"(assert (and (<= (* q shoup) (* {1 << shoup_w} w)) (< (* {1 << shoup_w} w) (+ (* q shoup) q))))",
    f"(assert (and (<= 0 m) (< m {1 << coef_w}) (<= 0 quotient)))",
    f"(assert (<= 0 (- (* shoup m) (* {1 << shoup_w} quotient)) {f_max}))",
    "(define-fun r () Int (- (* w m) (* quotient q)))",
]
solve("remainder", remainder + ["(assert (or (< r 0) (>= r (* 2 q))))"], "unsat")

# SIGN OF r - 2q
# The RTL forms r - 2q modulo 2^REM_W. With r in [0, 2q), and in swap mode r = b below 2^COEF_W,
# its top bit is set, so the first branch of stage 7 is never taken and bits 27:0 are never read.
solve("sign", [
    "(set-logic QF_LIA)",
    "(declare-const q Int)",
    "(declare-const r Int)",
    f"(assert (and (< {q_low} q) (< q {2 * q_low})))",
    "(assert (and (<= 0 r) (< r (* 2 q))))",
    f"(assert (< (mod (+ r (- {1 << rem_w} (* 2 q))) {1 << rem_w}) {1 << (rem_w - 1)}))",
], "unsat")

# WITNESS
# The remainder does reach [q, 2q), where r - q is taken, in the RTL's own arithmetic.
generator = random.Random(1)
largest = 0.0
outside = 0
for trial in range(20000):
    q = generator.randrange(q_low + 1, 2 * q_low, 2)
    w = generator.randrange(q)
    m = generator.randrange(1 << coef_w)
    shoup = (w << shoup_w) // q
    kept = sum((shoup << row) >> truncate for row in range(coef_w) if m >> row & 1) % (1 << quotient_w)
    quotient = (kept >> (shoup_w - truncate)) % (1 << coef_w)
    r = w * m - quotient * q
    if not 0 <= r < 2 * q:
        if not outside:
            print(f"FAIL: witness: q {q} w {w} m {m} gives r = {r}")
        outside += 1
    largest = max(largest, r / q)
print(f"{'pass' if 1 <= largest < 2 else 'FAIL'}: witness: largest r / q over 20000 random pairs is {largest:.4f}, {outside} outside [0, 2q)")
failures += not (1 <= largest < 2) or outside > 0

print(f"bound: r < q (2^-{shoup_w - coef_w} + {f_max} / 2^{shoup_w}) = {2 ** (coef_w - shoup_w) + f_max / 2 ** shoup_w:.4f} q")
sys.exit(1 if failures else 0)
PY
if [ "$status" -eq 0 ]; then
  echo "PROOF PASS: the Shoup remainder stays below 2q, so r - 2q (bit 9 included) never reaches a result"
else
  echo "PROOF FAIL: see $work"
  exit 1
fi
