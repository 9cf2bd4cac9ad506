#!/bin/sh
# usage: check_latency.sh [CASE_DIR] [RTL_DIR]
case_dir=${1:-tests/cases/rand0}
rtl=${2:-rtl}
work=build/checks/latency/$(echo "$rtl" | tr / _)
key=spg_engine_b_latency
limit=7
threads=${THREADS:-4}

echo "note: value words of port 0 in one job only, column words and contended words are not bounded"

fail() {
  echo "FAIL  $key: $1"
  scripts/pending_row.sh set $key "$1"
  exit 1
}

for file in "$case_dir/mem.hex" "$case_dir/regs.hex" "$rtl/spg_pkg.sv" "$rtl/spg_engine.sv"; do
  [ -f "$file" ] || fail "missing input $file"
done

mkdir -p "$work"
sources="$rtl/spg_pkg.sv $(ls $rtl/lib/*.sv $rtl/tile/*.sv $rtl/top/*.sv) $rtl/spg_engine.sv $(ls $rtl/models/*.v)"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module latency_harness --build-jobs "$threads" -CFLAGS -O0 -Mdir "$work/obj" -o latency_sim \
  $sources tests/checks/cell_models.v tests/checks/latency_probe.sv tests/checks/latency_harness.sv > "$work/build.log" 2>&1 \
  || fail "the harness did not build, see $work/build.log"
"$work/obj/latency_sim" +case="$case_dir" > "$work/run.log" 2>&1 || fail "the run stopped, see $work/run.log"
grep '^job status\|^tile ' "$work/run.log"

status=$(sed -n 's/^job status 0x\([0-9a-f]*\) .*/\1/p' "$work/run.log")
set -- $(awk '/^tile [0-9]+ value words/ { tiles++; clean += $5; mismatched += $9 }
              /^tile [0-9]+ worst latency/ { worst = $5 > worst ? $5 : worst }
              END { if (tiles == 4) print clean, mismatched, worst }' "$work/run.log")
uncontended=$1
mismatched=$2
worst=$3
[ -n "$status" ] && [ -n "$uncontended" ] && [ -n "$worst" ] || fail "no result in $work/run.log"
grep -q 'Assertion failed\|^error' "$work/run.log" && fail "assertion or harness error in $work/run.log"
[ "$status" = 00000002 ] || fail "job on $case_dir ended with status 0x$status, not done"
[ "$uncontended" -gt 0 ] || fail "no uncontended value word in the run on $case_dir"
[ "$mismatched" -eq 0 ] || fail "$mismatched value words reached the lanes changed or out of order"
[ "$worst" -le $limit ] || fail "worst uncontended B latency $worst cycles over $uncontended words, limit $limit"

echo "PASS  $key: worst uncontended B latency $worst cycles over $uncontended words, limit $limit"
scripts/pending_row.sh clear $key
