#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : frame store, release, capture, alert and register testbenches
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."

out="${STORE_OUT:-build/store/unit}"
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "FAIL: vvp not found"; exit 1; }

core="${STORE_RTL:-rtl/core}"
declare -A sources=(
    [tb_frame_store]="$core/frame_store.v"
    [tb_release]="$core/frame_store.v $core/release_queue.v $core/release_tx.v $core/release_results.v"
    [tb_capture]="$core/frame_store.v $core/release_queue.v $core/capture_writer.v"
    [tb_alert]="$core/alert_collector.v $core/alert_fifo.v"
    [tb_alert_abandon]="$core/alert_collector.v $core/alert_fifo.v $core/abandon_horizon.v"
    [tb_regs]="$core/regs.v $core/counters.v"
    [tb_core]="$(ls "$core"/*.v | tr '\n' ' ')"
    [tb_abandon]="$(ls "$core"/*.v | tr '\n' ' ')"
)

benches=${*:-tb_frame_store tb_release tb_capture tb_alert tb_alert_abandon tb_regs tb_core tb_abandon}

status=0
for bench in $benches; do
    if [ -z "${sources[$bench]:-}" ]; then
        echo "$bench: FAIL (no such testbench)"
        status=1
        continue
    fi
    log="$out/$bench.log"
    # shellcheck disable=SC2086
    if ! iverilog -g2005 -Wno-timescale -o "$out/$bench" "tb/unit/store/$bench.v" ${sources[$bench]} > "$log" 2>&1; then
        echo "$bench: FAIL (compile, see $log)"
        status=1
        continue
    fi
    timeout 600 vvp -n "$out/$bench" >> "$log" 2>&1
    if grep -q "^PASS $bench" "$log" && ! grep -q "FAIL" "$log"; then
        echo "$bench: pass"
    else
        echo "$bench: FAIL (see $log)"
        grep "FAIL" "$log" | head -n 10
        status=1
    fi
done
exit $status
