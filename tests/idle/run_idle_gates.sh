#!/usr/bin/env bash
# Idle clock gate check of the whole top with Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/rtl_periph/idle_gates}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
command -v iverilog > /dev/null || { echo "ERROR: iverilog is not on PATH"; echo "IDLE GATES FAIL"; exit 1; }

# Collect the design files, taking the RTL from $rtl
design_json=${DESIGN_JSON:-design.json}
echo "Collecting the design files from $design_json"
mapfile -t design < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1))
' "$design_json" "$rtl")
for file in "${design[@]}"; do
  if [ ! -f "$file" ]; then
    echo "ERROR: $file is missing"
    echo "IDLE GATES FAIL"
    exit 1
  fi
done
cells=("$stdcell"/asap7sc7p5t_*.v)
echo "  ${#design[@]} RTL files, ${#cells[@]} cell model files"

# Compile
echo "Compiling with Icarus"
iverilog -g2012 -s xtc_idle_gates_tb -o "$build/xtc_idle_gates.vvp" \
  tests/idle/xtc_idle_gates_tb.sv "${design[@]}" \
  sim/fakeram_256x64.v sim/fakeram7_128x64.v "${cells[@]}" \
  > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -30; echo "IDLE GATES FAIL"; exit 1; }

# Simulate
echo "Simulating"
vvp -n "$build/xtc_idle_gates.vvp" > "$build/sim.log" 2>&1 || true
grep -v 'unknown write control' "$build/sim.log"
tail -5 "$build/sim.log" | grep -q '^IDLE GATES PASS$'
