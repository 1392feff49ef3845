#!/usr/bin/env bash
# ============================================================================
# full.sh : full-size results of both variants from committed files
# ============================================================================
set -euo pipefail
export TMPDIR=/tmp
mkdir -p build/full
status=0

# ---------------------------------------------------------------- synthesis
make -j2 synth-a synth-b

# ---------------------------------------------------------------- place and route
# nextpnr runs on one core, so the eight builds run side by side.
for variant in a b; do
    for seed in 1 2 3 4; do
        ( flow/pnr.sh "$variant" "$seed" > "build/full/pnr_${variant}_s$seed.txt" 2>&1
          echo $? > "build/full/pnr_${variant}_s$seed.rc" ) &
    done
done

# ---------------------------------------------------------------- long runs
# Full-length cases, run three at a time beside the place and route. Each
# takes 20 minutes to a few hours of simulation.
long=build/model/full
python3 -m model.gen rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop \
    overload_sustained fwd_line_rate_b flows_4096 churn_3000 swap_full_table --out "$long"
python3 tb/run.py --variant A --jobs 3 --cases-dir "$long" \
    rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop \
    > build/full/long_rate.txt 2>&1 || status=1
python3 tb/run.py --variant both --jobs 3 --cases-dir "$long" \
    overload_sustained flows_4096 churn_3000 swap_full_table \
    > build/full/long_flows.txt 2>&1 || status=1
python3 tb/run.py --variant B --cases-dir "$long" fwd_line_rate_b \
    > build/full/long_forward.txt 2>&1 || status=1
for case in rate_256b_5hop rate_448b_8hop parity_448b_8hop; do
    python3 tools/bank_load.py "$long/$case" "build/tb/run/$case" || status=1
done > build/full/bank_load.txt

# ---------------------------------------------------------------- coverage, netlist, four-state
for variant in A B; do
    python3 tb/run.py --variant "$variant" --jobs 3 --coverage \
        > "build/full/coverage_$variant.txt" 2>&1 || status=1
    rm -rf "build/tb/coverage_$variant"
    cp -r build/tb/coverage "build/tb/coverage_$variant"
done
python3 tb/run.py --variant both --netlist > build/full/netlist.txt 2>&1 || status=1
python3 tb/run.py --variant both --icarus > build/full/icarus.txt 2>&1 || status=1

wait
for variant in a b; do
    for seed in 1 2 3 4; do
        [ "$(cat "build/full/pnr_${variant}_s$seed.rc")" = 0 ] || status=1
    done
done
python3 tools/pnr_table.py > build/full/pnr_table.md || status=1

# ---------------------------------------------------------------- pictures and flash image
for variant in a b; do
    if [ -f "build/pnr/${variant}_s1/placement.csv" ]; then
        python3 tools/placement_png.py "build/pnr/${variant}_s1/placement.csv" "build/full/placement_$variant.png"
    fi
done
# Variant A is the golden image behind the jump header at address 0 and
# variant B the primary at 8 MB. ecpmulti --golden aborts and writes no jump,
# so tools/multiboot.py builds the image. USERCODE is 0x7E1A0000 for A and
# 0x7E1A0001 for B, given in decimal because ecppack takes no hex there.
if [ -f build/pnr/a_s1/design.config ] && [ -f build/pnr/b_s1/design.config ]; then
    ecppack --compress --bootaddr 0x800000 --usercode 2115633152 \
        build/pnr/a_s1/design.config build/full/golden_a.bit
    ecppack --compress --bootaddr 0x000000 --usercode 2115633153 \
        build/pnr/b_s1/design.config build/full/primary_b.bit
    python3 tools/multiboot.py --golden build/full/golden_a.bit \
        --primary build/full/primary_b.bit --primary-address 0x800000 \
        --output build/full/flash.bin
    python3 tools/check_flash.py build/full/flash.bin --golden build/full/golden_a.bit \
        --primary build/full/primary_b.bit > build/full/check_flash.txt || status=1
else
    echo "full: a routed configuration is missing, no flash image"
    status=1
fi

exit $status
