#!/bin/bash
# ==============================================================================
# test_check_abstract_antenna.sh
# check_abstract_antenna must fail on every damaged abstract
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/abstract_antenna
lef=${1:-build/part/acq_part.lef}
db=${2:-build/part/6_final.odb}
# The top's abstract is judged with the partition's
part=()
if [ $# -ge 3 ]; then
  part=(--part-lef "$3")
fi
mkdir -p "$out"
check="scripts/checks/guard.sh check_abstract_antenna openroad -python -no_splash -exit -threads 4 scripts/checks/check_abstract_antenna.py"
missed=0

source tests/checks/expect_fail.sh

rm -rf "$out/damaged"
python3 tests/checks/damage_abstract_antenna.py "$lef" "$out/damaged" > "$out/damage.log" 2>&1 \
  || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }

# The clean abstract must pass, or the damaged ones prove nothing
if ! $check --lef "$lef" --db "$db" "${part[@]}" > "$out/clean.log" 2>&1; then
  tail -n 20 "$out/clean.log"
  echo "FAIL test_check_abstract_antenna: the clean abstract $lef fails"
  exit 1
fi

for damage in gate_removed metal_layer_removed; do
  expect_fail "$damage" missing_area $check --lef "$out/damaged/$damage.lef" --db "$db" "${part[@]}"
done
expect_fail area_scaled area_difference $check --lef "$out/damaged/area_scaled.lef" --db "$db" "${part[@]}"
expect_fail oxide2 "check_abstract_antenna: could not run" \
  $check --lef "$out/damaged/oxide2.lef" --db "$db" "${part[@]}"
expect_fail missing_lef "check_abstract_antenna: could not run" \
  $check --lef "$out/damaged/none.lef" --db "$db" "${part[@]}"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_check_abstract_antenna: $missed bad inputs passed"
  exit 1
fi
echo "PASS test_check_abstract_antenna"
