#!/bin/sh
# ============================================================================
# run.sh : build and run the testbench model checks
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."
OUT=build/models/unit
mkdir -p "$OUT"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_mdio_phy \
  -Mdir "$OUT/mdio_phy" tb/models/tb_pkg.sv tb/models/mdio_phy.sv tb/unit/models/tb_mdio_phy.sv \
  > "$OUT/mdio_phy.build.log" 2>&1
"$OUT/mdio_phy/Vtb_mdio_phy" > "$OUT/mdio_phy.log" 2>&1
grep -E "^(ok|FAIL) " "$OUT/mdio_phy.log"
grep -q "^tb_mdio_phy PASSED" "$OUT/mdio_phy.log"
