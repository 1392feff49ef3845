#!/usr/bin/env bash
# ============================================================================
# ooc.sh : place and route one unit alone, out of context
# ============================================================================
set -euo pipefail
unit=$1
seed=${2:-1}

# ---------------------------------------------------------------- units
# Each clock is given as port=MHz, a third above its clock in the chip.
# nextpnr names the receive clock of mac_port after its copy rx_clk_out.
# clk_sram of sram_bank is left out, because it clocks only the ODDRX1F of
# the SRAM clock pin and nextpnr reports no path for it. pins is a sed
# script that picks the unit's I/O cell pins from the pin plan and renames
# them to the unit's ports.
top=$unit
parameters=""
pins=""
case "$unit" in
    parser)             files="rtl/parser_fifo.sv rtl/parser.sv"
                        clocks="clk=120" ;;
    hop_lane)           files="rtl/hop_lane.sv"
                        clocks="clk=120" ;;
    lane_event_arbiter) files="rtl/lane_event_arbiter.sv"
                        clocks="clk=120" ;;
    rmw_arbiter)        files="rtl/rmw_arbiter.sv"
                        clocks="clk=120" ;;
    update_engine)      files="rtl/update_engine.sv"
                        clocks="clk=120" ;;
    engine_path)        files="rtl/rmw_arbiter.sv rtl/update_engine.sv flow/engine_path.sv"
                        clocks="clk=120" ;;
    sram_ctrl)          files="rtl/sram_ctrl.sv"
                        clocks="clk=120" ;;
    sram_bank)          files="rtl/update_engine.sv rtl/sram_ctrl.sv rtl/sram_io.sv rtl/sram_bank.sv"
                        clocks="clk_core=120"
                        pins='s/"sram_a_/"sram_/p' ;;
    flow_table)         files="rtl/flow_table_ram.sv rtl/flow_table.sv"
                        clocks="clk=120" ;;
    tracker_array)      files="rtl/tracker_heap.sv rtl/tracker_array.sv"
                        clocks="clk=120" ;;
    host_top)           files="rtl/shell/sync_bit.sv rtl/shell/async_fifo.sv rtl/host/usb_fifo_phy.sv
                               rtl/host/usb_bridge.sv rtl/host/register_file.sv rtl/host/counter_block.sv
                               rtl/host/epoch_ctrl.sv rtl/host/readout_engine.sv rtl/host/mdio_master.sv
                               rtl/host/led_driver.sv rtl/host/host_top.sv"
                        clocks="clk_core=120 usb_clk=80"
                        pins='/"usb_\(data\[[0-7]\]\|rxf_n\|txe_n\|rd_n\|wr_n\|oe_n\)"/p; /"mdio"/p' ;;
    mac_port)           files="rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv rtl/shell/async_fifo.sv
                               rtl/shell/mac_rx.sv rtl/shell/rx_clock_monitor.sv rtl/shell/mac_port.sv"
                        parameters="-G RX_DELAY=6"
                        clocks="rx_clk_out=166 clk=120"
                        pins='s/"rgmii_rx_ctl\[0\]"/"rgmii_rx_ctl"/p; /"rgmii_rxd\[[0-3]\]"/p' ;;
    rgmii_tx)           files="rtl/shell/rgmii_tx.sv"
                        parameters="-G IFG_BYTES=7"
                        clocks="clk=166"
                        pins='s/"rgmii_\(txc\|tx_ctl\)\[0\]"/"rgmii_\1"/p; /"rgmii_txd\[[0-3]\]"/p' ;;
    forward_unit)       files="rtl/shell/sync_bit.sv rtl/shell/async_fifo.sv rtl/forward_rx.sv
                               rtl/forward_tx.sv rtl/forward_unit.sv"
                        clocks="rx_clk=166 tx_clk=166" ;;
    *) echo "ooc: unknown unit $unit"; exit 1 ;;
esac

files=$(echo $files)
run=build/ooc/${unit}_s$seed
rm -rf "$run"
mkdir -p "$run"

# ---------------------------------------------------------------- constraints
# Clocks stay top-level ports and only the I/O cell pins get pads, because a
# pad in front of a clock would move its FREQUENCY onto the pad side.
lpf=$run/unit.lpf
for clock in $clocks; do
    echo "FREQUENCY PORT \"${clock%=*}\" ${clock#*=} MHZ;"
done > "$lpf"
pads=""
if [ -n "$pins" ]; then
    grep -E '^(LOCATE|IOBUF)' constraints/tsa.lpf | sed -n "$pins" >> "$lpf"
    pads=$(sed -n 's/^LOCATE COMP "\([^"[]*\).*/w:\1/p' "$lpf" | sort -u | tr '\n' ' ')
fi
located=$(grep -c '^LOCATE' "$lpf" || true)

# ---------------------------------------------------------------- synthesis
padding=""
if [ -n "$pads" ]; then
    padding="hierarchy -top $top; proc; flatten; tribuf"
    padding+="; iopadmap -bits -inpad IB O:I -outpad OB I:O -toutpad OBZ ~T:I:O -tinoutpad BB ~T:O:I:B $pads"
