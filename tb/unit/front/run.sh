#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : port_front unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${FRONT_RTL:-rtl/core}
out=${FRONT_OUT:-build/front/unit}
python3 tb/unit/front/front_test.py --rtl "$rtl" --out "$out" "$@"
