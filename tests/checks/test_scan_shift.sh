#!/bin/bash
# ==============================================================================
# test_scan_shift.sh
# scan_shift must fail on every broken chain
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/scan_shift
part_db=${1:-build/part/3_place.odb}
mkdir -p "$out"
missed=0

guard="scripts/checks/guard.sh scan_shift"
source tests/checks/expect_fail.sh

rm -rf "$out/databases"
openroad -python -no_splash -exit tests/checks/damage_scan.py "$part_db" "$out/databases" \
  > "$out/damage.log" 2>&1 || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }

# The tied scan enable leaves the netlist walk intact, so only the simulation can see it
expect_fail enable_tied_low "chain_0: the pattern" \
  python3 scripts/checks/scan_shift.py part "$out/databases/enable_tied_low.odb" --out "$out/enable_tied_low"
expect_fail flop_skipped "chain_1: the pattern arrives after" \
  python3 scripts/checks/scan_shift.py part "$out/databases/flop_skipped.odb" --out "$out/flop_skipped"
expect_fail chain_cut "chain_0: the pattern never" \
  python3 scripts/checks/scan_shift.py part "$out/databases/chain_cut.odb" --out "$out/chain_cut"
expect_fail spare_on_chain "chain_0: the netlist walk finds it broken (holds 1 spare flops" \
  python3 scripts/checks/scan_shift.py part "$out/databases/spare_on_chain.odb" --out "$out/spare_on_chain"
expect_fail missing_database "scan_shift" \
  python3 scripts/checks/scan_shift.py part "$out/none.odb" --out "$out/missing"
expect_fail top_without_partition "scan_shift" \
  python3 scripts/checks/scan_shift.py top "$part_db" --out "$out/no_partition"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_scan_shift: $missed broken inputs passed"
  exit 1
fi
echo "PASS test_scan_shift"
