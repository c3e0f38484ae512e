#!/usr/bin/env bash
# Unit test of the APB slave and the register block
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/rtl_periph/apb_regs}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Lint every periphery file on its own
echo "Linting the periphery files in $rtl"
for cell in ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R; do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' \
    "$cell" > "$build/$cell.v"
done
lint() {
  local top=$1
  shift
  verilator --lint-only -Wall --top-module "$top" "$@" > "$build/lint.log" 2>&1 \
    || { cat "$build/lint.log"; exit 1; }
  echo "  $top clean"
}
lint xtc_sync "$rtl/xtc_sync.v"
lint xtc_reset_sync "$rtl/xtc_reset_sync.v"
lint xtc_icg "$rtl/xtc_icg.v" "$build/ICGx1_ASAP7_75t_R.v" "$build/ICGx4_ASAP7_75t_R.v"
lint xtc_icg -GROOT=1 "$rtl/xtc_icg.v" "$build/ICGx1_ASAP7_75t_R.v" "$build/ICGx4_ASAP7_75t_R.v"
lint xtc_sram_256x64 "$rtl/xtc_sram_256x64.v" sim/fakeram_256x64.v
lint xtc_sram_128x64 "$rtl/xtc_sram_128x64.v" sim/fakeram7_128x64.v
lint xtc_regs "$rtl/xtc_regs.v" "$rtl/xtc_sync.v"
lint xtc_apb "$rtl/xtc_apb.v" "$rtl/xtc_sync.v" "$rtl/xtc_reset_sync.v"
test -d "$stdcell"

# Build the testbench
echo "Building in $build"
verilator --binary --timing -j 2 --quiet -Wno-fatal -Wno-lint -Wno-style \
  --top-module apb_regs_tb -Mdir "$build/obj" -o apb_regs_tb \
  tests/unit/apb_regs_tb.sv "$rtl/xtc_apb.v" "$rtl/xtc_regs.v" \
  "$rtl/xtc_sync.v" "$rtl/xtc_reset_sync.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Run at the nominal clocks, then with a slow clk_core
passed=0
failed=0
for run in nominal slow_core; do
  echo "Running $run"
  "$build/obj/apb_regs_tb" +$run | grep -v '^- ' | tee "$build/$run.log"
  summary=$(tail -1 "$build/$run.log")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "ERROR: $run ended without a summary"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
