#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lint.sh : Verilator lint of both images
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

sources="rtl/top/dyer_top.v $(ls rtl/shell/*.v rtl/core/*.v | sort | tr '\n' ' ')"
models=$(ls tb/models/*.v 2>/dev/null | sort | tr '\n' ' ')
[ -n "$models" ] || { echo "lint: no primitive models in tb/models"; exit 1; }

status=0
for inline in 1 0; do
    if verilator --lint-only -Wall --timing -Wno-MULTITOP --timescale 1ns/1ps --top-module dyer_top -GINLINE=$inline \
        -Itb/models flow/lint.vlt $sources $models; then
        echo "lint INLINE=$inline: clean"
    else
        echo "lint INLINE=$inline: FAIL"
        status=1
    fi
done
exit $status
