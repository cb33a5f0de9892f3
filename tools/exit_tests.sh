#!/bin/bash
# Usage: tools/exit_tests.sh arm-entry|exit-sdf|exit-phase [fault]
# Exit 0 on PASS, 1 on FAIL. A run that cannot start or finish fails too.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${EXIT_SOURCE:-$root}
check=$1
variant=${2:-clean}
lanes=${FIT_LANES:-2}
database=${DATABASE:-$root/build/flow/L$lanes/results/ihp-sg13g2/bsm/base/6_final.odb}
chains=${CHAINS:-$root/build/handoff/bsm_scan_chains.txt}
corner=${SDF_CORNER:-slow}
delays=${EXIT_DELAYS:-sdf}
phases=${EXIT_PHASES:-40}
seconds=${SIM_SECONDS:-900}
threads=${SIM_THREADS:-4}
build=${EXIT_BUILD:-$root/build/exit_tests}
work=$build/$check-$variant
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
name=$check-sim
[ "$variant" = clean ] || name=$check-sim-$variant

verdict() {
  echo "$1 $name: $2"
  [ "$1" = PASS ]
  exit $?
}

case $check-$variant in
  arm-entry-clean | arm-entry-fault | exit-sdf-clean | exit-sdf-fault | exit-phase-clean | exit-phase-fault) ;;
  *) echo "usage: $0 arm-entry|exit-sdf|exit-phase [fault]"; exit 1 ;;
esac
case $delays in
  sdf | none) ;;
  *) verdict FAIL "EXIT_DELAYS is sdf or none, not $delays" ;;
esac
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# The SRAM models run in their FUNCTIONAL form in every run. Under SDF the simulator times the
# macros at their pins from the file.
simulate() {
  local log=$1
  shift
  timeout --kill-after=10 "$seconds" poppy sim +define+FUNCTIONAL --threads "$threads" --build-threads "$threads" \
    --seed "${SIM_SEED:-1}" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "stopped after $seconds s" >> "$log"
    status=124
  fi
  return $status
}

