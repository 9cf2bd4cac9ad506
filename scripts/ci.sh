#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# a step writes its log and its status; steps may run side by side
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >build/ci/$name.log 2>&1
    echo "$? $((SECONDS - start))" >build/ci/$name.status
}

report() {
    local name=$1
    local status=1
    local seconds=0
    [ -f build/ci/$name.status ] && read -r status seconds <build/ci/$name.status
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED ($seconds s), last lines of build/ci/$name.log:"
        tail -n 25 build/ci/$name.log | sed 's/^/    /'
    fi
}

step model python3 model/test_model.py
step cases make cases-check
step designs make designs-check

# the function checks take eight cores beside the flow's four, on the delivered top's RTL
engine_checks() {
    make LEVEL=spg_engine STEPPING=d spg_engine_d-design &&
        signoff run signoff/spg_engine_d.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine -j 8
}
step signoff-engine engine_checks &
function_checks=$!
step signoff-tile signoff run signoff/spg_tile.toml --only lock,design --out build/signoff/ci_tile
step flow make ci-flow
step early-tile signoff run signoff/spg_tile.toml --early build/spg_tile/place.def --out build/signoff/ci_tile_early -j 2
step early-engine signoff run signoff/spg_engine_d.toml --early build/spg_engine_d/place.def --out build/signoff/ci_engine_early -j 2
wait $function_checks

passed=0
failed=0
failures=""
for name in model cases designs signoff-engine signoff-tile flow early-tile early-engine; do
    report $name
done
[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
