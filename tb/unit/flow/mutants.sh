#!/bin/sh
# ============================================================================
# mutants.sh : planted RTL faults the unit testbenches must catch
# ============================================================================

# Each line of mutants.txt is name|testbench|file|sed expression. A mutant
# passes only when its testbench ends with exit code 1, the code of a failed
# comparison. A build failure, a crash or a time-out counts as a miss. An
# argument runs only the mutant of that name.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/flow/tb/mutants
status=0
count=0

only=${1:-}

while IFS='|' read -r name bench file expression; do
  [ -z "$name" ] && continue
  [ -n "$only" ] && [ "$name" != "$only" ] && continue
  count=$((count + 1))
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/tsa_pkg.sv "$root"/rtl/flow_table*.sv "$root"/rtl/tracker*.sv "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "$name: MISSED, the expression did not change $file"
    status=1
    continue
  fi

  if [ "$bench" = tracker ]; then
    sources="$dir/rtl/tsa_pkg.sv $dir/rtl/tracker_heap.sv $dir/rtl/tracker_array.sv"
    top=tracker_array
    extra=--public-flat-rw
  else
    sources="$dir/rtl/tsa_pkg.sv $dir/rtl/flow_table_ram.sv $dir/rtl/flow_table.sv"
    top=flow_table
    extra=
  fi
  if ! verilator --cc --exe --build -j 1 -O2 -CFLAGS -O2 $extra --Mdir "$dir/obj" \
       --top-module $top $sources "$here/${top}_tb.cpp" > "$dir/build.log" 2>&1; then
    echo "$name: MISSED, the build failed (see $dir/build.log)"
    status=1
    continue
  fi

  timeout 900 "$dir/obj/V$top" > "$dir/run.log" 2>&1
  code=$?
  if [ $code -eq 1 ]; then
    echo "$name: caught, $(grep -m1 ERROR "$dir/run.log")"
  else
    echo "$name: MISSED, exit code $code"
    status=1
  fi
done < "$here/mutants.txt"

if [ $count -eq 0 ]; then
  echo "no mutants read"
  status=1
fi
exit $status
