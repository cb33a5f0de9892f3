#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_packet
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module bsm_packet_tb -Mdir "$build/obj" -o sim \
  "$root/rtl/bsm_packet.sv" "$root/tests/unit/bsm_packet_tb.sv" > "$build/build.log" 2>&1
"$build/obj/sim" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
