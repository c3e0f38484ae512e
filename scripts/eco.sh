#!/usr/bin/env bash
# Post-route ECO driver
set -euo pipefail

config=$1
work=$2
base=$work/results/asap7/xtc/base
results=$work/results/asap7/xtc/eco
logs=$work/logs/asap7/xtc/eco
root=$(cd "$(dirname "$0")/.." && pwd)

flow() {
    make -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" FLOW_VARIANT="$1" \
        NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$DONT_USE" "${@:2}"
}

# Give the base its final SDC
if [ ! -f "$base/6_final.sdc" ]; then
    flow base do-6_final.sdc
fi

# Start a clean variant
rm -rf "$results" "$logs" "$work/reports/asap7/xtc/eco" "$work/objects/asap7/xtc/eco"
mkdir -p "$results" "$logs"
cp "$base/1_2_yosys.v" "$results/"

# Run the ECO, again for each pin that loses its access
# DRT-1231 names a pin of an unchanged net. Its wire is taken off as well
# in the next attempt, as the next attempt starts from the base again.
# ECO_ACCESS_PINS can give the pins of an earlier stop up front.
pins=$results/6_0_eco_access_pins.txt
: >"$pins"
if [ -n "${ECO_ACCESS_PINS:-}" ]; then
    cp "$ECO_ACCESS_PINS" "$pins"
fi
for attempt in 1 2 3; do
    echo "eco: attempt $attempt"
    if flow eco run RUN_SCRIPT="$root/flow/scripts/eco.tcl" RUN_LOG_NAME_STEM="6_0_eco_$attempt" \
        ECO_BASE="$base" ECO_ACCESS_PINS="$pins" ECO_REROUTE_MARGIN="$ECO_REROUTE_MARGIN"; then
        break
    fi
    found=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$logs/6_0_eco_$attempt.log")
    if [ -z "$found" ] || [ "$attempt" = 3 ]; then
        echo "eco: FAIL attempt $attempt, see $logs/6_0_eco_$attempt.log"
        exit 1
    fi
    echo "eco: $found has no access point, its net is rerouted too"
    echo "$found" >>"$pins"
done

# Report, extract and stream with the flow's own steps
flow eco do-6_report do-gds

for name in odb gds spef sdc v; do
    if [ ! -s "$results/6_final.$name" ]; then
        echo "eco: FAIL 6_final.$name is missing"
        exit 1
    fi
done
echo "eco: results in $results"
