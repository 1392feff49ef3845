#!/usr/bin/env bash
# ============================================================================
# full.sh : full-size results of both variants from committed files
# ============================================================================
# The protocol models run first, beside synthesis. Then three groups run
# side by side, so that the whole set ends in about three hours on a machine
# of 15 cores:
#   - the eight place and route builds (one core each, time-limited),
#   - the eight long flow-table and overload runs (one core each, up to
#     about 2.5 hours of simulation),
#   - everything else, one step after the other at low priority, so that it
#     takes only the cores the first two groups leave.
# Every step writes its output to build/full/ and its exit status to a .rc
# file there; the script fails when any step fails or is missing.
set -uo pipefail
export TMPDIR=/tmp
OUT=build/full
LONG=build/model/full
rm -rf "$OUT"
mkdir -p "$OUT"

# step <name> <command...> : run a command, log it and keep its exit status
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$OUT/$name.txt" 2>&1
    local rc=$?
    echo "$rc" > "$OUT/$name.rc"
    echo "full: $name ended with status $rc after $((SECONDS - start)) s"
}

echo "full: commit $(git rev-parse HEAD 2>/dev/null || echo unknown), started $(date -u +%FT%TZ)"

# ---------------------------------------------------------------- models, synthesis and cases
# The protocol models run with the time limit of make model (300 s) beside
# synthesis, which takes two cores, and before the builds and long runs
# load every core, so that the limit measures the model and not the load.
step model make model &
model_job=$!
step synth make -j2 synth-a synth-b
step gen python3 -m model.gen rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop \
    overload_sustained fwd_line_rate_b flows_4096 churn_3000 swap_full_table --out "$LONG"

wait "$model_job"

# ---------------------------------------------------------------- place and route
# nextpnr runs on one core, so the eight builds run side by side.
for variant in a b; do
    for seed in 1 2 3 4; do
        step "pnr_${variant}_s$seed" flow/pnr.sh "$variant" "$seed" &
    done
done

# ---------------------------------------------------------------- long runs
# The flow-table and overload cases of both variants, all at once. The
# longest, churn_3000 and swap_full_table of variant B, simulate for about
# two and a half hours.
step long_flows python3 tb/run.py --variant both --jobs 8 --wall-timeout 20000 --cases-dir "$LONG" \
    overload_sustained flows_4096 churn_3000 swap_full_table &

# ---------------------------------------------------------------- the rest, at low priority
# The define TSA_BUILD_TAG only gives a build its own folder, because the
# long runs above build the same variant and clear span.
(
    step short nice -n 19 python3 tb/run.py --variant both --jobs 4 --misses tests/known_misses.txt
    step long_rate nice -n 19 python3 tb/run.py --variant A --jobs 4 --wall-timeout 20000 \
        --define TSA_BUILD_TAG=rate --cases-dir "$LONG" \
        rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop
    step long_forward nice -n 19 python3 tb/run.py --variant B --wall-timeout 20000 \
        --define TSA_BUILD_TAG=forward --cases-dir "$LONG" fwd_line_rate_b
    for variant in A B; do
        step "coverage_$variant" nice -n 19 python3 tb/run.py --variant "$variant" --jobs 4 --coverage \
            --misses tests/known_misses.txt
        rm -rf "build/tb/coverage_$variant"
        cp -r build/tb/coverage "build/tb/coverage_$variant"
    done
    step netlist nice -n 19 python3 tb/run.py --variant both --netlist
    step icarus nice -n 19 python3 tb/run.py --variant both --icarus
    step mutants_host nice -n 19 sh tb/unit/host/mutants.sh
    step mutants_forward nice -n 19 bash tb/unit/forward/mutants.sh
    step mutants_flow nice -n 19 sh tb/unit/flow/mutants.sh
    step replay make replay
) &

wait

# ---------------------------------------------------------------- bank load
{
    for case in rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop; do
        python3 tools/bank_load.py "$LONG/$case" "build/tb/run/$case" || exit 1
    done
    for variant in A B; do
        python3 tools/bank_load.py --bursts --variant "$variant" "$LONG/swap_full_table" \
            "build/tb/run/swap_full_table_$variant" || exit 1
    done
} > "$OUT/bank_load.txt" 2>&1
echo $? > "$OUT/bank_load.rc"

# ---------------------------------------------------------------- table, pictures and flash image
step pnr_table python3 tools/pnr_table.py
for variant in a b; do
    step "placement_$variant" python3 tools/placement_png.py "build/pnr/${variant}_s1/placement.csv" \
        "$OUT/placement_$variant.png"
done
# Variant A is the golden image behind the jump header at address 0 and
# variant B the primary at 8 MB. ecpmulti --golden aborts and writes no jump,
# so tools/multiboot.py builds the image. USERCODE is 0x7E1A0000 for A and
# 0x7E1A0001 for B, given in decimal because ecppack takes no hex there.
step pack_a ecppack --compress --bootaddr 0x800000 --usercode 2115633152 \
    build/pnr/a_s1/design.config "$OUT/golden_a.bit"
step pack_b ecppack --compress --bootaddr 0x000000 --usercode 2115633153 \
    build/pnr/b_s1/design.config "$OUT/primary_b.bit"
step multiboot python3 tools/multiboot.py --golden "$OUT/golden_a.bit" \
    --primary "$OUT/primary_b.bit" --primary-address 0x800000 --output "$OUT/flash.bin"
step check_flash python3 tools/check_flash.py "$OUT/flash.bin" --golden "$OUT/golden_a.bit" \
    --primary "$OUT/primary_b.bit"

# ---------------------------------------------------------------- verdict
# Every step listed here must have left a status of 0.
status=0
expected="synth gen short long_flows long_rate long_forward coverage_A coverage_B netlist icarus model
          bank_load pnr_table placement_a placement_b pack_a pack_b multiboot check_flash"
expected="$expected mutants_host mutants_forward mutants_flow"
expected="$expected replay"
for variant in a b; do
    for seed in 1 2 3 4; do
        expected="$expected pnr_${variant}_s$seed"
    done
done
for name in $expected; do
    if [ ! -f "$OUT/$name.rc" ]; then
        echo "full: FAIL $name: no status, the step did not run"
        status=1
    elif [ "$(cat "$OUT/$name.rc")" != 0 ]; then
        echo "full: FAIL $name: status $(cat "$OUT/$name.rc"), see $OUT/$name.txt"
        status=1
    else
        echo "full: pass $name"
    fi
done
echo "full: ended $(date -u +%FT%TZ) with status $status"
exit $status
