#!/bin/sh
# ============================================================================
# check_replay.sh : replayed readouts through the program against the model
# ============================================================================
# Usage: host/check_replay.sh TREE OUT [EPOCHS FLOWS]
# TREE is a checkout that holds tools/replay.py and model/report.py.
set -eu
tree=$(cd "$1" && pwd)
out=$2
epochs=${3:-3}
flows=${4:-20}
host=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"

# encoded stream and the model's files of the stream as the program saw it
(cd "$tree" && /usr/bin/python3 tools/replay.py --epochs "$epochs" --flows "$flows" --seed 1 \
    --order banks-first --out "$out/replay")
/usr/bin/python3 "$host/tsa.py" --replay "$out/replay/stream.bin" capture --out "$out/program" \
    --raw "$out/received.bin"
(cd "$tree" && /usr/bin/python3 -c '
import sys
from model.report import write_expected
write_expected(sys.argv[1], open(sys.argv[2], "rb").read())' "$out/model" "$out/received.bin")

diff -r -x summary.txt "$out/model" "$out/program"
echo "check_replay: $epochs epochs of $flows flows, every file matches the model"
