#!/usr/bin/env python3
# ============================================================================
# check_results.py : compare testbench output with expectations
# ============================================================================

import sys


def records(path, kinds):
    """Lines of the given kinds, comments stripped, with the case name."""
    out = []
    with open(path) as f:
        for line in f:
            body, _, name = line.partition("#")
            fields = body.split()
            if fields and fields[0] in kinds:
                out.append((" ".join(fields), name.strip()))
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_results.py KINDS EXPECTED OBSERVED")
    kinds = sys.argv[1].split(",")
    expected_path, observed_path = sys.argv[2], sys.argv[3]
    with open(observed_path) as f:
        text = f.read()
    if "# errors 0" not in text:
        sys.exit(f"FAIL: {observed_path} did not finish cleanly")
    if "ERROR" in text:
        sys.exit(f"FAIL: {observed_path} reports testbench errors")

    failures = 0
    for kind in kinds:
        expected = records(expected_path, [kind])
        observed = records(observed_path, [kind])
        if not expected:
            print(f"FAIL: no expected {kind} lines")
            failures += 1
        for index, (want, name) in enumerate(expected):
            got = observed[index][0] if index < len(observed) else "<missing>"
            if got != want:
                failures += 1
                if failures <= 10:
                    print(f"FAIL {kind}[{index}] {name}\n  expected {want}\n  observed {got}")
        if len(observed) > len(expected):
            failures += 1
            print(f"FAIL: {len(observed) - len(expected)} extra {kind} lines")
        print(f"{kind}: {len(expected)} expected, {len(observed)} observed")
    if failures:
        sys.exit(f"FAIL: {failures} mismatches")
    print("PASS")


if __name__ == "__main__":
    main()
