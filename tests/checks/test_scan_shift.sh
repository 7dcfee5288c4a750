#!/bin/bash
# ==============================================================================
# test_scan_shift.sh
# scan_shift must fail on every broken chain
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/scan_shift
part_db=${1:-build/part/3_place.odb}
part_routed=${2:-}
mkdir -p "$out"
missed=0

guard="scripts/checks/guard.sh scan_shift"
source tests/checks/expect_fail.sh

# Passes and writes one row of ports and flops per chain
expect_lengths() {
  local label=$1 database=$2
  local log="$out/$label.log" lengths="$out/$label.tsv"
  if ! $guard python3 scripts/checks/scan_shift.py part "$database" --out "$out/$label" --lengths "$lengths" \
      > "$log" 2>&1; then
    echo "FAIL test_scan_shift: $database does not pass ($(grep -m 1 '^FAIL' "$log"))"
    exit 1
  fi
  local walked rows total
  walked=$(awk '$1 == "scan_flops_walked" {print $2}' "$log")
  rows=$(grep -cP '^(\d+)\tscan_in\[\1\]\tscan_out\[\1\]\t\d+$' "$lengths")
  total=$(awk -F '\t' 'NR > 1 {sum += $4} END {print sum}' "$lengths")
  if [ "$(head -n 1 "$lengths")" != "$(printf 'chain\tscan_in\tscan_out\tflops')" ] || [ "$rows" -ne 2 ] \
      || [ "$total" != "$walked" ]; then
    echo "MISSED $label: $lengths holds $rows chains and $total flops, the walk $walked"
    missed=$((missed + 1))
  else
    echo "passed $label: $(tail -n +2 "$lengths" | cut -f 1,4 | tr '\t\n' '  ')"
  fi
}

# The damages prove nothing unless the database itself passes
expect_lengths placed "$part_db"

rm -rf "$out/databases"
openroad -python -no_splash -exit tests/checks/damage_scan.py "$part_db" "$out/databases" \
  > "$out/damage.log" 2>&1 || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }

# The tied scan enable leaves the netlist walk intact, so only the simulation can see it
expect_fail enable_tied_low "chain_0: the pattern" \
  python3 scripts/checks/scan_shift.py part "$out/databases/enable_tied_low.odb" --out "$out/enable_tied_low"
expect_fail flop_skipped "chain_1: the pattern arrives after" \
  python3 scripts/checks/scan_shift.py part "$out/databases/flop_skipped.odb" --out "$out/flop_skipped"
expect_fail chain_cut "chain_0: the pattern never" \
  python3 scripts/checks/scan_shift.py part "$out/databases/chain_cut.odb" --out "$out/chain_cut" \
  --lengths "$out/chain_cut.tsv"
if [ -e "$out/chain_cut.tsv" ]; then
  echo "MISSED chain_cut_lengths: the lengths of a broken chain were written"
  missed=$((missed + 1))
fi
expect_fail spare_on_chain "chain_0: the netlist walk finds it broken (holds 1 spare flops" \
  python3 scripts/checks/scan_shift.py part "$out/databases/spare_on_chain.odb" --out "$out/spare_on_chain"
expect_fail missing_database "scan_shift" \
  python3 scripts/checks/scan_shift.py part "$out/none.odb" --out "$out/missing"
expect_fail top_without_partition "scan_shift" \
  python3 scripts/checks/scan_shift.py top "$part_db" --out "$out/no_partition"

# ------------------------------------------------------------------------------
# Routed partition: fill, diodes and repair cells in the netlist
# ------------------------------------------------------------------------------
if [ -n "$part_routed" ]; then
  expect_lengths routed "$part_routed"
  if ! cmp -s "$out/placed.tsv" "$out/routed.tsv"; then
    echo "MISSED routed_lengths: the routed chains differ from the placed ones"
    missed=$((missed + 1))
  fi
  rm -rf "$out/routed_databases"
  openroad -python -no_splash -exit tests/checks/damage_scan.py "$part_routed" "$out/routed_databases" flop_skipped \
    > "$out/routed_damage.log" 2>&1 || { tail -n 20 "$out/routed_damage.log"; echo "FAIL damage"; exit 1; }
  expect_fail routed_flop_skipped "chain_1: the pattern arrives after" \
    python3 scripts/checks/scan_shift.py part "$out/routed_databases/flop_skipped.odb" --out "$out/routed_flop_skipped"
else
  echo "routed partition not tested: no routed database given"
fi

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_scan_shift: $missed broken inputs passed"
  exit 1
fi
echo "PASS test_scan_shift"
