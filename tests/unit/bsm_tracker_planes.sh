#!/bin/bash
# Builds and runs the bench of the strip planes into the tracker at every FIT_LANES from 2 to 6.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_tracker_planes
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

sources=(
  "$root/rtl/bsm_correction.sv"
  "$root/rtl/bsm_frame_buffer.sv"
  "$root/rtl/bsm_fit_engine.sv"
  "$root/rtl/bsm_fit_lane.sv"
  "$root/rtl/bsm_fit_divider.sv"
  "$root/rtl/bsm_fit_root.sv"
  "$root/rtl/bsm_fit_multiplier.sv"
  "$root/rtl/bsm_fit_weight_rom.sv"
  "$root/rtl/bsm_fit_cut_rom.sv"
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
  "$root/tests/unit/bsm_tracker_planes_tb.sv"
)

: > "$build/run.log"
lanes=(${LANES:-2 3 4 5 6})
for count in "${lanes[@]}"; do
  verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
    -j 4 -GFIT_LANES=$count --top-module bsm_tracker_planes_tb -Mdir "$build/obj$count" -o sim "${sources[@]}" \
    > "$build/build$count.log" 2>&1
  "$build/obj$count/sim" +verilator+seed+${SEED:-1} | tee -a "$build/run.log"
done
[ "$(grep -c "^PASS" "$build/run.log")" -eq ${#lanes[@]} ] && ! grep -q "^FAIL" "$build/run.log"
