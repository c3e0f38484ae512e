#!/usr/bin/env bash
# ECO stage timing against sign-off's
set -uo pipefail

results=$1
signoff_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# Take the stage's tables of the database it handed on
tables=$results/timing_after
[ -d "$tables" ] || tables=$results/timing_before
if [ ! -d "$tables" ]; then
    echo "eco-timing: FAIL no stage timing tables in $results"
    exit 1
fi
echo "eco-timing: comparing $tables with $signoff_dir/timing"

# Compare each corner and mode
csv=$signoff_dir/eco_timing.csv
echo "corner,check,endpoint,stage_ps,signoff_ps,gap_ps" >"$csv"
status=0
for mode in func shift; do
    for corner in FF SS TT; do
        python3 "$root/scripts/compare_eco_timing.py" --stage "$tables/${mode}_$corner.tsv" \
            --signoff "$signoff_dir/timing/$mode/$corner/sta.tsv" --label "$mode/$corner" \
            --csv "$csv" | tail -1 || status=1
    done
done
echo "eco-timing: $([ $status -eq 0 ] && echo PASS || echo FAIL) stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in $csv"
exit $status
