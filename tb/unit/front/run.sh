#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : port_front and hit record unit testbenches
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${FRONT_RTL:-rtl/core}
out=${FRONT_OUT:-build/front/unit}
python3 tb/unit/front/front_test.py --rtl "$rtl" --out "$out" "$@"
python3 tb/unit/front/pf_hits_test.py --rtl "$rtl" --out "$out/pf_hits"
