#!/bin/bash
# Usage: tools/sim_netlist.sh LOG SECONDS TOP [simulator options] FILES...   (exit 124 after SECONDS)
set -uo pipefail
log=$1
seconds=$2
top=$3
shift 3

# The cell models run without their specify blocks, and the SRAM models in their
# FUNCTIONAL form, whose core sees the pins directly rather than the timing
# checks' delayed copies.
timeout --kill-after=10 "$seconds" poppy sim --top "$top" -nospecify +define+FUNCTIONAL \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "stopped after ${seconds} s" >> "$log"
  status=124
fi
exit $status
