#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_bist
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Stuck bits: 256x48 word 77 bit 17 at 1, 512x64 word 300 bit 63 at 0.
sed -e 's/memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX);/memory[ADDR_MUX] <= (((memory[ADDR_MUX] \& ~BM_MUX) | (DIN_MUX \& BM_MUX)) | (((P_DATA_WIDTH == 48) \&\& (ADDR_MUX == 77)) ? (1 << 17) : 0)) \& ~(((P_DATA_WIDTH == 64) \&\& (ADDR_MUX == 300)) ? (64'"'"'h1 << 63) : 0);/' \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/stuck_core.v"
grep -q "ADDR_MUX == 77" "$build/stuck_core.v"

sources=(
  "$root/rtl/bsm_bist.sv"
  "$root/rtl/bsm_bist_collar.sv"
  "$root/rtl/bsm_sram_256x32.sv"
  "$root/rtl/bsm_sram_256x48.sv"
  "$root/rtl/bsm_sram_512x64.sv"
  "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$root/tests/unit/bsm_bist_tb.sv"
)

status=0
for variant in clean stuck; do
  core=$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  defines=()
  if [ $variant = stuck ]; then
    core=$build/stuck_core.v
    defines=(-DSTUCK_MODEL)
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL "${defines[@]}" \
    --top-module bsm_bist_tb -Mdir "$build/$variant" -o sim "${sources[@]}" "$core" > "$build/$variant.build.log" 2>&1
  "$build/$variant/sim" | tee "$build/$variant.log"
  grep -q "^PASS" "$build/$variant.log" || status=1
done
exit $status
