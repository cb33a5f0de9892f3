#!/bin/bash
# Usage: tools/eqcheck_netlists.sh WORK GOLDEN CANDIDATE THREADS BUDGET_S
set -euo pipefail

work=$1
golden=$2
candidate=$3
threads=$4
budget=$5

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="'${cells}'"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  libraries+=", '${sram}/${macro}_slow_1p08V_125C.lib'"
done

rm -rf "${work}"
mkdir -p "${work}/in"
work=$(realpath "${work}")

# NETLISTS
# scan_out leaves both top modules' headers and its nets stay as wires: tie cells in the synthesized
# netlist, the chains' last nets in a layout's.
for side in golden candidate; do
  sed -E -e '/^module bsm ?\(/,/\);/{s/\<scan_out, *//;/^\s*$/d}' \
    -e 's/^(\s*)output (\[15:0\] )?scan_out;/\1wire \2scan_out;/' "${!side}" > "${work}/in/${side}.v"
done

# JOB
# Registers are free, since the layout copies clock gates per region and a copy has no partner when
# registers are paired. With scan_en held at 0 the chains and lockup latches are out of the
# function, and the spare flops drive nothing.
cat > "${work}/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: bsm
verilog_design2_top: bsm
liberty_files: [${libraries}]
mode: replace
clock: [clk, tck]
control_rule: off
constants: {scan_en: 0}
threads: ${threads}
budget_wall_s: ${budget}
report_json: report.json
log_file: eqcheck.log
EOF

cd "${work}"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v "search is at work" run.log | tail -5
echo "equivalence of the netlists exit ${status} (${work})"
exit ${status}
