#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

step model python3 model/test_model.py
step cases make cases-check
step designs make designs-check
step signoff-engine signoff run signoff/spg_engine.toml --only lock,design,bench,mutants --out build/signoff/ci_engine -j 8
step signoff-tile signoff run signoff/spg_tile.toml --only lock,design --out build/signoff/ci_tile
step flow make ci-flow
step early-tile signoff run signoff/spg_tile.toml --early build/spg_tile/place.def --out build/signoff/ci_tile_early
step early-engine signoff run signoff/spg_engine.toml --early build/spg_engine/place.def --out build/signoff/ci_engine_early

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
