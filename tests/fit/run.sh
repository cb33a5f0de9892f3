#!/bin/bash
# Usage: tests/fit/run.sh [LANES ...]   (default 2 3 4 5 6)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${FIT_BUILD:-${ROOT}/build/fit}
KIT_SRAM=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LANES=${*:-2 3 4 5 6}

SOURCES=(
  "${ROOT}/tests/fit/tb_fit.sv"
  "${ROOT}/rtl/bsm_frame_buffer.sv"
  "${ROOT}/rtl/bsm_fit_engine.sv"
  "${ROOT}/rtl/bsm_fit_lane.sv"
  "${ROOT}/rtl/bsm_fit_divider.sv"
  "${ROOT}/rtl/bsm_fit_root.sv"
  "${ROOT}/rtl/bsm_fit_multiplier.sv"
  "${ROOT}/rtl/bsm_fit_weight_rom.sv"
  "${ROOT}/rtl/bsm_fit_cut_rom.sv"
  "${ROOT}/rtl/bsm_bist_collar.sv"
  "${ROOT}/rtl/bsm_sram_256x48.sv"
  "${ROOT}/rtl/bsm_clock_gate.sv"
  "${KIT_CELLS}/sg13g2_stdcell.v"
  "${KIT_CELLS}/sg13g2_udp.v"
  "${KIT_SRAM}/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "${KIT_SRAM}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "${BUILD}"
status=0
for lanes in ${LANES}; do
  work="${BUILD}/lanes${lanes}"
  mkdir -p "${work}"
  python3 "${ROOT}/tests/fit/make_vectors.py" --lanes "${lanes}" --out "${work}/vectors"

  # two-state run
  verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module tb_fit \
    -GFIT_LANES="${lanes}" -GVECTORS="\"${work}/vectors\"" -Mdir "${work}/verilated" \
    "${SOURCES[@]}" > "${work}/verilate.log" 2>&1 || { tail -20 "${work}/verilate.log"; status=1; continue; }
  if ! "${work}/verilated/Vtb_fit" > "${work}/verilated.log" 2>&1; then
    status=1
  fi
  grep -E "fit bench|Error|PASS" "${work}/verilated.log" || status=1
  grep -q "^PASS" "${work}/verilated.log" || status=1

  # four-state run
  if ! "${ROOT}/tools/sim4.sh" --top tb_fit -G FIT_LANES="${lanes}" -G VECTORS="\"${work}/vectors\"" \
      "${SOURCES[@]}" > "${work}/four_state.log" 2>&1; then
    status=1
  fi
  grep -E "fit bench|rror|PASS" "${work}/four_state.log" | head -20 || status=1
  grep -q "^PASS" "${work}/four_state.log" || status=1
done
exit ${status}
