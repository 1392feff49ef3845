#!/usr/bin/env python3
# ============================================================================
# faults.py : draw, plant and check seeded design faults
# ============================================================================
"""Fault planting for CI.

`draw` adds rows to tests/faults/faults.tsv: a seeded random line of a file in
one of the populations below and one fault operator from the fixed list that
applies to it. Rows are only ever added. `run` plants each row in its own copy
of the tree under build/faults/ and runs that population's check there. The
check must fail on every copy; a fault that survives fails the run, and so does
a row whose anchor line can no longer be found.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TABLE = "tests/faults/faults.tsv"
COLUMNS = ["id", "population", "file", "anchor", "operator", "seed", "note"]

# ---------------------------------------------------------------- operators
# Each operator is (name, pattern, replacement); the first match on the line
# is replaced.
RTL_OPERATORS = [
    ("eq_to_ne",        r"==",                      "!="),
    ("ne_to_eq",        r"!=",                      "=="),
    ("and_to_or",       r"&&",                      "||"),
    ("or_to_and",       r"\|\|",                    "&&"),
    ("lt_to_le",        r"(?<![<=])<(?![<=])",      "<="),
    ("ge_to_gt",        r">=",                      ">"),
    ("plus_one_to_two", r"\+ *1'b1|\+ *1\b",        "+ 2"),
    ("bit_one_to_zero", r"1'b1",                    "1'b0"),
    ("bit_zero_to_one", r"1'b0",                    "1'b1"),
    ("drop_not",        r"!(?!=)",                  ""),
]

LPF_OPERATORS = [
    ("io_type_swap",    r"LVCMOS33",                "LVCMOS25"),
    ("frequency_lower", r"FREQUENCY PORT (\"[^\"]+\") (\d+)", r"FREQUENCY PORT \1 1"),
    ("site_shift",      r"SITE \"([A-Z]+)(\d+)\"",  r'SITE "\g<1>1"'),
]

POPULATIONS = {
    "rtl": {
        "files": "flow/files.f",
        "operators": RTL_OPERATORS,
        "check": ["make", "fault-check-rtl"],
    },
    "constraints": {
        "files": ["constraints/tsa.lpf"],
        "operators": LPF_OPERATORS,
        "check": ["make", "fault-check-constraints"],
    },
}


def population_files(name):
    spec = POPULATIONS[name]["files"]
    if isinstance(spec, list):
        return spec
    with open(spec) as handle:
        return [line.split("#")[0].strip() for line in handle
                if line.split("#")[0].strip() and not line.startswith("-")]


def is_code(line):
    text = line.strip()
    return bool(text) and not text.startswith(("//", "#", "*", "/*"))


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    for row in rows:
        if set(row) != set(COLUMNS):
            sys.exit(f"faults: row {row} does not have the columns {COLUMNS}")
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        handle.write("# generated and extended by tools/faults.py draw; rows are never removed\n")
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# ---------------------------------------------------------------- draw
def draw(population, seed):
    generator = random.Random(seed)
    operators = POPULATIONS[population]["operators"]
    candidates = []
    for path in population_files(population):
        with open(path) as handle:
            lines = handle.readlines()
        for line in lines:
            if not is_code(line):
                continue
            for name, pattern, _ in operators:
                if re.search(pattern, line.split("//")[0]):
                    if sum(1 for other in lines if other.strip() == line.strip()) == 1:
                        candidates.append((path, line.strip(), name))
    if not candidates:
        sys.exit(f"faults: nothing to draw in population {population}")
    return generator.choice(candidates)


# ---------------------------------------------------------------- plant
def plant(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        raise ValueError(f"anchor found {len(matches)} times in {row['file']}")
    operators = {name: (pattern, replacement)
                 for name, pattern, replacement in POPULATIONS[row["population"]]["operators"]}
    pattern, replacement = operators[row["operator"]]
    index = matches[0]
    code, separator, comment = lines[index].partition("//")
    mutated = re.sub(pattern, replacement, code, count=1)
    if mutated == code:
        raise ValueError("operator does not apply to the anchor line")
    lines[index] = mutated + separator + comment
    with open(path, "w") as handle:
        handle.writelines(lines)


def copy_tree(destination):
    """Lay out the committed tree, so a fault is planted in exactly HEAD."""
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    archive = subprocess.run(["git", "archive", "--format=tar", "HEAD"],
                             capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", destination], input=archive, check=True)


def check(row, timeout):
    """Plant one row in its own copy and run its check; returns a verdict."""
    root = os.path.join("build", "faults", row["id"])
    copy_tree(root)
    try:
        plant(row, root)
    except ValueError as error:
        return "broken", f"can't plant ({error})"
    log = os.path.join("build", "faults", row["id"] + ".log")
    env = dict(os.environ, FAULT_ID=row["id"], JOBS="7")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(POPULATIONS[row["population"]]["check"], cwd=root,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return "broken", "check timed out"
    if result.returncode == 0:
        return "survived", f"SURVIVED, see {log}"
    return "caught", f"caught, see {log}"


def run(rows, only, timeout):
    chosen = [row for row in rows if not only or row["id"] in only]
    with ThreadPoolExecutor(max_workers=2) as pool:
        verdicts = list(pool.map(lambda row: check(row, timeout), chosen))
    caught = 0
    for row, (verdict, text) in zip(chosen, verdicts):
        print(f"fault {row['id']} ({row['operator']} in {row['file']}): {text}")
        caught += verdict == "caught"
    print(f"{caught} passed, {len(chosen) - caught} failed")
    return 0 if chosen and caught == len(chosen) else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--population", choices=sorted(POPULATIONS), required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--note", default="")
    running = sub.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=1800)
    sub.add_parser("list")
    args = parser.parse_args()

    rows = read_table()
    if args.command == "draw":
        path, anchor, operator = draw(args.population, args.seed)
        row = {"id": f"F{len(rows) + 1:03d}", "population": args.population, "file": path,
               "anchor": anchor, "operator": operator, "seed": str(args.seed),
               "note": args.note}
        rows.append(row)
        write_table(rows)
        print("\t".join(row[column] for column in COLUMNS))
        return 0
    if args.command == "list":
        for row in rows:
            print("\t".join(row[column] for column in COLUMNS))
        return 0
    if not rows:
        print("faults: the table is empty")
        return 1
    return run(rows, args.only, args.timeout)


if __name__ == "__main__":
    sys.exit(main())
