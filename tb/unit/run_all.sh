#!/bin/sh
# ============================================================================
# run_all.sh : run every unit testbench, one summary line each
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
OUT=build/unit
mkdir -p "$OUT"

# A bench that runs past its limit fails
LIMIT=${UNIT_LIMIT:-3600}

status=0
total=0

bench() {
  name=$1
  shift
  start=$(date +%s)
  rm -f "$OUT/$name.session"

  # Each bench runs in a session of its own, which is killed after a
  # failure, because the run scripts start their own time-outs and those
  # leave their process groups alive when the limit here expires.
  if timeout "$LIMIT" setsid sh -c 'echo $$ > "$0"; exec "$@"' "$OUT/$name.session" "$@" \
       > "$OUT/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
    [ -s "$OUT/$name.session" ] && pkill -KILL -s "$(cat "$OUT/$name.session")"
  fi

  seconds=$(($(date +%s) - start))
  total=$((total + seconds))
  printf '%s  %-18s %6d s  %s\n' "$result" "$name" "$seconds" "$OUT/$name.log"
}

bench engine           sh tb/unit/engine/run.sh
bench flow_table       make -C tb/unit/flow flow_table
bench tracker_array    make -C tb/unit/flow tracker_array
bench forward          bash tb/unit/forward/run.sh
bench usb_bridge       sh tb/unit/host/run.sh rtl/host build/host/unit tb_usb_bridge
bench counter_block    sh tb/unit/host/run.sh rtl/host build/host/unit tb_counter_block
bench epoch_ctrl       sh tb/unit/host/run.sh rtl/host build/host/unit tb_epoch_ctrl
bench host_top         sh tb/unit/host/run.sh rtl/host build/host/unit tb_host_top
bench host_xcheck      sh tb/unit/host/run.sh rtl/host build/host/unit tb_host_xcheck
bench parser           bash tb/unit/parser/run_unit.sh
bench shell            sh tb/unit/shell/run.sh
bench mdio_phy         sh tb/unit/models/run.sh

printf 'unit benches: %d s in total\n' "$total"
exit $status
