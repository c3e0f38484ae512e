#!/usr/bin/env bash
# Post-route ECO driver
set -euo pipefail

config=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# Start database, variant and functional change
# ECO_BASE_DIR names another start folder than the work's base results,
# ECO_VARIANT another variant than eco, and ECO_SYNTH the synthesized
# netlist to keep beside the result. ECO_EDIT names a script of
# functional edits, which then runs whether or not the start misses.
base=${ECO_BASE_DIR:-$work/results/asap7/xtc/base}
variant=${ECO_VARIANT:-eco}
edit=${ECO_EDIT:-}
results=$work/results/asap7/xtc/$variant
logs=$work/logs/asap7/xtc/$variant
objects=$work/objects/asap7/xtc/$variant

flow() {
    make -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" FLOW_VARIANT="$1" \
        NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$DONT_USE" "${@:2}"
}

flow_value() {
    make -s -C "$FLOW_HOME" DESIGN_CONFIG="$config" "print-$1" | sed -n "s/^$1: *//p"
}

# Give the base its final SDC
if [ ! -f "$base/6_final.sdc" ]; then
    flow base do-6_final.sdc
fi

# Start a clean variant
rm -rf "$results" "$logs" "$work/reports/asap7/xtc/$variant" "$objects"
mkdir -p "$results" "$logs" "$objects/liberty"
cp "${ECO_SYNTH:-$base/1_2_yosys.v}" "$results/1_2_yosys.v"

# Copy the Liberty files for the timing sessions
# The clock gates' (ICG) clock arc is read without its "when" condition, as
# sign-off's timing reads it. With the condition, shift mode picked other
# clock pins for the port budgets and timed apb_pready 38 ps apart from
# sign-off (runs/reva_eco_2.rst).
extra=$(flow_value ADDITIONAL_LIBS)
for corner in FF SS TT; do
    case $corner in FF) key=BC ;; SS) key=WC ;; TT) key=TC ;; esac
    list=()
    for file in $(flow_value ${key}_NLDM_LIB_FILES) $extra; do
        case $(basename "$file") in
            *SEQ*)
                copy=$objects/liberty/$(basename "${file%.gz}")
                if [[ $file == *.gz ]]; then zcat "$file"; else cat "$file"; fi \
                    | sed '/^ *when : "(ENA) + (!ENA \* SE)";$/d' >"$copy"
                list+=("$copy")
                ;;
            *) list+=("$file") ;;
        esac
    done
    echo "${list[*]}" >"$objects/liberty/$corner.list"
done
echo "eco: Liberty for FF, SS and TT in $objects/liberty"

# Constraints of a mode
# XTC_FUNC_SDC names another functional SDC (the 1.1 GHz grade's).
mode_sdc() {
    if [ "$1" = func ] && [ -n "${XTC_FUNC_SDC:-}" ]; then
        echo "$XTC_FUNC_SDC"
    else
        echo "$root/constraints/$1.sdc"
    fi
}

# Time a database at every corner and mode, one session each
# Sessions run side by side on one thread each. Tables go to DIR/MODE_CORNER.tsv.
time_all() {
    local odb=$1 spef=$2 dir=$3 pids=() failed=0
    mkdir -p "$dir"
    for mode in func shift; do
        for corner in FF SS TT; do
            ECO_TIME_LIBS="$(cat "$objects/liberty/$corner.list")" ECO_TIME_ODB="$odb" ECO_TIME_SPEF="$spef" \
                ECO_TIME_SDC="$(mode_sdc $mode)" ECO_TIME_OUT="$dir/${mode}_$corner.tsv" \
                openroad -no_init -exit -threads 1 "$root/flow/scripts/eco_time.tcl" \
                >"$dir/${mode}_$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    if [ $failed = 1 ]; then
        echo "eco: FAIL a timing session stopped, see $dir/*.log"
        exit 1
    fi
    python3 "$root/scripts/eco_summary.py" "$dir"
}

# Time the base as sign-off does
echo "eco: timing the base at FF, SS and TT in func and shift"
# Keep the summary in a variable and print it, since tee to /dev/stderr
# would reopen and truncate a caller's log file.
summary=$(time_all "$base/6_final.odb" "$base/6_final.spef" "$results/timing_before") \
    || { printf '%s\n' "$summary"; exit 1; }
