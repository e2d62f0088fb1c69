#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
reference=8702b82
build=$root/build/ftp_equiv
cycles=20000000
runs=1
seed=1
formal_width=0
formal_seconds=1800

usage() {
  echo "usage: $0 [--reference REV] [--cycles N] [--runs N] [--seed N] [--build DIR] [--formal-width N] [--formal-seconds N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=${2:?}; shift 2 ;;
    --cycles) cycles=${2:?}; shift 2 ;;
    --runs) runs=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    --build) build=${2:?}; shift 2 ;;
    --formal-width) formal_width=${2:?}; shift 2 ;;
    --formal-seconds) formal_seconds=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "ftp-equiv: FAIL $*"
  exit 1
}

for tool in verilator git sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$build" && build=$(cd "$build" && pwd) || fail "cannot make $build"
cd "$root" || fail "no repository at $root"

# REFERENCE
# The AND-array unit of the reference revision, renamed so that both units
# can sit in one bench.
git show "$reference:rtl/skr_ftp.sv" > "$build/reference_raw.sv" 2> "$build/git.log" \
  || fail "no rtl/skr_ftp.sv at $reference ($build/git.log)"
sed 's/^module skr_ftp #(/module skr_ftp_reference #(/' "$build/reference_raw.sv" > "$build/skr_ftp_reference.sv"
grep -q '^module skr_ftp_reference #(' "$build/skr_ftp_reference.sv" || fail "module skr_ftp not renamed in the reference"
cmp -s rtl/skr_ftp.sv "$build/reference_raw.sv" && fail "rtl/skr_ftp.sv is the reference itself"

# BAD UNIT
# Booth digit 3 with its sign bit inverted must fail.
sed -f tests/cases/skr_ftp_booth_bad.sed rtl/skr_ftp.sv > "$build/skr_ftp_bad.sv"
cmp -s rtl/skr_ftp.sv "$build/skr_ftp_bad.sv" && fail "tests/cases/skr_ftp_booth_bad.sed changed nothing"

build_bench() {
  local name=$1 unit=$2
  verilator --binary --timing --assert -Wno-fatal --top-module skr_ftp_equiv_tb --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -O3 tb/skr_ftp_equiv_tb.sv "$unit" "$build/skr_ftp_reference.sv" \
    --Mdir "$build/$name" -j 2 --build-jobs 2 > "$build/$name.log" 2>&1 \
    || fail "verilator build of the $name bench failed ($build/$name.log)"
}

build_bench bad "$build/skr_ftp_bad.sv"
timeout 600 "$build/bad/Vskr_ftp_equiv_tb" +cycles=100000 +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$build/bad_run.log" 2>&1 && fail "bench passed on the bad unit ($build/bad_run.log)"
grep -q '^FTP EQUIV FAIL: [1-9][0-9]* of 100000 cycles differ' "$build/bad_run.log" \
  || fail "bench did not report the bad unit ($build/bad_run.log)"
grep -m 2 '^FAIL cycle' "$build/bad_run.log"
grep '^FTP EQUIV FAIL' "$build/bad_run.log"

# BENCH
# The cycles are split over runs of their own seeds, run side by side.
build_bench good rtl/skr_ftp.sv
share=$(( (cycles + runs - 1) / runs ))
pids=()
for ((run = 0; run < runs; run++)); do
  timeout 7200 "$build/good/Vskr_ftp_equiv_tb" +cycles="$share" +seed=$((seed + run)) +verilator+rand+reset+2 \
    +verilator+seed+$((seed + run)) > "$build/run_$run.log" 2>&1 &
  pids+=($!)
done
status=0
for ((run = 0; run < runs; run++)); do
  wait "${pids[$run]}" || status=1
done
total=0
for ((run = 0; run < runs; run++)); do
  log=$build/run_$run.log
  grep -E '^(FAIL|corners|FTP EQUIV)' "$log" | head -12
  line=$(grep '^FTP EQUIV PASS: ' "$log") || fail "run $run did not pass ($log)"
  done_cycles=$(echo "$line" | sed 's/^FTP EQUIV PASS: \([0-9]*\) cycles.*/\1/')
  [ "$done_cycles" = "$share" ] || fail "run $run compared $done_cycles cycles, not $share ($log)"
  grep -Eq '^corners: c saturated [1-9][0-9]*, c zero [1-9][0-9]*, zero mantissa [1-9][0-9]*, all-ones a b [1-9][0-9]*, equal products [1-9][0-9]*, gap 63/64 [1-9][0-9]*, gap 1/2 [1-9][0-9]*, floor on [1-9][0-9]*, floored [1-9][0-9]*$' "$log" \
    || fail "run $run missed a corner ($log)"
  total=$((total + done_cycles))
done
[ $status -eq 0 ] || fail "a run exited with an error"
echo "ftp-equiv: simulation PASS, $total cycles in $runs runs against $reference"

# FORMAL
# The row sum of the first product against the AND-array row sum, through the
# stage 1 registers, with c and d zero so that no swap takes place. SAT on a
# multiplier miter grows fast with the width, so a time-out is a failure.
[ "$formal_width" -gt 0 ] || exit 0
command -v yosys > /dev/null || fail "yosys not found"
cat > "$build/miter.sv" << EOF
module skr_ftp_miter (
    input  logic                       clk,
    input  logic [$((formal_width + 8)):0] a,
    input  logic [$((formal_width + 8)):0] b
);
    logic [$((formal_width + 8)):0] result_booth;
    logic [$((formal_width + 8)):0] result_array;
    logic                           floored_booth;
    logic                           floored_array;

    skr_ftp #(.WIDTH($formal_width)) booth (
        .clk(clk), .a(a), .b(b), .c('0), .d('0), .scaled(1'b0), .negate(1'b1), .floor(1'b0),
        .floored(floored_booth), .result(result_booth));
    skr_ftp_reference #(.WIDTH($formal_width)) array (
        .clk(clk), .a(a), .b(b), .c('0), .d('0), .scaled(1'b0), .negate(1'b1), .floor(1'b0),
        .floored(floored_array), .result(result_array));
endmodule
EOF
prove() {
  local name=$1 unit=$2
  cat > "$build/formal_$name.ys" << EOF
read_slang --top skr_ftp_miter $unit $build/skr_ftp_reference.sv $build/miter.sv
hierarchy -top skr_ftp_miter
proc
flatten
sat -seq 2 -set-init-zero -prove-skip 1 -prove booth.big_product array.big_product -show-inputs
EOF
  timeout "$formal_seconds" yosys -q -l "$build/formal_$name.log" -s "$build/formal_$name.ys" > "$build/formal_$name.out" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "formal proof on the $name unit at WIDTH $formal_width did not finish in $formal_seconds s"
  [ $status -eq 0 ] || fail "formal proof on the $name unit at WIDTH $formal_width exited with $status ($build/formal_$name.log)"
}

prove bad "$build/skr_ftp_bad.sv"
grep -q 'SAT proof finished - model found: FAIL!' "$build/formal_bad.log" \
  || fail "formal proof found no counterexample on the bad unit ($build/formal_bad.log)"
echo "ftp-equiv: formal counterexample found on the bad unit at WIDTH $formal_width"
prove good rtl/skr_ftp.sv
grep -q 'SAT proof finished - no model found: SUCCESS' "$build/formal_good.log" \
  || fail "no SUCCESS line in $build/formal_good.log"
echo "ftp-equiv: formal PASS at WIDTH $formal_width (big_product of the first product after one clock)"
