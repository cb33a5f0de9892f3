#!/bin/bash
# Usage: tools/eqcheck.sh WORK NETLIST STAGES FIT_LANES THREADS BUDGET_S RTL...
set -euo pipefail

work=$1
netlist=$2
stages=$3
fit_lanes=$4
threads=$5
budget=$6
shift 6
sources=()
for source in "$@"; do
  sources+=("$(realpath "${source}")")
done

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macro_libs=()
libraries="'${cells}'"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  macro_libs+=(--lib "${sram}/${macro}_slow_1p08V_125C.lib")
  libraries+=", '${sram}/${macro}_slow_1p08V_125C.lib'"
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
rm -rf "${work}"
mkdir -p "${work}/in"
work=$(realpath "${work}")

# REFERENCE
# The RTL ties scan_out low until the chains are stitched, so the port is compared on neither side.
gatesyn ref --top bsm -G "FIT_LANES=${fit_lanes}" --lib "${cells}" "${macro_libs[@]}" \
  --ignore-assertions --remove-port scan_out --findings "${work}/findings.txt" \
  -o "${work}/in/ref.v" "${sources[@]}" > "${work}/ref.log" 2>&1 \
  || { tail -20 "${work}/ref.log"; exit 1; }

# CANDIDATE
# The port leaves the top module's header and its nets stay as wires: the chains' last nets in a
# layout's netlist, tie cells in the synthesized one.
sed -E -e '/^module bsm ?\(/,/\);/{s/\<scan_out, *//;/^\s*$/d}' \
  -e 's/^(\s*)output (\[15:0\] )?scan_out;/\1wire \2scan_out;/' "${netlist}" > "${work}/in/net.v"
cp -rL "${stages}" "${work}/in/stages"

# JOB
# With scan_en held at 0 the chains are out of the function. Two clocks need control_rule off,
# so glitches and crossings are left to sign-off's own checks.
cat > "${work}/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: bsm
verilog_design2_top: bsm
liberty_files: [${libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, tck]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${threads}
budget_wall_s: ${budget}
report_json: report.json
log_file: eqcheck.log
EOF

cd "${work}"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v "search is at work" run.log | tail -5
echo "equivalence with the RTL exit ${status} (${work})"
exit ${status}
