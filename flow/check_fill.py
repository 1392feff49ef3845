#!/usr/bin/env python3
# ============================================================================
# check_fill.py : no shell region filled above its limit
# ============================================================================

import sys

sys.path.insert(0, "flow")
from regions import FILL_LIMIT, REGIONS  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_fill.py FILL.txt")
    seen, passed, failed = set(), 0, 0
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"check_fill: {error}")
        print("0 passed, 1 failed")
        return 1
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[0] != "fill" or not fields[3].isdigit() or not fields[4].isdigit():
            print(f"check_fill: unparsed line: {line}")
            failed += 1
            continue
        _, region, kind, used, total = fields
        used, total = int(used), int(total)
        fill = used / total if total else 1.0
        ok = fill <= FILL_LIMIT
        print(f"{region:10s} {kind:13s} {used:6d} of {total:6d} {fill:6.1%} {'ok' if ok else 'OVER'}")
        seen.add(region)
        passed, failed = (passed + ok, failed + (not ok))
    for name, *_ in REGIONS:
        if name not in seen:
            print(f"check_fill: region {name} missing")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
