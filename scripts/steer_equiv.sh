#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
reference=3bc0d2f
build=$root/build/steer_equiv
cycles=20000000
runs=1
seed=1

usage() {
  echo "usage: $0 [--reference REV] [--cycles N] [--runs N] [--seed N] [--build DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=${2:?}; shift 2 ;;
    --cycles) cycles=${2:?}; shift 2 ;;
    --runs) runs=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    --build) build=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "steer-equiv: FAIL $*"
  exit 1
}

for tool in verilator git sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$build" && build=$(cd "$build" && pwd) || fail "cannot make $build"
cd "$root" || fail "no repository at $root"

# REFERENCE
# The steering unit of the reference revision, renamed so that both units can
# sit in one bench.
git show "$reference:rtl/skr_steer.sv" > "$build/reference_raw.sv" 2> "$build/git.log" \
  || fail "no rtl/skr_steer.sv at $reference ($build/git.log)"
sed 's/^module skr_steer (/module skr_steer_reference (/' "$build/reference_raw.sv" > "$build/skr_steer_reference.sv"
grep -q '^module skr_steer_reference (' "$build/skr_steer_reference.sv" || fail "module skr_steer not renamed in the reference"
cmp -s rtl/skr_steer.sv "$build/reference_raw.sv" && fail "rtl/skr_steer.sv is the reference itself"

# BAD UNIT
# A root step whose 3 root + 1 is one off after digit 3 must fail. The unit's
# own assertions would stop that run first, so it is built without them.
sed -f tests/cases/skr_steer_triple_bad.sed rtl/skr_steer.sv > "$build/skr_steer_bad.sv"
cmp -s rtl/skr_steer.sv "$build/skr_steer_bad.sv" && fail "tests/cases/skr_steer_triple_bad.sed changed nothing"

build_bench() {
  local name=$1 unit=$2 checks=$3
  verilator --binary --timing $checks -Wno-fatal --top-module skr_steer_equiv_tb --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -O3 tb/skr_steer_equiv_tb.sv "$unit" "$build/skr_steer_reference.sv" \
    --Mdir "$build/$name" -j 2 --build-jobs 2 > "$build/$name.log" 2>&1 \
    || fail "verilator build of the $name bench failed ($build/$name.log)"
}

build_bench bad "$build/skr_steer_bad.sv" --no-assert
timeout 600 "$build/bad/Vskr_steer_equiv_tb" +cycles=1000000 +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$build/bad_run.log" 2>&1 && fail "bench passed on the bad unit ($build/bad_run.log)"
grep -q '^STEER EQUIV FAIL: [1-9][0-9]* of 1000000 cycles differ' "$build/bad_run.log" \
  || fail "bench did not report the bad unit ($build/bad_run.log)"
grep -m 2 '^FAIL cycle' "$build/bad_run.log"
grep '^STEER EQUIV FAIL' "$build/bad_run.log"

# BENCH
# The cycles are split over runs of their own seeds, run side by side.
build_bench good rtl/skr_steer.sv --assert
share=$(( (cycles + runs - 1) / runs ))
pids=()
for ((run = 0; run < runs; run++)); do
  timeout 7200 "$build/good/Vskr_steer_equiv_tb" +cycles="$share" +seed=$((seed + run)) +verilator+rand+reset+2 \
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
  grep -E '^(FAIL|corners|STEER EQUIV)' "$log" | head -12
  line=$(grep '^STEER EQUIV PASS: ' "$log") || fail "run $run did not pass ($log)"
  done_cycles=$(echo "$line" | sed 's/^STEER EQUIV PASS: \([0-9]*\) cycles.*/\1/')
  [ "$done_cycles" = "$share" ] || fail "run $run compared $done_cycles cycles, not $share ($log)"
  corners=$(grep '^corners: ' "$log") || fail "run $run reported no corners ($log)"
  counts=$(echo "$corners" | grep -oE '[0-9]+' | tr '\n' ' ')
  [ $(echo $counts | wc -w) -eq 24 ] || fail "run $run has an unparsed corner line ($log)"
  for count in $counts; do
    [ "$count" -gt 0 ] || fail "run $run missed a corner ($log)"
  done
  total=$((total + done_cycles))
done
[ $status -eq 0 ] || fail "a run exited with an error"
echo "steer-equiv: simulation PASS, $total cycles in $runs runs against $reference"
