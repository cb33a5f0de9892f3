#!/bin/bash
# Usage: tests/netlist/run.sh scan|reset|bist|pulse [fault|stuck]
# Exit 0 on PASS, 1 on FAIL. A run that cannot start or finish fails too.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tests=${NETLIST_TESTS:-$root/tests/netlist}
check=$1
variant=${2:-clean}
lanes=${FIT_LANES:-2}
netlist=${NETLIST:-$root/build/flow/L$lanes/results/ihp-sg13g2/bsm/base/5_route.v}
chains=${CHAINS:-$root/build/handoff/bsm_scan_chains.txt}
seconds=${SIM_SECONDS:-300}
work=${SIMCHECKS_BUILD:-$root/build/simchecks}/$check-$variant
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
name=$check-sim
[ "$variant" = clean ] || name=$check-sim-$variant

verdict() {
  echo "$1 $name: $2"
  [ "$1" = PASS ]
  exit $?
}

case $check in
  scan | reset | bist | pulse) ;;
  *) echo "usage: $0 scan|reset|bist|pulse [fault|stuck]"; exit 1 ;;
esac
case $check-$variant in
  *-clean | *-fault | bist-stuck) ;;
  *) echo "no variant $variant of the $check check"; exit 1 ;;
esac
inputs=("$netlist" "$chains")
if [ "$check" = pulse ]; then
  # The fault copy of the pulse check is made from the netlist under check below, unless a whole
  # netlist without the scan-enable qualification is given.
  [ "$variant" = fault ] && [ -n "${FAULT_NETLIST:-}" ] && netlist=$FAULT_NETLIST
  bench=${BENCH_DIR:-$root/tb}
  inputs=("$netlist" "$bench/bsm_tb_pkg.sv" "$bench/bsm_tb.sv")
fi
for input in "${inputs[@]}"; do
  [ -s "$input" ] || verdict FAIL "missing $input"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# SCAN-ENABLE PULSES
# The bench's workload runs against two copies of the netlist, one of which sees scan_en pulses
# with SCAN_MODE not loaded. The first run has no pulse and must pass on any netlist. The fault
# variant passes when every other run fails and names the state bits and ports that differ. Its
# copy has every scan enable pin moved from the qualified enable onto the scan_en port.
if [ "$check" = pulse ]; then
  if [ "$variant" = fault ] && [ -z "${FAULT_NETLIST:-}" ]; then
    python3 "$root/scripts/scan_enable_fault.py" "$netlist" "$work/bsm_unqualified.v" > "$work/fault.log" 2>&1 \
      || verdict FAIL "fault copy: $(tail -1 "$work/fault.log")"
    cat "$work/fault.log"
    netlist=$work/bsm_unqualified.v
  fi
  python3 "$root/scripts/pulse_bench.py" --netlist "$netlist" --out "$work" > "$work/bench.log" 2>&1 \
    || verdict FAIL "pulse bench: $(tail -1 "$work/bench.log")"
  cat "$work/bench.log"
  sources=(
    "$bench/bsm_tb_pkg.sv"
    "$bench/bsm_tb.sv"
    "$tests/pulse_bsm.sv"
    "$work/bsm_netlist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  )
  runs=(
    "none:"
    "key:+scan_pulse_cycles=1 +scan_pulse_start=0"
    "after-key:+scan_pulse_cycles=1 +scan_pulse_start=1"
    "key-50:+scan_pulse_cycles=50 +scan_pulse_start=0"
    "treatment:+scan_pulse_cycles=1 +scan_pulse_start=1000 +scan_pulse_every=1000 +scan_pulse_count=13"
    "treatment-50:+scan_pulse_cycles=50 +scan_pulse_start=2500 +scan_pulse_every=2500 +scan_pulse_count=5"
  )
  # The runs go side by side on one thread each, which the simulator uses better than one run on many.
  for run in "${runs[@]}"; do
    run_name=${run%%:*}
    read -ra plusargs <<< "${run#*:}"
    while [ "$(jobs -rp | wc -l)" -ge "${SIM_THREADS:-4}" ]; do
      wait -n
    done
    (
      run_start=$(date +%s)
      SIM_THREADS=1 "$root/tools/sim_netlist.sh" "$work/$run_name.log" "$seconds" bsm_tb +incdir+"$work" \
        "${sources[@]}" +test=workload +fit_lanes="$lanes" "${plusargs[@]}"
      echo "$? $(( $(date +%s) - run_start ))" > "$work/$run_name.status"
    ) &
  done
  wait

  failed=0
  for run in "${runs[@]}"; do
    run_name=${run%%:*}
    log=$work/$run_name.log
    status=1
    run_time=0
    [ -s "$work/$run_name.status" ] && read -r status run_time < "$work/$run_name.status"
    ran=1
    [ $status -ne 124 ] && grep -q "^BENCH PASS" "$log" && grep -qE "^(PASS|FAIL) pulse" "$log" || ran=0
    passed=0
    [ $ran -eq 1 ] && [ $status -eq 0 ] && grep -q "^PASS pulse" "$log" && passed=1
    reported=0
    [ $ran -eq 1 ] && [ $status -ne 0 ] && grep -q "^FAIL pulse: first state difference at cycle [0-9]" "$log" \
      && grep -q "ports that differed:" "$log" && reported=1
    wanted=PASS
    [ "$variant" = fault ] && [ "$run_name" != none ] && wanted=FAIL
    if [ $ran -eq 0 ]; then
      result="did not run to its end (exit $status), see $log"
      failed=1
    elif [ $passed -eq 1 ]; then
      result=PASS
      [ $wanted = PASS ] || failed=1
    else
      result=FAIL
      [ $wanted = FAIL ] && [ $reported -eq 1 ] || failed=1
    fi
    echo "run $run_name: $result ($run_time s)"
    grep -E "^FAIL pulse|first state difference:|ports that differed:|ilk_active low" "$log" | sed 's/^/  /'
  done
  elapsed=$(( $(date +%s) - start ))
  if [ "$variant" = fault ]; then
    [ $failed -eq 0 ] && verdict PASS "every pulsed run failed on $netlist, the run without pulses passed ($elapsed s)"
    verdict FAIL "a pulsed run passed or did not name its differences, or the run without pulses failed, see $work"
  fi
  [ $failed -eq 0 ] && verdict PASS "${#runs[@]} runs, no state bit or port changed by scan_en ($elapsed s)"
  verdict FAIL "scan_en changed the design or a run did not finish ($elapsed s), see $work"
fi

# INCLUDES
python3 "$root/scripts/netlist_bench.py" --chains "$chains" --netlist "$netlist" --out "$work" \
  > "$work/bench.log" 2>&1 || verdict FAIL "bench includes: $(tail -1 "$work/bench.log")"

# FAULT COPY
# scan: two neighbouring flops of chain 7 swap their scan inputs, so the chain
# loses one flop. reset: the TAP's tdo register loses its reset. bist: one
# calibration macro's A_MEN is tied high, so it is accessed beside A_BIST_EN.
expected=()
unexpected=""
if [ "$variant" = fault ]; then
  case $check in
    scan)
      mapfile -t flops < <(awk -F'\t' '$1 == "7" && ($2 == "300" || $2 == "301") && $3 == "flop" {print $4}' "$chains")
      [ ${#flops[@]} -eq 2 ] || verdict FAIL "chain 7 has no flops at positions 300 and 301"
      fault=(--swap-scan-inputs "${flops[@]}")
      expected=("chain 7, shift cycle")
      ;;
    reset)
      fault=(--reset-off tdo)
      expected=("tdo [xz]")
      ;;
    bist)
      fault=(--tie 'g_stream[2].u_correction/u_calibration/g_256x32.u_sram/u_macro' A_MEN "1'b1")
      expected=("g_stream\[2\]\.u_correction.*with access")
      ;;
  esac
  python3 "$root/scripts/netlist_fault.py" "$netlist" "$work/bsm_fault.v" "${fault[@]}" > "$work/fault.log" 2>&1 \
    || verdict FAIL "fault copy: $(tail -1 "$work/fault.log")"
  cat "$work/fault.log"
  netlist=$work/bsm_fault.v
