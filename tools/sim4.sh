#!/bin/bash
# Usage: tools/sim4.sh [simulator options] FILES...   (four-state; non-zero exit on an error)
set -euo pipefail
exec poppy sim "$@"