fi
if ! yosys -q -l "$run/synth.log" \
    -p "read_verilog -lib +/ecp5/cells_sim.v" \
    -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v rtl/tsa_pkg.sv $files --top $top $parameters" \
    -p "$padding" \
    -p "synth_ecp5 -nowidelut -top $top -json $run/netlist.json" \
    -p "tee -q -o $run/stat.txt stat" > /dev/null; then
    echo "ooc: $unit synthesis failed, see $run/synth.log"
    exit 1
fi
cells() { awk -v cell="$1" '$2 == cell { n = $1 } END { print n + 0 }' "$run/stat.txt"; }
size="LUT4 $(cells LUT4)  CCU2C $(cells CCU2C)  FF $(cells TRELLIS_FF)  DP16KD $(cells DP16KD)"

# ---------------------------------------------------------------- place and route
# With an LPF every top-level port is checked for a pin, even the ones that
# stay ports out of context, so unconstrained ports are allowed here. The
# pad count is compared with the LOCATE lines below instead.
limit=${OOC_TIME_LIMIT:-2400}
start=$(date +%s)
code=0
timeout --kill-after=60 "$limit" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$run/netlist.json" \
    --lpf "$lpf" --lpf-allow-unconstrained \
    --freq "$(echo "$clocks" | sed 's/^[^=]*=\([0-9]*\).*/\1/')" \
    --placer static \
    --seed "$seed" \
    --threads 1 \
    --report "$run/report.json" \
    --log "$run/nextpnr.log" > /dev/null 2>&1 || code=$?
seconds=$(( $(date +%s) - start ))

case $code in
    124|137) echo "ooc: $unit seed $seed passed the time limit of $limit s, FAIL"
             tail -n 3 "$run/nextpnr.log"
             exit 1 ;;
esac
if ! grep -q '^Info: Routing complete' "$run/nextpnr.log"; then
    echo "ooc: $unit seed $seed ended with status $code before routing was complete, FAIL"
    grep '^ERROR' "$run/nextpnr.log" | head -n 5
    exit 1
fi

# ---------------------------------------------------------------- results
status=0
pads_placed=$(sed -n 's/^Info:[[:space:]]*TRELLIS_IO:[[:space:]]*\([0-9]*\)\/.*/\1/p' "$run/nextpnr.log")
if [ "${pads_placed:-missing}" != "$located" ]; then
    echo "ooc: $unit has ${pads_placed:-no} pads placed against $located located pins, FAIL"
    status=1
fi

# The last report of each clock follows routing. nextpnr ends with status 1
# when a clock misses, so that status alone is no failure here.
routed=$run/routed.txt
sed -n '/^Info: Routing complete/,$p' "$run/nextpnr.log" > "$routed"
{
    echo "unit $unit  seed $seed  commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)  $seconds s"
    echo "$size  pads $pads_placed"
} > "$run/result.txt"
for clock in $clocks; do
    name=${clock%=*}
    target=${clock#*=}
    line=$(grep -E "^(Info|ERROR): Max frequency for clock +'(\\\$glbnet\\\$)?$name':" "$routed" | tail -n 1 || true)
    if [ -z "$line" ]; then
        echo "$name  no Max frequency line  FAIL" >> "$run/result.txt"
        status=1
        continue
    fi
    achieved=$(echo "$line" | sed 's/.*: \([0-9.]*\) MHz (.*/\1/')
    constrained=$(echo "$line" | sed 's/.* at \([0-9.]*\) MHz)$/\1/')
    split=$(awk -v name="$name" '
        /Critical path report for clock/ { inside = index($0, "'\''" name "'\''") || index($0, "$" name "'\''") }
        inside && / ns logic, / {
            if ($2 + $5 > worst) { worst = $2 + $5; found = $2 " ns logic, " $5 " ns routing" }
            inside = 0
        }
        END { print found }' "$routed")
    verdict=PASS
    if ! awk -v a="$achieved" -v t="$target" -v c="$constrained" 'BEGIN { exit !(a >= t && c == t) }'; then
        verdict=FAIL
        status=1
    fi
    echo "$name  $achieved MHz  target $target MHz, constrained at $constrained  $verdict  ($split)" \
        >> "$run/result.txt"
done

# Every clock that nextpnr timed must be one of the unit's
names=$(echo "$clocks" | tr ' ' '\n' | sed 's/=.*//')
grep -E "^(Info|ERROR): Max frequency for clock" "$routed" \
    | sed "s/.*clock *'\\(\\\$glbnet\\\$\\)\\{0,1\\}\\([^']*\\)'.*/\\2/" | sort -u \
    | while read -r found; do
        if ! echo "$names" | grep -qxF "$found"; then
            echo "$found  timed but not listed for the unit  FAIL"
        fi
    done > "$run/unlisted.txt"
if [ -s "$run/unlisted.txt" ]; then
    cat "$run/unlisted.txt" >> "$run/result.txt"
    status=1
fi
if [ "$code" != 0 ] && [ "$status" = 0 ]; then
    echo "nextpnr ended with status $code although every clock passed  FAIL" >> "$run/result.txt"
    status=1
fi

cat "$run/result.txt"
exit $status
