#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p build/ci
rm -f build/ci/*.result
started=$SECONDS

# Split the cores between the lanes
# A fifth goes to the model and unit tests and then to revision B's
# floorplan, which starts when they are done. The function run and
# revision A's flow share the rest.
cores=${NUM_CORES:-$(nproc)}
side_jobs=$((cores / 5 > 0 ? cores / 5 : 1))
function_jobs=$(((cores - side_jobs + 1) / 2 > 0 ? (cores - side_jobs + 1) / 2 : 1))
flow_jobs=$((cores - side_jobs - function_jobs > 0 ? cores - side_jobs - function_jobs : 1))
echo "ci: $cores cores, $function_jobs for the function run, $flow_jobs for revision A," \
    "$side_jobs for the tests and revision B"

steps=(model vectors unit_apb_regs fourstate fourstate_minimum idle_gates eco1_function grade_files
    grade_function signoff_function flow_reva_floorplan flow_reva flow_revb flow_reva_1100)

# Run one named step and record its verdict
step() {
    local name=$1
    shift
    echo "ci: ---- $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $((SECONDS - start))" > "build/ci/$name.result"
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "build/ci/$name.result"
        echo "ci: FAIL $name ($((SECONDS - start)) s), see build/ci/$name.log"
    fi
}

# Mark a step that cannot run as failed
not_run() {
    local name=$1
    echo "not run: $2" > "build/ci/$name.log"
    echo "FAIL 0" > "build/ci/$name.result"
    echo "ci: FAIL $name, not run: $2"
}

# Check that the committed vectors are the model's
# The model writes a copy of its own, so the benches can read tests/cases
# while it runs.
vectors_current() {
    local scratch=build/ci/vectors
    rm -rf "$scratch"
    mkdir -p "$scratch/rtl" "$scratch/tests"
    cp -r model "$scratch/"
    cp rtl/xtc.v "$scratch/rtl/"
    python3 "$scratch/model/make_cases.py" || return 1
    echo "vectors: comparing $scratch/tests/cases with tests/cases"
    diff -r -q "$scratch/tests/cases" tests/cases && git diff --exit-code --stat -- tests/cases
}

# Check revision B's ECO 1 on a patched copy
# The patch must apply, its model tests pass, its vectors be the patched
# model's, and sign-off's bench pass on the patched RTL.
eco1_function() {
    eco/apply.sh build/eco1/src || return 1
    python3 build/eco1/src/model/test_model.py || return 1
    local scratch=build/ci/eco1_vectors
    rm -rf "$scratch"
    mkdir -p "$scratch/rtl" "$scratch/tests"
    cp -r build/eco1/src/model "$scratch/"
    cp build/eco1/src/rtl/xtc.v "$scratch/rtl/"
    python3 "$scratch/model/make_cases.py" || return 1
    echo "vectors: comparing $scratch/tests/cases with build/eco1/src/tests/cases"
    diff -r -q "$scratch/tests/cases" build/eco1/src/tests/cases || return 1
    signoff run signoff/xtc_revb_eco1.toml --only lock,design,bench --out build/signoff/xtc_revb_eco1.ci \
        -j "$side_jobs"
}

# Build the 1.1 GHz grade to global placement with its checks
# Its own synthesis at 909 ps, floorplan and placement, the floorplan check
# in the grade's utilization window, every pin against revision A's
# floorplan, and sign-off's early checks on the placed database.
grade_flow() {
    make reva1100-place NUM_CORES="$1" || return 1
    local status=0
    make reva1100-check-floorplan NUM_CORES="$1" || status=1
    make reva1100-check-pins NUM_CORES="$1" || status=1
    make reva1100-early NUM_CORES="$1" || status=1
    return $status
}

# Build revision A and then revision B's floorplan beside its placement
# Both revisions and the grade read revision A's synthesis or floorplan,
# so those are made once, before the lanes split. The grade shares
# revision A's cores, since each lane waits on one tool at a time for most
# of its run.
flow_lane() {
    step flow_reva_floorplan make floorplan NUM_CORES="$flow_jobs"
    if grep -q '^PASS' build/ci/flow_reva_floorplan.result; then
        step flow_revb make revb-ci NUM_CORES="$side_jobs" &
        step flow_reva_1100 grade_flow "$flow_jobs" &
        step flow_reva make -j 2 ci-flow NUM_CORES="$flow_jobs"
        wait
    else
        not_run flow_reva "flow_reva_floorplan failed"
        not_run flow_revb "flow_reva_floorplan failed"
        not_run flow_reva_1100 "flow_reva_floorplan failed"
    fi
}

# Start the flow, which is the longest lane
flow_lane &

# Run the function checks beside the model and unit tests
step signoff_function signoff run signoff/xtc_reva.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/xtc_reva.ci -j "$function_jobs" &
{
    step model python3 model/test_model.py
    step unit_apb_regs tests/unit/run_apb_regs.sh
    step fourstate tests/fourstate/run.sh
    step fourstate_minimum tests/fourstate/run_minimum.sh
    step idle_gates tests/idle/run_idle_gates.sh
    step vectors vectors_current
    step eco1_function eco1_function
    step grade_files python3 scripts/check_grade_files.py
    step grade_function signoff run signoff/xtc_reva_1100.toml --only lock,design,bench \
        --out build/signoff/xtc_reva_1100.ci -j "$side_jobs"
} &
wait

# Count the verdicts
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    read -r verdict _ 2>/dev/null < "build/ci/$name.result" || verdict=FAIL
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log" 2>/dev/null || echo "ci: no log"
    fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
