#!/usr/bin/env python3
# ============================================================================
# check_constraints.py : pin, bank, I/O standard and clock check
# ============================================================================

import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# ---------------------------------------------------------------- port plan
# port         bits  banks         I/O standard
PORTS = {
    "clk_ref":      (1,  {7},          "LVCMOS25"),
    "rgmii_rxc":    (8,  {3, 6},       "LVCMOS25"),
    "rgmii_rxd":    (32, {3, 6},       "LVCMOS25"),
    "rgmii_rx_ctl": (8,  {3, 6},       "LVCMOS25"),
    "rgmii_txc":    (8,  {3, 6},       "LVCMOS25"),
    "rgmii_txd":    (32, {3, 6},       "LVCMOS25"),
    "rgmii_tx_ctl": (8,  {3, 6},       "LVCMOS25"),
    "mdc":          (1,  {7},          "LVCMOS25"),
    "mdio":         (1,  {7},          "LVCMOS25"),
    "phy_reset_n":  (1,  {7},          "LVCMOS25"),
    "usb_clk":      (1,  {7},          "LVCMOS25"),
    "usb_data":     (8,  {7},          "LVCMOS25"),
    "usb_rxf_n":    (1,  {7},          "LVCMOS25"),
    "usb_txe_n":    (1,  {7},          "LVCMOS25"),
    "usb_rd_n":     (1,  {7},          "LVCMOS25"),
    "usb_wr_n":     (1,  {7},          "LVCMOS25"),
    "usb_oe_n":     (1,  {7},          "LVCMOS25"),
    "led":          (4,  {7},          "LVCMOS25"),
    "sram_a_clk":   (1,  {0, 1},       "LVCMOS33"),
    "sram_a_addr":  (20, {0, 1},       "LVCMOS33"),
    "sram_a_dq":    (36, {0, 1},       "LVCMOS33"),
    "sram_a_we_n":  (1,  {0, 1},       "LVCMOS33"),
    "sram_a_ce_n":  (1,  {0, 1},       "LVCMOS33"),
    "sram_b_clk":   (1,  {1, 2, 4},    "LVCMOS33"),
    "sram_b_addr":  (20, {1, 2, 4},    "LVCMOS33"),
    "sram_b_dq":    (36, {1, 2, 4},    "LVCMOS33"),
    "sram_b_we_n":  (1,  {1, 2, 4},    "LVCMOS33"),
    "sram_b_ce_n":  (1,  {1, 2, 4},    "LVCMOS33"),
}

# RGMII ports 0 to 3 sit in bank 6 and ports 4 to 7 in bank 3.
RGMII_BITS = {"rgmii_rxc": 1, "rgmii_rx_ctl": 1, "rgmii_txc": 1, "rgmii_tx_ctl": 1,
              "rgmii_rxd": 4, "rgmii_txd": 4}

CLOCKS = {"clk_ref": 25.0, "usb_clk": 60.0}
CLOCKS.update({f"rgmii_rxc[{port}]": 125.0 for port in range(8)})

BANK_VOLTAGE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 4: "LVCMOS33",
                3: "LVCMOS25", 6: "LVCMOS25", 7: "LVCMOS25"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_constraints.py FILE.lpf")
    errors = []
    try:
        with open(IODB) as handle:
            database = json.load(handle)
        with open(sys.argv[1]) as handle:
            lines = handle.read().splitlines()
    except (OSError, json.JSONDecodeError) as error:
        print(f"check_constraints: {error}")
        print("0 passed, 1 failed")
        return 1

    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = database["packages"][PACKAGE]

    # ---------------------------------------------------------------- parse
    sites, standards, clocks = {}, {}, {}
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        locate = re.fullmatch(r'LOCATE COMP "([^"]+)"\s+SITE "([A-Z0-9]+)";', text)
        iobuf = re.fullmatch(r'IOBUF PORT\s+"([^"]+)"\s+IO_TYPE=(\w+);', text)
        frequency = re.fullmatch(r'FREQUENCY PORT "([^"]+)"\s+([0-9.]+) MHZ;', text)
        if locate:
            if locate.group(1) in sites:
                errors.append(f"line {number}: {locate.group(1)} located twice")
            sites[locate.group(1)] = locate.group(2)
        elif iobuf:
            standards[iobuf.group(1)] = iobuf.group(2)
        elif frequency:
            clocks[frequency.group(1)] = float(frequency.group(2))
        else:
            errors.append(f"line {number}: not understood: {text}")

    # ---------------------------------------------------------------- ports
    expected = set()
    for port, (bits, banks, standard) in PORTS.items():
        names = [port] if bits == 1 else [f"{port}[{bit}]" for bit in range(bits)]
        for index, name in enumerate(names):
            expected.add(name)
            site = sites.get(name)
            if site is None:
                errors.append(f"{name}: no LOCATE")
                continue
            if site not in pins:
                errors.append(f"{name}: site {site} is not a {PACKAGE} user pin")
                continue
            pin = pins[site]
            bank = metadata[(pin["row"], pin["col"], pin["pio"])]["bank"]
            allowed = banks
            if port in RGMII_BITS:
                allowed = {6} if index // RGMII_BITS[port] < 4 else {3}
            if bank not in allowed:
                errors.append(f"{name}: site {site} in bank {bank}, planned {sorted(allowed)}")
            if standards.get(name) != standard:
                errors.append(f"{name}: IO_TYPE {standards.get(name)}, planned {standard}")
            if BANK_VOLTAGE.get(bank) != standards.get(name):
                errors.append(f"{name}: IO_TYPE {standards.get(name)} in a bank at {BANK_VOLTAGE.get(bank)}")

    for name in sorted(set(sites) - expected):
        errors.append(f"{name}: located but not a port of tsa_top")
    used = {}
    for name, site in sites.items():
        if site in used:
            errors.append(f"site {site} used by {used[site]} and {name}")
        used[site] = name

    # ---------------------------------------------------------------- clocks
    for name, frequency in CLOCKS.items():
        if clocks.get(name) != frequency:
            errors.append(f"{name}: FREQUENCY {clocks.get(name)} MHz, planned {frequency}")
    for name in sorted(set(clocks) - set(CLOCKS)):
        errors.append(f"{name}: unexpected FREQUENCY constraint")

    for error in errors:
        print(error)
    checked = len(expected) + len(CLOCKS)
    print(f"{checked - min(len(errors), checked)} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
