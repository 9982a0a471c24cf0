#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# synth.sh : synthesize the shell once, then join each image
# ---------------------------------------------------------------------------
# usage: synth.sh shell [outdir]
#        synth.sh inline|sensor [outdir]   (needs outdir/shell.json)
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?usage: synth.sh shell|inline|sensor [outdir]}
out=${2:-build/synth}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

shell_sources=$(ls rtl/shell/*.v | sort | tr '\n' ' ')
core_sources=$(ls rtl/core/*.v | sort | tr '\n' ' ')

# ===========================================================================
# Shell, identical in both images
# ===========================================================================
if [ "$image" = shell ]; then
    yosys -q -l "$out/shell-synth.log" -p "
        read_verilog -DSYNTHESIS $shell_sources
        hierarchy -top dyer_shell
        synth_ecp5 -nowidelut -top dyer_shell
        tee -o $out/shell-stat.txt stat
        write_json -selected $out/shell.json
    "
    python3 flow/synth_log_check.py "$out/shell-synth.log"
    python3 flow/synth_report.py "$out/shell-stat.txt" dyer_shell > "$out/shell-util.txt"
    cat "$out/shell-util.txt"
    exit 0
fi

case "$image" in
    inline) inline=1 ;;
    sensor) inline=0 ;;
    *) echo "unknown image $image"; exit 1 ;;
esac
[ -s "$out/shell.json" ] || { echo "$out/shell.json missing: run synth.sh shell $out first"; exit 1; }

# ===========================================================================
# Variant region
# ===========================================================================
yosys -q -l "$out/$image-variant-synth.log" -p "
    read_verilog -DSYNTHESIS $core_sources
    chparam -set INLINE $inline variant_core
    synth_ecp5 -nowidelut -top variant_core
    tee -o $out/$image-variant-stat.txt stat
    write_json -selected $out/$image-variant.json
"
python3 flow/synth_log_check.py "$out/$image-variant-synth.log"

# ===========================================================================
# Join, without optimisation across the boundary
# ===========================================================================
yosys -q -l "$out/$image-synth.log" -p "
    read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
    read_json $out/shell.json
    read_json $out/$image-variant.json
    read_verilog -DSYNTHESIS rtl/top/dyer_top.v
    chparam -set INLINE $inline dyer_top
    setparam -unset INLINE dyer_top/core
    hierarchy -check -top dyer_top
    flatten
    tee -o $out/$image-stat.txt stat
    write_json -selected $out/$image.json
"
python3 flow/synth_log_check.py "$out/$image-synth.log"
python3 flow/synth_report.py "$out/$image-stat.txt" > "$out/$image-util.txt"
cat "$out/$image-util.txt"
