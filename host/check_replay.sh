#!/bin/sh
# ============================================================================
# check_replay.sh : replayed readouts through the program against the model
# ============================================================================
# Usage: host/check_replay.sh TREE OUT [EPOCHS FLOWS [RATE [ORDER]]]
# TREE is a checkout that holds tools/replay.py and model/report.py.
set -eu
tree=$(cd "$1" && pwd)
epochs=${3:-3}
flows=${4:-20}
rate=${5:-6e6}
order=${6:-}
host=$(cd "$(dirname "$0")" && pwd)
rm -rf "$2"
mkdir -p "$2"
out=$(cd "$2" && pwd)

# encoded stream
(cd "$tree" && /usr/bin/python3 tools/replay.py --epochs "$epochs" --flows "$flows" --seed 1 \
    ${order:+--order "$order"} --out "$out/replay")

# the program at the replay rate
start=$(date +%s.%N)
/usr/bin/python3 "$host/tsa.py" --replay "$out/replay/stream.bin" --rate "$rate" capture \
    --out "$out/program" --raw "$out/received.bin" 2> "$out/program.txt" || {
    cat "$out/program.txt"
    echo "check_replay: FAIL, the program exited with an error"
    exit 1
}
end=$(date +%s.%N)
cat "$out/program.txt"

# the model's files of the readout bytes as received, and the comparison
(cd "$tree" && /usr/bin/python3 - "$out" "$epochs" "$rate" "$start" "$end" <<'EOF'
import csv
import filecmp
import re
import sys
from pathlib import Path

from model.reference import ReadData, WriteAck, decode_stream, encode_record
from model.report import write_expected

out, epochs, rate = Path(sys.argv[1]), int(sys.argv[2]), float(sys.argv[3])
lapse = float(sys.argv[5]) - float(sys.argv[4])
failures = []

# readout bytes: every record but the answers to the program's commands
received = (out / "received.bin").read_bytes()
readout = b"".join(encode_record(record) for _, record in decode_stream(received)
                   if not isinstance(record, (ReadData, WriteAck)))
stream = (out / "replay" / "stream.bin").read_bytes()
if readout != stream:
    failures.append(f"readout bytes received differ from the stream ({len(readout)} of {len(stream)})")
write_expected(out / "model", readout)

model = sorted(path.name for path in (out / "model").iterdir())
program = sorted(path.name for path in (out / "program").iterdir())
if model != program or len(program) != epochs:
    failures.append(f"file sets differ: model {model}, program {program}")

for folder in sorted(set(model) & set(program)):
    names = sorted(path.name for path in (out / "model" / folder).iterdir())
    extra = {path.name for path in (out / "program" / folder).iterdir()} - set(names) - {"summary.txt"}
    if extra:
        failures.append(f"{folder}: files the model does not write: {sorted(extra)}")
    for name in names:
        expected = out / "model" / folder / name
        written = out / "program" / folder / name
        if not written.is_file():
            failures.append(f"{folder}/{name}: missing")
        elif name != "epochs.csv":
            if not filecmp.cmp(expected, written, shallow=False):
                failures.append(f"{folder}/{name}: differs from the model")
        else:
            # device times are known to the program alone
            rows = [list(csv.DictReader(open(path))) for path in (expected, written)]
            times = [(int(row["begin_ns"]), int(row["end_ns"])) for row in rows[1]
                     if row["begin_ns"] and row["end_ns"]]
            for row in rows[0] + rows[1]:
                row.pop("begin_ns")
                row.pop("end_ns")
            if rows[0] != rows[1]:
                failures.append(f"{folder}/epochs.csv: differs from the model {rows[0]} {rows[1]}")
            if len(times) != len(rows[1]) or any(begin > end for begin, end in times):
                failures.append(f"{folder}/epochs.csv: begin_ns and end_ns not filled in order")

# backlog: bytes the device had sent that the program had not yet read
text = (out / "program.txt").read_text()
match = re.search(r"backlog peak (\d+) bytes", text)
bound = int(rate / 10)
if match is None:
    failures.append("no backlog line from the replay")
elif int(match.group(1)) > bound:
    failures.append(f"backlog peak {match.group(1)} bytes above the bound of {bound} (0.1 s of stream)")

for failure in failures:
    print(f"check_replay: FAIL {failure}")
print(f"check_replay: {epochs} epochs, {len(stream)} bytes in {lapse:.2f} s, {len(stream) / lapse / 1e6:.2f} MB/s, "
      f"{'every file matches the model' if not failures else f'{len(failures)} failures'}")
sys.exit(1 if failures else 0)
EOF
)
