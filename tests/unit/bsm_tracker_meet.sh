#!/bin/bash
# Builds and runs the tracker bench of events that meet on the kit's SRAM model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_tracker_meet
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

sources=(
  "$root/rtl/bsm_tracker.sv"
  "$root/rtl/bsm_sync.sv"
  "$root/rtl/bsm_clock_gate.sv"
  "$root/rtl/bsm_bist_collar.sv"
  "$root/rtl/bsm_sram_256x32.sv"
  "$root/rtl/bsm_sram_256x48.sv"
  "$root/rtl/bsm_sram_512x64.sv"
  "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$root/tests/unit/bsm_tracker_meet_tb.sv"
)

verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module bsm_tracker_meet_tb -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/build.log" 2>&1
"$build/obj/sim" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
