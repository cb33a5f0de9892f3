#!/bin/bash
# Builds and runs the frame dose bench on the kit's clock gate model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_dose
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module bsm_dose_tb -Mdir "$build/obj" -o sim \
  "$root/rtl/bsm_dose.sv" "$root/rtl/bsm_clock_gate.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$root/tests/unit/bsm_dose_tb.sv" > "$build/build.log" 2>&1
"$build/obj/sim" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
