#!/bin/bash
# Builds the top with the reset bench and runs it once with every flop that samples rst_n on time,
# then once with each of them late.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/bsm_reset
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
rm -f "$build"/run_*.log

design=(
  "$root"/rtl/*.sv
  "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
options=(-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL)

# FLOPS THAT SAMPLE RST_N
verilator --json-only --flatten "${options[@]}" --top-module bsm -Mdir "$build/tree" "${design[@]}" \
  > "$build/tree.log" 2>&1
python3 "$root/tests/unit/bsm_reset_flops.py" "$build/tree/Vbsm.tree.json" "$build/bsm_reset_flops.svh" \
  | tee "$build/flops.txt"
flops=$(wc -l < "$build/flops.txt")

# BUILD AND RUNS
verilator --binary --timing --assert --x-assign unique --x-initial unique "${options[@]}" -I"$build" \
  --top-module bsm_reset_tb -Mdir "$build/obj" -o sim "${design[@]}" "$root/tb/bsm_tb_pkg.sv" \
  "$root/tests/unit/bsm_reset_tb.sv" > "$build/build.log" 2>&1

failed=0
for ((late = -1; late < flops; late++)); do
  "$build/obj/sim" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 +late=$late | tee "$build/run_$late.log"
  grep -q "^PASS" "$build/run_$late.log" || failed=1
done
exit $failed
