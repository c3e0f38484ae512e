#!/usr/bin/env bash
# ECO 1 of revision B
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
config=$root/flow/revb/config.mk
start=${ECO1_START:-$root/build/revb/results/asap7/xtc/eco}
home=$root/build/eco1
work=$home/work
synth_work=$home/synth
synth=$synth_work/results/asap7/xtc/base/1_2_yosys.v
: "${FLOW_HOME:?FLOW_HOME is not set}" "${DONT_USE:?DONT_USE is not set}"

# Pin the thread count
# The router's result depends on its thread count, and the goal on rerouted
# nets is set from the changed-net count of a run at this count.
export NUM_CORES=7

# Check the start
for name in 6_final.odb 6_final.sdc 6_final.spef; do
    if [ ! -s "$start/$name" ]; then
        echo "eco1: FAIL the start database $start/$name is missing"
        exit 1
    fi
done
echo "eco1: start database $start/6_final.odb"

# Apply the patch to a copy
eco/apply.sh build/eco1/src

# Synthesize the copy with the frozen settings
# The netlist is kept while the copy's RTL is unchanged.
files=$(python3 -c "import json, sys; print(' '.join('$root/' + name for name in json.load(open(sys.argv[1]))['files']))" \
    "$home/src/design.json")
stamp=$(cat $files "$config" flow/reva/config.mk flow/scripts/synth.tcl | sha256sum | cut -d' ' -f1)
if [ -s "$synth" ] && [ "$(cat "$synth_work/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "eco1: patched synthesis is current, $synth"
else
    echo "eco1: synthesizing the patched copy, log in $synth_work/logs"
    rm -rf "$synth_work"
    make -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$synth_work" FLOW_VARIANT=base \
        NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$DONT_USE" VERILOG_FILES="$files" "$synth" \
        > "$home/synth.log" 2>&1 || { tail -n 20 "$home/synth.log"; echo "eco1: FAIL synthesis"; exit 1; }
    echo "$stamp" > "$synth_work/stamp"
fi

# Edit the routed database
# The post-route ECO stage runs the edit script, routes the changed nets
# around the held wiring, fills, extracts and streams.
# Each attempt frees the held nets that the spliced routing breaks rules
# with, and the next starts over from the start database. ECO1_FREE_SEED
# can name a file of nets to free from the first attempt, found by an
# earlier run on the same database.
echo "eco1: editing the routed database"
ECO_BASE_DIR="$start" ECO_VARIANT=edit ECO_EDIT="$root/eco/tile_sequence.tcl" ECO_SYNTH="$synth" \
    ECO_ATTEMPTS=8 ECO_FREE_SEED="${ECO1_FREE_SEED:-}" scripts/eco.sh "$config" "$work"

# Repair the result where it misses
echo "eco1: timing the edited database, and repairing it where it misses"
ECO_BASE_DIR="$work/results/asap7/xtc/edit" ECO_VARIANT=eco scripts/eco.sh "$config" "$work"
echo "eco1: results in $work/results/asap7/xtc/eco"
