#!/bin/bash
# ==============================================================================
# test_check_spares.sh
# check_spares must pass its database and fail every damaged copy
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/spares
level=${1:-part}
database=${2:-build/$level/6_final.odb}
fixed_list=${3:-build/$level/spares_fixed.tsv}
targets=${4:-scripts/checks/targets.toml}
mkdir -p "$out"
check="scripts/checks/guard.sh check_spares openroad -python -no_splash -exit scripts/checks/check_spares.py"
missed=0

source tests/checks/expect_fail.sh

# The damages prove nothing unless the database itself passes
if ! $check "$level" "$database" "$fixed_list" --targets "$targets" > "$out/good.log" 2>&1; then
  grep '^FAIL' "$out/good.log"
  echo "FAIL test_check_spares: $database does not pass"
  exit 1
fi
echo "passed $database"

rm -rf "$out/databases"
openroad -python -no_splash -exit tests/checks/damage_spares.py "$database" "$out/databases" \
  > "$out/damage.log" 2>&1 || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }
while read -r damage miss; do
  expect_fail "$damage" "$miss" $check "$level" "$out/databases/$damage.odb" "$fixed_list" --targets "$targets"
done < "$out/databases/expected.txt"

# ------------------------------------------------------------------------------
# Inputs that cannot be read
# ------------------------------------------------------------------------------
expect_fail missing_database "check_spares: could not run" $check "$level" "$out/none.odb" "$fixed_list" \
  --targets "$targets"
expect_fail missing_fixed_list "check_spares: could not run" $check "$level" "$database" "$out/none.tsv" \
  --targets "$targets"
tail -n +2 "$fixed_list" > "$out/headless.tsv"
expect_fail headless_fixed_list "check_spares: could not run" $check "$level" "$database" "$out/headless.tsv" \
  --targets "$targets"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_check_spares: $missed bad inputs passed"
  exit 1
fi
echo "PASS test_check_spares"
