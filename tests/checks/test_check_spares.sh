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
while read -r damage miss used; do
  expect_fail "$damage" "$miss" $check "$level" "$out/databases/$damage.odb" "$fixed_list" --targets "$targets" \
    ${used:+--used "$out/databases/$used"}
done < "$out/databases/expected.txt"

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------
used="$out/databases/used_buffer.tsv"
if ! $check "$level" "$out/databases/buffer_inserted.odb" "$fixed_list" --targets "$targets" --used "$used" \
    > "$out/buffer_inserted_listed.log" 2>&1; then
  echo "MISSED buffer_inserted_listed: a listed buffer in use fails ($(grep -m 1 '^FAIL' "$out/buffer_inserted_listed.log"))"
  missed=$((missed + 1))
elif ! grep -q "^spares_used sg13g2_buf_1 *1$" "$out/buffer_inserted_listed.log"; then
  echo "MISSED buffer_inserted_listed: no figure of one used sg13g2_buf_1"
  missed=$((missed + 1))
else
  echo "passed buffer_inserted_listed"
fi
expect_fail used_output_free "used: 1 faults" $check "$level" "$database" "$fixed_list" --targets "$targets" \
  --used "$used"
{ printf 'instance\tfunction\n'; printf 'spare_999_buffer\tno such spare\n'; } > "$out/used_unknown.tsv"
expect_fail used_unknown "used: 1 listed names" $check "$level" "$database" "$fixed_list" --targets "$targets" \
  --used "$out/used_unknown.tsv"
{ cat "$used"; tail -n 1 "$used"; } > "$out/used_twice.tsv"
expect_fail used_twice "check_spares: could not run" $check "$level" "$out/databases/buffer_inserted.odb" \
  "$fixed_list" --targets "$targets" --used "$out/used_twice.tsv"
{ cat "$used"; cut -f 1 "$used" | tail -n 1; } > "$out/used_unparsable.tsv"
expect_fail used_unparsable "check_spares: could not run" $check "$level" "$out/databases/buffer_inserted.odb" \
  "$fixed_list" --targets "$targets" --used "$out/used_unparsable.tsv"
expect_fail used_headless "check_spares: could not run" $check "$level" "$out/databases/buffer_inserted.odb" \
  "$fixed_list" --targets "$targets" --used "$fixed_list"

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
