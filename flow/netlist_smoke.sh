#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# netlist_smoke.sh : top-level smoke case on the synthesized core netlist
# ---------------------------------------------------------------------------
# usage: netlist_smoke.sh [CASE]  (tiny_rules by default)
set -euo pipefail
cd "$(dirname "$0")/.."

case_name=${1:-tiny_rules}
out=${NETLIST_OUT:-build/netlist}
design=$out/design

for tool in yosys verilator python3; do
    command -v "$tool" > /dev/null || { echo "netlist smoke: FAIL ($tool not found)"; exit 1; }
done
cells=$(dirname "$(command -v yosys)")/../share/yosys/ecp5
[ -f "$cells/cells_sim.v" ] || { echo "netlist smoke: FAIL (no $cells/cells_sim.v)"; exit 1; }

rm -rf "$out"
mkdir -p "$design"
started=$(date +%s)

# core netlist, the shell and top stay RTL
yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS $(ls rtl/core/*.v | tr '\n' ' ')
    chparam -set INLINE 1 variant_core
    synth_ecp5 -nowidelut -top variant_core
    write_verilog -noattr $out/variant_core_netlist.v
" > /dev/null 2>&1 || { echo "netlist smoke: FAIL (synthesis, see $out/synth.log)"; exit 1; }

# The testbench finds modules by file name, so the netlist file also pulls in the cell models.
# The netlist uses no I/O or Lattice flip-flop cells, so their models stay out. Verilator in
# Verilog-2005 mode rejects the models' $error in an unused generate branch, so the copy
# drops that line.
cp "$cells"/cells_sim.v "$cells"/common_sim.vh "$cells"/ccu2c_sim.vh "$design"/
sed -i '/\$error("unsupported COMB mode/d' "$design/common_sim.vh"
# dyer_top still passes INLINE, which the netlist has fixed at 1.
{
    echo '`define NO_INCLUDES'
    echo '`include "cells_sim.v"'
    awk '{ print }
         /^module variant_core\(/ { header = 1 }
         header && /\);$/ { print "  parameter INLINE = 1;"; header = 0 }' \
        "$out/variant_core_netlist.v"
} > "$design/variant_core.v"
synthesized=$(date +%s)

status=0
python3 tb/top/run_case.py "$case_name" --design "$design" rtl/shell rtl/top tb/models \
    --build-dir "$out/tb" --output "$out/run" > "$out/run.log" 2>&1 || status=1
finished=$(date +%s)

tail -n 5 "$out/run.log"
echo "netlist smoke: synthesis $((synthesized - started)) s, build and run $((finished - synthesized)) s"
if [ $status -eq 0 ] && grep -q "PASS" "$out/run.log"; then
    echo "netlist smoke: pass ($case_name on the synthesized core)"
else
    echo "netlist smoke: FAIL ($case_name, see $out/run.log)"
    exit 1
fi