# ARM AGAINST TEST MODE AND BIST STARTS
# RTL bench. The fault copy ends the ARM's load with the limit update, without the load tail, as
# release 2.0 did, and must fail where the tracker sees test mode or the start in cycle 9 or 10.
if [ "$check" = arm-entry ]; then
  rtl=$source_root/rtl
  if [ "$variant" = fault ]; then
    mkdir -p "$work/src"
    cp -r "$source_root/rtl" "$work/src/"
    patch -s -p1 -d "$work/src" < "$source_root/tests/cases/load_tail_removed.patch" > "$work/patch.log" 2>&1 \
      || verdict FAIL "fault patch: $(tail -1 "$work/patch.log")"
    rtl=$work/src/rtl
  fi
  simulate "$work/sim.log" --top bsm_arm_entry_tb +notimingchecks "${models[@]}" "$rtl"/*.sv \
    "$source_root/tb/bsm_tb_pkg.sv" "$source_root/tests/unit/bsm_arm_entry_tb.sv"
  status=$?
  elapsed=$(( $(date +%s) - start ))
  grep -E "^(pass|FAIL|PASS) |error:" "$work/sim.log" | head -30
  [ $status -eq 124 ] && verdict FAIL "stopped after $seconds s, see $work/sim.log"
  if [ "$variant" = fault ]; then
    reported=1
    [ $status -ne 0 ] && grep -q "^FAIL arm-entry" "$work/sim.log" || reported=0
    for pattern in "SCAN_MODE in cycle 7: tracker cycle 9," "SCAN_MODE in cycle 8: tracker cycle 10," \
        "BIST start in cycle 5: tracker cycle 9," "BIST start in cycle 6: tracker cycle 10,"; do
      grep -q "^FAIL .*$pattern" "$work/sim.log" || reported=0
    done
    [ $reported -eq 1 ] && verdict PASS "the bench failed on the load without its tail, in cycles 9 and 10 ($elapsed s)"
    verdict FAIL "the bench did not fail on the load without its tail as expected ($elapsed s), see $work/sim.log"
  fi
  [ $status -eq 0 ] && grep -q "^PASS arm-entry" "$work/sim.log" && ! grep -q "^FAIL " "$work/sim.log" \
    && verdict PASS "$elapsed s"
  verdict FAIL "exit $status after $elapsed s, see $work/sim.log"
fi

# EXIT FROM SCAN MODE ON THE NETLIST
# The delays come from the routed database at one corner, with parasitics extracted by the layout
# tool, and the netlist is written beside them so that every instance name matches. Both netlist
# checks share one SDF, written again when the database is newer.
for input in "$database" "$chains"; do
  [ -s "$input" ] || verdict FAIL "missing $input"
done
sdf_dir=$build/sdf-$corner
if [ ! -s "$sdf_dir/bsm.sdf" ] || [ ! -s "$sdf_dir/bsm.v" ] || [ "$database" -nt "$sdf_dir/bsm.sdf" ] \
    || [ "$(cat "$sdf_dir/database" 2>/dev/null)" != "$database" ]; then
  rm -rf "$sdf_dir"
  mkdir -p "$sdf_dir"
  sdf_start=$(date +%s)
  (cd "$root" && CORNER=$corner DATABASE=$database SDF=$sdf_dir/bsm.sdf NETLIST=$sdf_dir/bsm.v \
    "${LAYOUT_TOOL:-laypnr}" -threads "$threads" -exit tools/write_sdf.tcl) > "$sdf_dir/write_sdf.log" 2>&1 \
    || verdict FAIL "SDF: $(tail -1 "$sdf_dir/write_sdf.log")"
  [ -s "$sdf_dir/bsm.sdf" ] && [ -s "$sdf_dir/bsm.v" ] || verdict FAIL "no SDF or netlist, see $sdf_dir/write_sdf.log"
  echo "$database" > "$sdf_dir/database"
  echo "SDF at the $corner corner written in $(( $(date +%s) - sdf_start )) s"
fi
netlist=$sdf_dir/bsm.v

python3 "$root/scripts/netlist_bench.py" --chains "$chains" --netlist "$netlist" --out "$work" \
  > "$work/bench.log" 2>&1 || verdict FAIL "bench includes: $(tail -1 "$work/bench.log")"

# FAULT COPY
# exit-sdf: the port gates take test_mode or the block's reset, which is the same logic but for
# the first edge under SCAN_MODE, and leaves the ports open for the reset tree's delay after the
# fall. exit-phase: the hold's synchroniser loses its second stage, so that the hold is one edge
# short except where the fall meets the first stage's setup time.
expected=()
if [ "$variant" = fault ]; then
  case $check in
    exit-sdf)
      fault=(--port-root)
      expected=("ports not closed" "ports closed again after")
      ;;
    exit-phase)
      fault=(--single-stage)
      expected=("pkt_in_tready rose after edge 3[34] after the fall")
      ;;
  esac
  python3 "$source_root/tests/netlist/exit_fault.py" "$netlist" "$work/bsm_fault.v" "${fault[@]}" > "$work/fault.log" 2>&1 \
    || verdict FAIL "fault copy: $(tail -1 "$work/fault.log")"
  cat "$work/fault.log"
  netlist=$work/bsm_fault.v
fi

# SIMULATION
timing=(-nospecify)
if [ "$delays" = sdf ]; then
  timing=(-sdf "max:exit_tb.u_dut=$sdf_dir/bsm.sdf" -tchk_report "$work/timing_checks.txt")
fi
run=(+exit=scan)
[ "$check" = exit-phase ] && run=(+exit=phases +phases="$phases")
read -ra extra <<< "${EXIT_PLUSARGS:-}"
run+=("${extra[@]}")
simulate "$work/sim.log" --top exit_tb "${timing[@]}" +incdir+"$source_root/tests/netlist" +incdir+"$work" \
  "$source_root/tb/bsm_tb_pkg.sv" "$source_root/tests/netlist/exit_tb.sv" "$netlist" "${models[@]}" "${run[@]}"
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "^\[sdf\]|^\[tchk\]|: t.* fell at |^(PASS|FAIL) |error:" "$work/sim.log" | cut -c1-400 | head -100
grep -E "^ERROR" "$work/sim.log" | head -5

# TIMING CHECKS
# The violations are reported, not turned into unknowns. test_mode reaches the synchronisers and,
# through the reset roots, every register's next state without a clk flop between, and the
# constraints bound it by one clk period with no hold check. A violation is expected only at the
# first edge after it changes, so every reference edge must lie within a period and the deepest
# clock insertion (3 ns) after a change that the bench logged.
if [ "$delays" = sdf ]; then
  [ -f "$work/timing_checks.txt" ] || verdict FAIL "no timing check report, see $work/sim.log"
  awk -F'\t' -v window=10812 '
    FNR == NR { if ($0 ~ /^test_mode (rose|fell) at /) { split($0, word, " "); changes[++count] = word[4] * 1000 }; next }
    FNR == 1 { next }
    {
      total++
      allowed = 0
      for (i = 1; i <= count; i++) {
        if ($5 >= changes[i] && $5 <= changes[i] + window) { allowed = 1 }
      }
      if (!allowed) { outside++; if (outside <= 5) { print "timing check outside a test_mode change: " $0 } }
    }
    END { printf "timing checks: %d violations, %d of them away from a change of test_mode\n", total, outside }
  ' "$work/sim.log" "$work/timing_checks.txt" > "$work/timing_checks.log"
  cat "$work/timing_checks.log"
  grep -q "timing checks: [0-9]* violations, 0 of them" "$work/timing_checks.log" \
    || timing_fault="timing check violations away from a change of test_mode"
fi

# VERDICT
# A fault run passes only when the bench ran to its end, failed, and named the fault.
[ $status -eq 124 ] && verdict FAIL "stopped after $seconds s, see $work/sim.log"
if [ "$delays" = sdf ] && ! grep -q "^\[sdf\] .*cells \([0-9]*\)/\1 matched" "$work/sim.log"; then
  verdict FAIL "the SDF did not annotate every cell, see $work/sim.log"
fi
if [ "$variant" = fault ]; then
  reported=1
  [ $status -ne 0 ] && grep -q "^FAIL " "$work/sim.log" || reported=0
  for pattern in "${expected[@]}"; do
    grep -qE "$pattern" "$work/sim.log" || reported=0
  done
  [ $reported -eq 1 ] && verdict PASS "the check failed on the fault copy as it should ($elapsed s)"
  verdict FAIL "the check did not report the fault as expected ($elapsed s), see $work/sim.log"
fi
[ -n "${timing_fault:-}" ] && verdict FAIL "$timing_fault ($elapsed s), see $work/timing_checks.log"
if [ $status -eq 0 ] && grep -q "^PASS " "$work/sim.log" && ! grep -q "^FAIL " "$work/sim.log"; then
  verdict PASS "$elapsed s"
fi
verdict FAIL "exit $status after $elapsed s, see $work/sim.log"
