#!/bin/bash
# ==============================================================================
# test_check_tm2.sh
# check_tm2 must fail on any TopMetal2 shape
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/tm2
part_db=${1:-build/part/3_place.odb}
mkdir -p "$out"
check="scripts/checks/guard.sh check_tm2 openroad -python -no_splash -exit scripts/checks/check_tm2.py"
missed=0

source tests/checks/expect_fail.sh

openroad -python -no_splash -exit tests/checks/damage_tm2.py "$part_db" "$out" > "$out/damage.log" 2>&1 \
  || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }
klayout -b -r tests/checks/make_gds.py -rd out="$out" > "$out/gds.log" 2>&1 \
  || { tail -n 20 "$out/gds.log"; echo "FAIL gds"; exit 1; }

for damage in supply_strap signal_wire port_pin; do
  expect_fail "$damage" topmetal2 $check --db "$out/$damage.odb"
done
expect_fail gds_shape topmetal2 $check --gds "$out/with_topmetal2.gds"
expect_fail missing_gds "check_tm2: could not run" $check --gds "$out/none.gds"
expect_fail no_input "check_tm2: could not run" $check

# The clean file must pass, or the GDS count proves nothing
if ! $check --gds "$out/without_topmetal2.gds" > "$out/clean_gds.log" 2>&1; then
  echo "MISSED clean_gds: a GDS without TopMetal2 fails"
  missed=$((missed + 1))
fi

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_check_tm2: $missed bad inputs passed"
  exit 1
fi
echo "PASS test_check_tm2"
