#!/usr/bin/env bash
# Scan chain flush with Verilator
set -euo pipefail

cd "$(dirname "$0")/../.."
stage=${1:-place}
case $stage in
  place) default_db=3_3_place_gp.odb ;;
  final) default_db=6_final.odb ;;
  *) echo "usage: $0 [place|final]"; exit 2 ;;
esac
results=build/reva/results/asap7/xtc/base
export SCAN_DB=${SCAN_DB:-$results/$default_db}
build=${BUILD_DIR:-build/scan/$stage}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mkdir -p "$build"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || { echo "ERROR: $tool is not on PATH"; echo "SCAN FAIL"; exit 1; }
done

# Write the netlist and trace the chains
# NETLIST simulates another netlist against the database's chains.
export SCAN_CHAINS=$build/chains.txt
export SCAN_NETLIST=$build/xtc_$stage.v
echo "Writing the netlist and chain map from $SCAN_DB"
rm -f "$SCAN_CHAINS"
status=0
openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl > "$build/netlist.log" 2>&1 || status=$?
grep -E '^scan:|ERROR' "$build/netlist.log" || true
[ $status -eq 0 ] || { echo "SCAN FAIL"; exit 1; }
netlist=${NETLIST:-$SCAN_NETLIST}
[ -f "$netlist" ] || { echo "ERROR: $netlist is missing"; echo "SCAN FAIL"; exit 1; }
echo "Simulating $netlist"

# Build cell models from the typical Liberty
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
  || { tail -20 "$build/cells.log"; echo "SCAN FAIL"; exit 1; }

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

# Compile
echo "Compiling with Verilator"
start=$SECONDS
verilator --binary --timing -j 2 --top-module scan_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --Mdir "$build/obj" -o scan_sim \
  tests/scan/scan_tb.sv "$netlist" "$build/cells.v" "$build/clock_gates.v" \
  sim/fakeram_256x64.v sim/fakeram7_128x64.v > "$build/compile.log" 2>&1 \
  || { grep -i error "$build/compile.log" | head -20; echo "SCAN FAIL"; exit 1; }
echo "  built in $((SECONDS - start)) s"

# Shift
echo "Shifting"
start=$SECONDS
status=0
"$build/obj/scan_sim" +chains="$SCAN_CHAINS" +seed="${SCAN_SEED:-305419896}" \
  > "$build/sim.log" 2>&1 || status=$?
grep -v 'unknown write control' "$build/sim.log" | grep -v '^- ' || true
echo "  simulated in $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS$' "$build/sim.log"; then
  echo "SCAN FAIL"
  exit 1
fi
