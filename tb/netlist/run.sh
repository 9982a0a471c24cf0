#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : block RAM forms, RTL against the netlist and cell models
# ---------------------------------------------------------------------------
# usage: run.sh [--black-box]  (--black-box keeps Yosys' empty DP16KD)
set -uo pipefail
export TMPDIR=${TMPDIR:-/tmp}
cd "$(dirname "$0")/../.."

out=${RAM_FORMS_OUT:-build/netlist/ram_forms}
mkdir -p "$out"
for tool in yosys iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "tb_ram_forms: FAIL ($tool not found)"; exit 1; }
done
cells=$(dirname "$(command -v yosys)")/../share/yosys/ecp5
[ -f "$cells/cells_sim.v" ] || { echo "tb_ram_forms: FAIL (no $cells/cells_sim.v)"; exit 1; }

# ---------------------------------------------------------------------------
# synthesis, as in the netlist smoke test
# ---------------------------------------------------------------------------
if ! yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS tb/netlist/ram_forms.v rtl/core/flow_ram.v
    synth_ecp5 -nowidelut -top ram_forms
    rename ram_forms ram_forms_netlist
    write_verilog -noattr $out/ram_forms_netlist.v
" > /dev/null 2>&1; then
    echo "tb_ram_forms: FAIL (synthesis, see $out/synth.log)"
    exit 1
fi
# one block RAM per memory, or the check no longer covers the forms it names
blocks=$(grep -c "^  DP16KD #(" "$out/ram_forms_netlist.v")
if [ "$blocks" -ne 7 ]; then
    echo "tb_ram_forms: FAIL ($blocks DP16KD in the netlist, 7 expected)"
    exit 1
fi

# ---------------------------------------------------------------------------
# cell models, with or without the DP16KD black box
# ---------------------------------------------------------------------------
cp "$cells"/common_sim.vh "$cells"/ccu2c_sim.vh "$out"/
models=tb/models/DP16KD.v
if [ "${1:-}" = "--black-box" ]; then
    cp "$cells/cells_sim.v" "$out/cells_sim.v"
    models=
else
    awk '/^\(\* blackbox \*\)$/ { held = $0; next }
         held != "" && /^module DP16KD\(/ { skip = 1 }
         held != "" && !skip { print held }
         { held = "" }
         !skip { print }
         skip && /^endmodule/ { skip = 0 }' "$cells/cells_sim.v" > "$out/cells_sim.v"
fi

log=$out/tb_ram_forms.log
# shellcheck disable=SC2086
if ! iverilog -g2012 -Wno-timescale -DNO_INCLUDES -I "$out" -o "$out/tb_ram_forms" \
        tb/netlist/tb_ram_forms.v tb/netlist/ram_forms.v rtl/core/flow_ram.v \
        "$out/ram_forms_netlist.v" "$out/cells_sim.v" $models > "$log" 2>&1; then
    echo "tb_ram_forms: FAIL (compile, see $log)"
    exit 1
fi
timeout 600 vvp -n "$out/tb_ram_forms" >> "$log" 2>&1
grep -E "^(PASS|FAIL)" "$log" | head -n 11
if grep -q "^PASS tb_ram_forms" "$log" && ! grep -q "FAIL" "$log"; then
    exit 0
fi
exit 1
