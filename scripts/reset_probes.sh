#!/bin/bash
# usage: reset_probes.sh TREE LOG_DIR [PROBE...]
# Every probe runs when none is named. A run whose outcome differs from its row below fails the script.
set -uo pipefail

tree=$(realpath "$1")
logs=$(realpath -m "$2")
shift 2
root=$(realpath "$(dirname "$0")/..")
probes=$root/tests/checks/reset_probes

# probe, outcome on stepping D, seeds, plusargs
# The two listed misses (design review R30 and R31) pass at seeds whose resets meet no tile output, so they run
# at seeds that show them.
expected="
probe_points           pass 1,2,3
probe_window           pass 1,2,3
probe_mix              pass 1,2,3
probe_reg_points       pass 1,2,3
probe_overlap          pass 1,2,3
probe_flush            pass 1,2,3
probe_clear            pass 1,2,3
probe_test_mode_short  pass 1,2,3 +test_mode
probe_length           pass 1,2,3 +edges=3
probe_runt             fail 1,3,4
probe_test_mode        fail 7,9,16 +test_mode
"

selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  mapfile -t selected < <(awk 'NF { print $1 }' <<< "$expected")
fi

runs=()
for probe in "${selected[@]}"; do
  row=$(awk -v name="$probe" '$1 == name' <<< "$expected")
  if [ -z "$row" ]; then
    echo "no probe named $probe"
    exit 2
  fi
  read -r name outcome seeds plusargs <<< "$row"
  for seed in ${seeds//,/ }; do
    runs+=("$name $outcome $seed $plusargs")
  done
done

# probe testbench
work=$logs/work
mkdir -p "$work"
python3 "$probes/make_probe_tb.py" "$tree/tb" "$probes/probe_block.svh" "$work" || exit 2

cd "$tree" || exit 2
files=$(python3 -c 'import json; d = json.load(open("designs/spg_engine.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
files=${files/tb\/spg_tb.sv/$work/spg_probe_tb.sv}
files=${files/tb\/spg_tb_axi_checker.sv/$work/spg_probe_axi_checker.sv}
export logs work files root

# Each parallel slot keeps a simulator cache of its own, so that two runs never write one cache at once.
run_probe() {
  local name=$1 outcome=$2 seed=$3
  shift 3
  local log=$logs/${name}_seed$seed.log
  local code verdict result judged
  # shellcheck disable=SC2086
  SEED=$seed THREADS=1 "$root/tools/four_state_sim.sh" rtl spg_tb "$work/slot$SLOT" $files rtl/models/*.v \
    tests/checks/cell_models.v +stepping="${STEPPING:-b}" +period_ns=0.9 +seed="$seed" +test="$name" "$@" \
    > "$log" 2>&1
  code=$?
  verdict=$(grep -h '^BENCH ' "$log" | tail -1)
  [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && result=pass || result=fail
  [ "$result" = "$outcome" ] && judged=expected || judged=UNEXPECTED
  printf '%-10s %s%s +seed=%s: %s (exit %s)%s\n' "$judged" "$name" "${*:+ $*}" "$seed" "${verdict:-no verdict}" \
    "$code" "$(grep -h -m1 '^first failure' "$log" | sed 's/^/ /')"
  [ "$judged" = expected ]
}
export -f run_probe

start=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P "${JOBS:-3}" --process-slot-var=SLOT -I{} bash -c 'run_probe {}'
status=$?
rm -rf "$work"/slot*
echo "${#runs[@]} runs in $(( $(date +%s) - start )) s"

if [ $status -ne 0 ]; then
  echo "reset probes: outcome not as expected on $tree"
  exit 1
fi
echo "reset probes: every outcome as expected on $tree"
