#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
offset=24
reference=split
build=$root/build/solver_bench
rtl=$root/rtl
seed=1

usage() {
  echo "usage: $0 [--offset N] [--reference split|present] [--rtl DIR] [--build DIR] [--seed N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --offset) offset=${2:?}; shift 2 ;;
    --reference) reference=${2:?}; shift 2 ;;
    --rtl) rtl=${2:?}; shift 2 ;;
    --build) build=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "solver-bench: FAIL $*"
  exit 1
}

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$build" && build=$(cd "$build" && pwd) || fail "cannot make $build"
[ -d "$rtl" ] && rtl=$(cd "$rtl" && pwd) || fail "no RTL folder $rtl"
cd "$root" || fail "no repository at $root"

# VECTORS
# The committed vectors must be what their generator writes today. The present
# solve is only for running the bench against the solver before the redesign.
case $reference in
  split)
    vectors=tests/cases/solver_vectors.hex
    bad=tests/cases/solver_vectors_bad.hex
    python3 tests/gen_solver_cases.py --out "$build/vectors.hex" --bad "$build/vectors_bad.hex" > "$build/gen.log" 2>&1 \
      || fail "generator failed ($build/gen.log)"
    cmp -s "$build/vectors.hex" $vectors || fail "$vectors differs from tests/gen_solver_cases.py"
    cmp -s "$build/vectors_bad.hex" $bad || fail "$bad differs from tests/gen_solver_cases.py"
    ;;
  present)
    vectors=$build/vectors_present.hex
    bad=$build/vectors_present_bad.hex
    python3 tests/gen_solver_cases.py --reference present --out "$vectors" --bad "$bad" > "$build/gen.log" 2>&1 \
      || fail "generator failed ($build/gen.log)"
    ;;
  *) usage ;;
esac

# BUILD
verilator --binary --timing --assert -Wno-fatal --top-module skr_solver_tb -GOFFSET="$offset" \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -y "$rtl" tb/skr_solver_tb.sv \
  --Mdir "$build/obj" -j 2 --build-jobs 2 > "$build/verilator.log" 2>&1 \
  || fail "verilator build failed ($build/verilator.log)"
bench=$build/obj/Vskr_solver_tb

run() {
  local log=$1
  shift
  timeout 600 "$bench" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1
}

# BAD INPUTS
# A flipped result bit (beta_x of vector 5), a bench latency one short of the
# solver's, a latency above the limit and ports that change too early must
# each fail.
flipped=$(awk '$1 == "5" && $2 == "0" {print $26}' "$bad")
[ -n "$flipped" ] || fail "no vector 5 of context 0 in $bad"
run "$build/bad_vectors.log" +vectors="$bad" +shown=100 && fail "bench passed on $bad"
grep -Eq "^FAIL cycle [0-9]+: vector 5 context 0 regularization [0-9]+: beta_x [0-9a-f]+, expected 0*$flipped\$" \
  "$build/bad_vectors.log" || fail "bench did not report the flipped beta_x of $bad ($build/bad_vectors.log)"
grep -E '^(FAIL cycle [0-9]+: vector 5 context 0|SOLVER BENCH)' "$build/bad_vectors.log"

latency=$(sed -n 's/^solver LATENCY \([0-9]*\),.*/\1/p' "$build/bad_vectors.log")
[ -n "$latency" ] || fail "no LATENCY in $build/bad_vectors.log"

run "$build/bad_latency.log" +vectors="$bad" +latency=$((latency - 1)) && fail "bench passed with LATENCY $((latency - 1))"
grep -q '^SOLVER BENCH FAIL: [0-9]* value mismatches, [1-9][0-9]* timing errors' "$build/bad_latency.log" \
  || fail "bench reported no timing error with LATENCY $((latency - 1)) ($build/bad_latency.log)"
grep -m 2 '^FAIL' "$build/bad_latency.log"

run "$build/bad_limit.log" +vectors="$bad" +latency=48 && fail "bench passed with LATENCY 48"
grep -q '^FAIL LATENCY 48 is above the 47 cycles' "$build/bad_limit.log" \
  || fail "bench did not refuse LATENCY 48 ($build/bad_limit.log)"
grep -m 1 '^FAIL LATENCY' "$build/bad_limit.log"

# The ports change one position earlier than the accumulators do, so the
# conversions at their last held position must trip the solver's hold check.
run "$build/bad_hold.log" +vectors="$bad" +hold=2 && fail "bench passed with the ports held one position short"
grep -q '^\[[0-9]*\] %Error: .*HOLD converter [0-9] position [0-9]' "$build/bad_hold.log" \
  || fail "solver reported no hold violation with the ports held one position short ($build/bad_hold.log)"
grep -m 1 'HOLD converter' "$build/bad_hold.log"

# BENCH
run "$build/bench.log" +vectors="$vectors"
status=$?
grep -E '^(solver LATENCY|FAIL|SOLVER BENCH)' "$build/bench.log"
[ $status -eq 0 ] || fail "bench exited with $status ($build/bench.log)"
grep -q '^SOLVER BENCH PASS' "$build/bench.log" || fail "no PASS line in $build/bench.log"
echo "solver-bench: PASS (reference $reference, offset $offset, LATENCY $latency, RTL from $rtl)"
