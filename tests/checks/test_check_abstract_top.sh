#!/bin/bash
# ==============================================================================
# test_check_abstract_top.sh
# check_abstract_top must fail on every damaged abstract
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/abstract_top
lef=${1:-build/top/acq_top.lef}
db=${2:-build/top/6_final.odb}
# The clear-track count holds whatever the verdict on the other rules, so a
# failed report serves too
rules=${3:-build/top/6_final.rules.rpt}
if [ $# -lt 3 ] && [ ! -e "$rules" ]; then
  rules=$rules.failed
fi
mkdir -p "$out"
check="scripts/checks/guard.sh check_abstract_top openroad -python -no_splash -exit -threads 4 scripts/checks/check_abstract_top.py"
missed=0

source tests/checks/expect_fail.sh

rm -rf "$out/damaged"
python3 tests/checks/damage_abstract_top.py "$lef" "$rules" "$out/damaged" > "$out/damage.log" 2>&1 \
  || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }

# The clean abstract must pass, or the damaged ones prove nothing
if ! $check --lef "$lef" --db "$db" --rules "$rules" > "$out/clean.log" 2>&1; then
  tail -n 20 "$out/clean.log"
  echo "FAIL test_check_abstract_top: the clean abstract $lef fails"
  exit 1
fi

for damage in metal4_on_open_track metal4_obstruction_dropped; do
  expect_fail "$damage" reserved_tracks $check --lef "$out/damaged/$damage.lef" --db "$db" --rules "$rules"
done
for damage in strap_not_pin obstruction_over_strap; do
  expect_fail "$damage" supply_pins $check --lef "$out/damaged/$damage.lef" --db "$db" --rules "$rules"
done
expect_fail obstruction_hole obstruction \
  $check --lef "$out/damaged/obstruction_hole.lef" --db "$db" --rules "$rules"
expect_fail pin_obstructed pin_access \
  $check --lef "$out/damaged/pin_obstructed.lef" --db "$db" --rules "$rules"
expect_fail polygon "check_abstract_top: could not run" \
  $check --lef "$out/damaged/polygon.lef" --db "$db" --rules "$rules"
expect_fail no_clear_count "check_abstract_top: could not run" \
  $check --lef "$lef" --db "$db" --rules "$out/damaged/no_clear_count.rules.rpt"
expect_fail missing_lef "check_abstract_top: could not run" \
  $check --lef "$out/damaged/none.lef" --db "$db" --rules "$rules"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_check_abstract_top: $missed bad inputs passed"
  exit 1
fi
echo "PASS test_check_abstract_top"