printf '%s\n' "$summary"
repairs=$(printf '%s\n' "$summary" | sed -n 's/^eco: repair //p')
if [ -n "$edit" ]; then
    echo "eco: functional change by $edit, repairs left to a later stage"
    repairs=none
elif [ "$repairs" = "none" ]; then
    for name in 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def; do
        cp -p "$base/$name" "$results/"
    done
    echo "eco: nothing to repair, the base is passed through unchanged"
    echo "eco: results in $results"
    exit 0
else
    echo "eco: repairing $repairs"
fi

# Run the ECO, again for each pin that loses its access
# DRT-1231 names a pin of an unchanged net. Its wire is taken off as well
# in the next attempt, as the next attempt starts from the base again.
# ECO_ACCESS_PINS can give the pins of an earlier stop up front.
# A held net in a rule fault next to a changed net is freed the same way.
# ECO_ATTEMPTS sets the number of attempts (3), and ECO_FREE_SEED names a
# file of nets to free from the start, from an earlier run's attempts.
pins=$results/6_0_eco_access_pins.txt
free=$results/6_0_eco_free_nets.txt
: >"$pins"
: >"$free"
if [ -n "${ECO_ACCESS_PINS:-}" ]; then
    cp "$ECO_ACCESS_PINS" "$pins"
fi
if [ -n "${ECO_FREE_SEED:-}" ]; then
    cp "$ECO_FREE_SEED" "$free"
fi
attempts=${ECO_ATTEMPTS:-3}
for attempt in $(seq 1 "$attempts"); do
    echo "eco: attempt $attempt"
    if flow "$variant" run RUN_SCRIPT="$root/flow/scripts/eco.tcl" RUN_LOG_NAME_STEM="6_0_eco_$attempt" \
        ECO_BASE="$base" ECO_ACCESS_PINS="$pins" ECO_FREE_NETS="$free" ECO_EDIT="$edit" \
        ECO_REROUTE_MARGIN="$ECO_REROUTE_MARGIN" ECO_REPAIRS="$repairs" \
        ECO_SETUP_MARGIN="${ECO_SETUP_MARGIN:-}" ECO_VT_SWAP="${ECO_VT_SWAP:-}"; then
        break
    fi
    found=$(cat "$logs/6_0_eco_$attempt.log" "$logs/6_0_eco_route.log" 2>/dev/null \
        | sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p')
    faulty=$(sed -n -e 's/^eco: held net \([^ ]*\) breaks a rule next to a changed net$/\1/p' \
        -e 's/^eco: held net \([^ ]*\) runs by a fault between changed nets$/\1/p' \
        "$logs/6_0_eco_$attempt.log")
    if { [ -z "$found" ] && [ -z "$faulty" ]; } || [ "$attempt" = "$attempts" ]; then
        echo "eco: FAIL attempt $attempt, see $logs/6_0_eco_$attempt.log"
        exit 1
    fi
    if [ -n "$found" ]; then
        echo "eco: $found has no access point, its net is rerouted too"
        echo "$found" >>"$pins"
    fi
    if [ -n "$faulty" ]; then
        echo "eco: $(echo "$faulty" | wc -l) held nets break rules next to changed nets, they are rerouted too"
        echo "$faulty" >>"$free"
    fi
done

# Report, extract and stream with the flow's own steps
flow "$variant" do-6_report do-gds

for name in odb gds spef sdc v; do
    if [ ! -s "$results/6_final.$name" ]; then
        echo "eco: FAIL 6_final.$name is missing"
        exit 1
    fi
done

# Time the result as sign-off does
echo "eco: timing the result at FF, SS and TT in func and shift"
summary=$(time_all "$results/6_final.odb" "$results/6_final.spef" "$results/timing_after") \
    || { printf '%s\n' "$summary"; exit 1; }
printf '%s\n' "$summary"
left=$(printf '%s\n' "$summary" | sed -n 's/^eco: repair //p')
python3 "$root/scripts/eco_summary.py" --before "$results/timing_before" "$results/timing_after"
if [ "$left" != "none" ]; then
    if [ -n "$edit" ]; then
        echo "eco: the result needs $left, which the next stage repairs"
    else
        echo "eco: FAIL the result still needs $left"
        exit 1
    fi
fi
echo "eco: results in $results"
