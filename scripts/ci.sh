#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}
jobs=${NUM_CORES:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "ci: ---- $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log"
    fi
}

# Check that the committed vectors are the model's
vectors_current() {
    python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases
}


step model python3 model/test_model.py
step vectors vectors_current
step unit_apb_regs tests/unit/run_apb_regs.sh
step fourstate tests/fourstate/run.sh
step signoff_function signoff run signoff/xtc_reva.toml --only lock,design,bench,coverage,mutants --out build/signoff/xtc_reva.ci
step flow_reva make ci-flow NUM_CORES="$jobs"
step flow_revb make revb-ci NUM_CORES="$jobs"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
