#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# netlist_smoke.sh : top-level smoke case on the synthesized core netlist
# ---------------------------------------------------------------------------
# usage: netlist_smoke.sh [CASE [IMAGE]]  (tiny_rules, inline by default)
set -euo pipefail
cd "$(dirname "$0")/.."

case_name=${1:-tiny_rules}
image=${2:-inline}
case $image in
    inline) inline=1; out=${NETLIST_OUT:-build/netlist} ;;
    sensor) inline=0; out=${NETLIST_OUT:-build/netlist-sensor} ;;
    *)      echo "netlist smoke: FAIL (image $image is neither inline nor sensor)"; exit 1 ;;
esac
design=$out/design
jobs=${DYER_JOBS:-3}

for tool in yosys verilator python3 sha256sum; do
    command -v "$tool" > /dev/null || { echo "netlist smoke: FAIL ($tool not found)"; exit 1; }
done
cells=$(dirname "$(command -v yosys)")/../share/yosys/ecp5
[ -f "$cells/cells_sim.v" ] || { echo "netlist smoke: FAIL (no $cells/cells_sim.v)"; exit 1; }
[ -f tb/models/DP16KD.v ] || { echo "netlist smoke: FAIL (no tb/models/DP16KD.v)"; exit 1; }

export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

# block RAM forms of the core against the DP16KD model, a minute ahead of the long build
RAM_FORMS_OUT=$out/ram_forms tb/netlist/run.sh \
    || { echo "netlist smoke: FAIL (block RAM forms, see $out/ram_forms)"; exit 1; }
started=$(date +%s)

# ===========================================================================
# Synthesis, skipped while the core sources and Yosys are unchanged
# ===========================================================================
script="read_verilog -DSYNTHESIS $(ls rtl/core/*.v | tr '\n' ' ')
chparam -set INLINE $inline variant_core
synth_ecp5 -nowidelut -top variant_core
write_verilog -noattr $out/variant_core_netlist.v"

key=$( { yosys -V; echo "$script"; cat rtl/core/*.v; } | sha256sum | cut -d' ' -f1)
if [ -f "$out/variant_core_netlist.v" ] && [ "$(cat "$out/netlist.key" 2>/dev/null)" = "$key" ]; then
    echo "netlist smoke: netlist of these sources kept from an earlier run"
else
    rm -f "$out/netlist.key"
    yosys -q -l "$out/synth.log" -p "$script" > /dev/null 2>&1 \
        || { echo "netlist smoke: FAIL (synthesis, see $out/synth.log)"; exit 1; }
    echo "$key" > "$out/netlist.key"
fi
synthesized=$(date +%s)

# ===========================================================================
# Netlist with the cell models
# ===========================================================================
# The testbench finds modules by file name, so the netlist file also pulls in the cell models.
# The netlist uses no I/O cells and its TRELLIS_FF model is in common_sim.vh, so cells_ff.vh
# and cells_io.vh stay out. Verilator in Verilog-2005 mode rejects the models' $error in an
# unused generate branch, so the copy drops that line.
rm -rf "$design"
mkdir -p "$design"
cp "$cells"/common_sim.vh "$cells"/ccu2c_sim.vh "$design"/
sed -i '/\$error("unsupported COMB mode/d' "$design/common_sim.vh"

# Yosys has the DP16KD as an empty black box, which reads back zero. The copy drops it,
# so that the testbench takes the block RAM model in tb/models.
awk '/^\(\* blackbox \*\)$/ { held = $0; next }
     held != "" && /^module DP16KD\(/ { skip = 1 }
     held != "" && !skip { print held }
     { held = "" }
     !skip { print }
     skip && /^endmodule/ { skip = 0 }' "$cells/cells_sim.v" > "$design/cells_sim.v"
if grep -q "DP16KD" "$design/cells_sim.v"; then
    echo "netlist smoke: FAIL (DP16KD black box still in the cell models)"
    exit 1
fi

# dyer_top still passes INLINE, which the netlist has fixed.
{
    echo '`define NO_INCLUDES'
    echo '`include "cells_sim.v"'
    awk '{ print }
         /^module variant_core\(/ { header = 1 }
         header && /\);$/ { print "  parameter INLINE = " inline ";"; header = 0 }' inline=$inline \
        "$out/variant_core_netlist.v"
} > "$design/variant_core.v"

# ===========================================================================
# Build and run
# ===========================================================================
# The netlist build compiles about 30 MB of C++. At -O1 on DYER_JOBS jobs it takes about a
# third of the time of -Os, and the simulation runs about 1.6 times slower.
status=0
DYER_VERILATOR_FLAGS="-DTB_NETLIST --build-jobs $jobs --verilate-jobs $jobs -MAKEFLAGS OPT_FAST=-O1" \
    python3 tb/top/run_case.py "$case_name" --image-mode "$image" \
    --design "$design" rtl/shell rtl/top tb/models \
    --build-dir "$out/tb" --output "$out/run" > "$out/run.log" 2>&1 || status=1
finished=$(date +%s)

tail -n 5 "$out/run.log"
echo "netlist smoke: synthesis $((synthesized - started)) s, build and run $((finished - synthesized)) s"
if grep -q "ERROR dp16kd model" "$out/run.log" "$out/run/sim.log" 2>/dev/null; then
    echo "netlist smoke: FAIL (block RAM form outside the DP16KD model)"
    exit 1
fi
if [ $status -eq 0 ] && grep -q "PASS" "$out/run.log"; then
    echo "netlist smoke: pass ($case_name on the synthesized $image core)"
else
    echo "netlist smoke: FAIL ($case_name, see $out/run.log)"
    exit 1
fi
