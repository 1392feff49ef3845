#!/bin/sh
# ============================================================================
# run_models.sh : check the Murphi models and their planted bugs
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

OUT=build/model
LIMIT=${MODEL_TIME_LIMIT:-300}
mkdir -p "$OUT"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "run_models: $tool not found" >&2; exit 1; }
done

# Build and run one model. $1 model, $2 planted bug number, $3 deadlock mode,
# $4 "pass" or the error text the planted bug must produce.
run() {
  name=$(basename "$1" .m)_bug$2
  sed "s/^  PLANTED_BUG : 0;/  PLANTED_BUG : $2;/" "$1" > "$OUT/$name.m"
  grep -q "^  PLANTED_BUG : $2;" "$OUT/$name.m" || { echo "run_models: no PLANTED_BUG line in $1" >&2; exit 1; }
  rumur --quiet --threads 2 --deadlock-detection "$3" "$OUT/$name.m" --output "$OUT/$name.c"
  cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread
  status=0
  timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time-out after $LIMIT s" ; exit 1
  fi
  if [ "$4" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$OUT/$name.log"; then
      echo "FAIL $name: see $OUT/$name.log" ; exit 1
    fi
    if grep -q "hit 0 times" "$OUT/$name.log"; then
      echo "FAIL $name: a cover was never reached" ; exit 1
    fi
  else
    if [ "$status" -eq 0 ] || ! grep -q "$4" "$OUT/$name.log"; then
      echo "FAIL $name: planted bug not caught as \"$4\"" ; exit 1
    fi
  fi
  echo "ok   $name: $(grep -E '^[[:space:]]*[0-9]+ states' "$OUT/$name.log" | tr -s ' \t' ' ')"
}

# ============================================================================
# Message model
# ============================================================================

run model/murphi/message.m 0 stuck pass
run model/murphi/message.m 1 stuck "RMW lands in a half under readout"
run model/murphi/message.m 2 stuck "swap while a readout is running"
run model/murphi/message.m 3 stuck "tracker lists lost to a cut in the bank sweep"

# ============================================================================
# Pipeline model
# ============================================================================

run model/murphi/pipeline.m 0 stuttering pass
run model/murphi/pipeline.m 1 stuttering "update lost or applied twice"
run model/murphi/pipeline.m 2 stuttering "engine used SRAM data of a write still in flight"
run model/murphi/pipeline.m 3 stuttering "readout word differs from the reference"
run model/murphi/pipeline.m 4 stuttering "update lost or applied twice"
run model/murphi/pipeline.m 5 stuttering "no idle cycle at a bus turnaround"
run model/murphi/pipeline.m 6 stuttering "the pipeline stopped making progress"
run model/murphi/pipeline.m 7 stuttering "write outside a write slot"
run model/murphi/pipeline.m 8 stuttering "word lost the ID of the request applied last"
