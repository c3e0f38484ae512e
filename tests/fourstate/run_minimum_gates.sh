#!/usr/bin/env bash
# Minimum-length reset check of a final netlist from random starts
set -euo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-${NETLIST:-}}
seeds=${SEEDS:-1 2 3 4}
build=${BUILD_DIR:-build/gates/minimum_reset}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
if [ -z "$netlist" ]; then
  echo "usage: $0 NETLIST (or NETLIST=...), for example a flow's 6_final.v"
  echo "MINIMUM RESET GATES FAIL"
  exit 2
fi
if [ ! -f "$netlist" ]; then
  echo "ERROR: $netlist is missing"
  echo "MINIMUM RESET GATES FAIL"
  exit 1
fi
for tool in yosys verilator; do
  command -v $tool > /dev/null || { echo "ERROR: $tool is not on PATH"; echo "MINIMUM RESET GATES FAIL"; exit 1; }
done
mkdir -p "$build"
start=$SECONDS

# Build cell models from the typical Liberty
# The netlist mixes LVT, RVT and SLVT cells, and the kit's Verilog models
# cover RVT only and keep their state in primitives, which cannot be seeded.
echo "Building cell models from Liberty"
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | head -1)")
  done
done
script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
done
TMPDIR=/tmp yosys -q -p "$script write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -20 "$build/cells.log"; echo "MINIMUM RESET GATES FAIL"; exit 1; }

# Add the clock gates that read_liberty leaves out
{
  cat tests/scan/clock_gate.v
  for name in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "${libs[@]}" | sed 's/.*( *//' | sort -u); do
    echo "module $name (input ENA, input SE, input CLK, output GCLK);"
    echo "  scan_clock_gate gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));"
    echo "endmodule"
  done
} > "$build/clock_gates.v"
echo "  $(grep -c '^module' "$build/cells.v") cells, $(grep -c '^module ICG' "$build/clock_gates.v") clock gates"

# Compile with Verilator
# With --x-initial unique, every flop, latch and SRAM word starts from a value
# drawn from the run's seed. Icarus runs the netlist as fast but has no such
# option, so it can only start from X.
echo "Compiling $netlist with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --top-module xtc_minimum_reset_tb -Mdir "$build/obj" -o minimum_reset \
  tests/fourstate/xtc_minimum_reset_tb.sv "$netlist" \
  sim/fakeram_256x64.v sim/fakeram7_128x64.v "$build/cells.v" "$build/clock_gates.v" \
  > "$build/compile.log" 2>&1 \
  || { grep -E '%Error' "$build/compile.log" | head -20; echo "MINIMUM RESET GATES FAIL"; exit 1; }
echo "  built in $((SECONDS - start)) s"

# Simulate once for each seed
failed=0
for seed in $seeds; do
  run_start=$SECONDS
  echo "Simulating from random start $seed"
  "$build/obj/minimum_reset" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$build/sim_$seed.log" 2>&1 || true
  grep -v -E '^- |unknown write control' "$build/sim_$seed.log" | sed 's/^/  /'
  if tail -8 "$build/sim_$seed.log" | grep -q '^MINIMUM RESET PASS$'; then
    echo "  seed $seed passed in $((SECONDS - run_start)) s"
  else
    echo "  seed $seed FAILED"
    failed=$((failed + 1))
  fi
done

echo "$failed of $(echo $seeds | wc -w) seeds failed, $((SECONDS - start)) s in all"
if [ "$failed" -eq 0 ]; then
  echo "MINIMUM RESET GATES PASS"
else
  echo "MINIMUM RESET GATES FAIL"
  exit 1
fi