fi

# STUCK BIT
# A copy of the 512x64 model writes bit 15 of word 300 as 1, so the plan and both
# histories must fail and no other macro.
sram512=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
if [ "$variant" = stuck ]; then
  write='memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX);'
  stuck="memory[ADDR_MUX] <= (memory[ADDR_MUX] \\& ~BM_MUX) | (DIN_MUX \\& BM_MUX) | ((ADDR_MUX == 300) ? 16'h8000 : 0);"
  sed -e "s/module SRAM_1P_behavioral_bm_bist/&_stuck/" -e "s/$write/$stuck/" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/stuck_core.v"
  sed -e 's/SRAM_1P_behavioral_bm_bist #/SRAM_1P_behavioral_bm_bist_stuck #/' "$sram512" > "$work/stuck_512x64.v"
  grep -q "ADDR_MUX == 300" "$work/stuck_core.v" && grep -q "bist_stuck #" "$work/stuck_512x64.v" \
    || verdict FAIL "stuck-bit model copy"
  sram512=$work/stuck_512x64.v
  expected=("fail bit of macro 14 is 1" "fail bit of macro 15 is 1" "fail bit of macro 16 is 1")
  unexpected="fail bit of macro ([0-9]|1[0-3]) "
fi

# SIMULATION
sources=(
  "$tests/probes.sv"
  "$tests/${check}_tb.sv"
  "$netlist"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram512"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
[ "$variant" = stuck ] && sources+=("$work/stuck_core.v")
"$root/tools/sim_netlist.sh" "$work/sim.log" "$seconds" "${check}_tb" +incdir+"$tests" +incdir+"$work" \
  "${sources[@]}"
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "^(PASS|FAIL) |^ERROR|^Error|error:" "$work/sim.log" | head -20

# VERDICT
# A fault run passes only when the bench ran to its end, failed, and named the fault.
if [ $status -eq 124 ]; then
  verdict FAIL "stopped after $seconds s, see $work/sim.log"
fi
if [ "$variant" != clean ]; then
  reported=1
  [ $status -ne 0 ] && grep -q "^FAIL " "$work/sim.log" || reported=0
  for pattern in "${expected[@]}"; do
    grep -qE "$pattern" "$work/sim.log" || reported=0
  done
  [ -n "$unexpected" ] && grep -qE "$unexpected" "$work/sim.log" && reported=0
  [ $reported -eq 1 ] && verdict PASS "the check failed on the fault copy as it should ($elapsed s)"
  verdict FAIL "the check did not report the fault as expected ($elapsed s), see $work/sim.log"
fi
if [ $status -eq 0 ] && grep -q "^PASS " "$work/sim.log" && ! grep -q "^FAIL " "$work/sim.log"; then
  verdict PASS "$elapsed s"
fi
verdict FAIL "exit $status after $elapsed s, see $work/sim.log"
