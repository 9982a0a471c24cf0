#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : capture path testbench with Icarus, three device timings
# ---------------------------------------------------------------------------
# Usage: tb/unit/hram/run.sh [CONFIG ...]   (RTL=dir for another rtl/shell)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl/shell}
out=${OUT:-$root/build/hram/tb}

# name, clock-to-data of the device in ps, fixed latency
configs=${*:-"late:4000:1 early:1500:1 variable:3000:0"}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done
mkdir -p "$out" || exit 1

sources="$root/tb/models/IDDRX1F.v $root/tb/models/ODDRX1F.v $root/tb/top/hyperram_model.v
         $rtl/capture_port.v $rtl/capture_dma.v $rtl/hram_controller.v $rtl/hram_phy.v
         $rtl/gray_fifo.v $rtl/sync_level.v"

failed=0
for config in $configs; do
    name=${config%%:*}
    rest=${config#*:}
    ckd=${rest%%:*}
    fixed=${rest#*:}
    log="$out/tb_hram_$name.log"
    if ! iverilog -g2005 -s tb_hram -P tb_hram.T_CKD="$ckd" -P tb_hram.FIXED="$fixed" \
            -o "$out/tb_hram_$name.vvp" $sources "$here/tb_hram.v" > "$log.build" 2>&1; then
        echo "FAIL $name (does not build, see $log.build)"
        failed=1
        continue
    fi
    timeout 1800 vvp -n "$out/tb_hram_$name.vvp" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS$' "$log" && ! grep -q 'FAIL' "$log"; then
        echo "PASS $name ($(grep -c 'offered' "$log") phases)"
    else
        echo "FAIL $name (status $status, see $log)"
        grep 'FAIL' "$log" | head -5
        failed=1
    fi
done
exit $failed
