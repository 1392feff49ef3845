#!/usr/bin/env python3
# ============================================================================
# check_timing.py : every clock of a routed build meets its target
# ============================================================================

import json
import re
import sys

# ---------------------------------------------------------------- targets
# Clock net in the nextpnr report and the frequency it must be constrained to
# and meet, in MHz.
TARGETS = {
    "clk_core": 90.0,
    "clk_sram": 90.0,
    "clk_tx": 125.0,
    "usb_clk$TRELLIS_IO_IN": 60.0,
    "clk_ref$TRELLIS_IO_IN": 25.0,
}
TARGETS.update({f"rgmii_rxc[{port}]$TRELLIS_IO_IN": 125.0 for port in range(8)})

# Clocks that drive no register in a build may be absent from its report.
OPTIONAL = {"clk_sram"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_timing.py REPORT.json NEXTPNR.log")
    report_path, log_path = sys.argv[1:]
    passed, failed = 0, 0

    try:
        with open(report_path) as handle:
            report = json.load(handle)
        fmax = {name.replace("$glbnet$", ""): entry for name, entry in report["fmax"].items()}
        with open(log_path) as handle:
            log = handle.read()
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"check_timing: can't read the report: {error}")
        print("0 passed, 1 failed")
        return 1

    # ---------------------------------------------------------------- per clock
    for clock, target in sorted(TARGETS.items()):
        entry = fmax.get(clock)
        if entry is None:
            if clock in OPTIONAL:
                print(f"{clock:34s} not in the report (drives no timed path)")
                continue
            print(f"{clock:34s} MISSING from the report")
            failed += 1
            continue
        constraint, achieved = entry["constraint"], entry["achieved"]
        ok = abs(constraint - target) < 0.01 and achieved >= target
        verdict = "ok" if ok else "FAIL"
        print(f"{clock:34s} target {target:7.2f} constrained {constraint:7.2f} "
              f"achieved {achieved:7.2f} MHz  {verdict}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    for clock in sorted(set(fmax) - set(TARGETS)):
        print(f"{clock:34s} UNEXPECTED clock, no target")
        failed += 1

    # ---------------------------------------------------------------- flow errors
    for pattern in (r"^ERROR", r"timing.*fail", r"allow-fail"):
        hits = re.findall(pattern, log, flags=re.MULTILINE | re.IGNORECASE)
        if hits:
            print(f"log has {len(hits)} line(s) matching {pattern!r}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
