#!/bin/bash
# usage: eco_bench.sh TREE LOG_DIR STEPPING all|directed|column_flag|lane_priority|RUN
# Runs the engine bench and the issue check's bench on the RTL of TREE, with +stepping=STEPPING. "all" adds
# every run of the engine bench's description to the two directed runs, and a run's name selects it alone,
# at each seed of SEEDS (1 by default). A run passes when its log ends in BENCH PASS and the simulator exits 0.
set -uo pipefail

tree=$(realpath "$1")
logs=$(realpath -m "$2")
stepping=$3
which=$4
root=$(realpath "$(dirname "$0")/..")
mkdir -p "$logs"
cd "$tree" || exit 1

engine_files=$(python3 -c 'import json; d = json.load(open("designs/spg_engine.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
issue_files="rtl/spg_pkg.sv rtl/lib/spg_keep_buffer.sv rtl/tile/spg_issue_check.sv tests/checks/lane_priority_bench.sv"

runs=()
case "$which" in
  all|directed|column_flag|lane_priority)
    if [ "$which" = all ]; then
      while read -r plusargs; do
        runs+=("spg_tb $plusargs")
      done < <(python3 -c 'import json; print("\n".join(json.load(open("designs/spg_engine.json"))["bench"]["plusargs"]))')
    fi
    [ "$which" = lane_priority ] || runs+=("spg_tb +test=column_flag")
    [ "$which" = column_flag ] || runs+=("lane_priority_bench +test=lane_priority")
    ;;
  *)
    runs+=("spg_tb +test=$which")
    ;;
esac

status=0
for seed in ${SEEDS:-1}; do
for run in "${runs[@]}"; do
  read -r top plusargs <<< "$run"
  name=$(echo "${plusargs#+test=}" | sed "s/ +/_/g; s/=/-/g")
  [ -z "${SEEDS:-}" ] || name=${name}_seed$seed
  log=$logs/$name.log
  if [ "$top" = spg_tb ]; then
    files="$engine_files rtl/models/*.v"
  else
    files=$issue_files
  fi
  # shellcheck disable=SC2086
  SEED=$seed "$root/tools/four_state_sim.sh" rtl "$top" "$logs/work_$top" $files tests/checks/cell_models.v $plusargs \
    +stepping="$stepping" +period_ns=0.9 +seed="$seed" > "$log" 2>&1
  code=$?
  verdict=$(grep -h '^BENCH ' "$log" | tail -1)
  [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] || status=1
  echo "$plusargs +stepping=$stepping +seed=$seed: ${verdict:-no verdict} (exit $code) $(grep -h '^FIGURE lane' "$log" | tr '\n' ' ')"
done
done
exit $status
