#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_tap
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module bsm_tap_tb -Mdir "$build/obj" -o sim \
  "$root/rtl/bsm_tap.sv" "$root/rtl/bsm_sync.sv" "$root/tests/unit/bsm_tap_tb.sv" > "$build/build.log" 2>&1
"$build/obj/sim" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
