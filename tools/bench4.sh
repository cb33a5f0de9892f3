#!/bin/bash
# Usage: tools/bench4.sh BUILD_DIR [RUN ...]   runs the top-level bench in the four-state simulator
set -euo pipefail
build=$1
shift
mkdir -p "${build}"
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
python3 - "${build}/files.f" "${kit}" <<'PY'
import json, sys
design = json.load(open("design.json"))
kit = sys.argv[2]
models = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x32", "256x48", "512x64")]
models += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
with open(sys.argv[1], "w") as handle:
    handle.write("+define+FUNCTIONAL\n")
    for name in models + design["files"] + design["bench"]["files"]:
        handle.write(name + "\n")
with open(sys.argv[1] + ".runs", "w") as handle:
    for run in design["bench"]["plusargs"]:
        handle.write(run + "\n")
PY
status=0
while read -r run; do
  name=$(echo "${run}" | tr ' +=,' '____')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx -- "$(echo "${run}" | sed 's/^+test=\([^ ]*\).*/\1/')"; then
    continue
  fi
  if timeout 300 poppy sim -f "${build}/files.f" --top bsm_tb +notimingchecks ${run} +period_ns=7.8125 \
      > "${build}/${name}.log" 2>&1 && [ "$(grep -v '^\s*$' "${build}/${name}.log" | grep -c 'BENCH FAIL')" = 0 ] \
      && grep -q '^BENCH PASS' "${build}/${name}.log"; then
    echo "four-state ${run}: PASS"
  else
    echo "four-state ${run}: FAIL (${build}/${name}.log)"
    status=1
  fi
done < "${build}/files.f.runs"
exit ${status}
