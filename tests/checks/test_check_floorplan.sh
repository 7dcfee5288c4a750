#!/bin/bash
# ==============================================================================
# test_check_floorplan.sh
# check_floorplan must fail on every damaged copy
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/floorplan
part_db=${1:-build/part/3_place.odb}
top_db=${2:-build/top/placed.odb}
mkdir -p "$out"
check="scripts/checks/guard.sh check_floorplan openroad -python -no_splash -exit scripts/checks/check_floorplan.py"
missed=0

source tests/checks/expect_fail.sh

# ------------------------------------------------------------------------------
# Damaged databases
# ------------------------------------------------------------------------------
for level in part top; do
  source_db=$part_db
  [ "$level" = top ] && source_db=$top_db
  rm -rf "$out/$level"
  openroad -python -no_splash -exit tests/checks/damage_floorplan.py "$level" "$source_db" "$out/$level" \
    > "$out/damage_$level.log" 2>&1 || { tail -n 20 "$out/damage_$level.log"; echo "FAIL damage $level"; exit 1; }
  while read -r damage miss; do
    expect_fail "${level}_$damage" "$miss" $check "$level" "$out/$level/$damage.odb"
  done < "$out/$level/expected.txt"
done

# ------------------------------------------------------------------------------
# Inputs that cannot be read
# ------------------------------------------------------------------------------
expect_fail missing_database check_floorplan $check part "$out/none.odb"
head -c 100000 "$part_db" > "$out/truncated.odb"
expect_fail truncated_database check_floorplan $check part "$out/truncated.odb"
grep -v '^utilization_placed_pct' scripts/checks/targets.toml | sed 's/^\[\[part.macro\]\]/[[part.macros]]/' \
  > "$out/broken_targets.toml"
expect_fail broken_targets check_floorplan $check part "$part_db" --targets "$out/broken_targets.toml"
expect_fail wrong_level check_floorplan $check top "$part_db"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_check_floorplan: $missed damaged inputs passed"
  exit 1
fi
echo "PASS test_check_floorplan"
