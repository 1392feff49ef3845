#!/usr/bin/env bash
# ============================================================================
# synth.sh : synthesize one variant for the LFE5U-85F
# ============================================================================
set -euo pipefail
variant=$1
netlist=$2
case "$variant" in
    a) parameter=0 ;;
    b) parameter=1 ;;
    *) echo "synth.sh: unknown variant $variant"; exit 1 ;;
esac

mkdir -p "$(dirname "$netlist")"
report=${netlist%.json}

# The I/O cell primitives (BB, OFS1P3DX, OFS1P3BX, IFS1P3DX) are defined
# only in the simulation library, which is read as black boxes.
yosys -q -l "$report.log" \
    -p "read_verilog -lib +/ecp5/cells_sim.v" \
    -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/files.f --top tsa_top -G VARIANT=$parameter" \
    -p "synth_ecp5 -nowidelut -top tsa_top -json $netlist" \
    -p "tee -q -o $report.stat stat"
tail -n 30 "$report.stat"
