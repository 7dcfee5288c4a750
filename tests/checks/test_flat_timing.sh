#!/bin/bash
# ==============================================================================
# test_flat_timing.sh
# flat_timing must fail on missed slack and missing inputs
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/flat_timing
part_db=${1:-build/part/3_place.odb}
top_db=${2:-build/top/placed.odb}
mkdir -p "$out"
missed=0

guard="scripts/checks/guard.sh flat_timing"
source tests/checks/expect_fail.sh

# Views of the placed levels: no clock tree, so the slack is far below zero
for level in part top; do
  database=$part_db
  [ "$level" = top ] && database=$top_db
  VIEWS_DB=$database VIEWS_OUT=$out/$level openroad -no_splash -threads 4 -exit tests/checks/placed_views.tcl \
    > "$out/views_$level.log" 2>&1 || { tail -n 20 "$out/views_$level.log"; echo "FAIL views $level"; exit 1; }
done

# One corner and mode keeps the test short
settings() {
  sed -e "s#^part_netlist *=.*#part_netlist = \"${2:-$out/part.v}\"#" \
      -e "s#^top_netlist *=.*#top_netlist = \"$out/top.v\"#" \
      -e "s#^part_spef *=.*#part_spef = { slow = \"$1\" }#" \
      -e "s#^top_spef *=.*#top_spef = { slow = \"$out/top.spef\" }#" \
      -e "/^\[flat\]/,\$ s#^corners *=.*#corners = [\"slow\"]#" \
      -e "/^\[flat\]/,\$ s#^modes *=.*#modes = { func = \"constraints/acq_top.func.sdc\" }#" \
      scripts/checks/targets.toml
}
settings "$out/part.spef" > "$out/placed.toml"
settings "$out/top.spef" > "$out/wrong_spef.toml"
settings "$out/none.spef" > "$out/missing_spef.toml"
settings "$out/part.spef" "$out/none.v" > "$out/missing_netlist.toml"

expect_fail missed_slack "setup_func_slow" \
  python3 scripts/checks/flat_timing.py --targets "$out/placed.toml" --out "$out/placed"
expect_fail partition_parasitics_wrong "parasitics_func_slow" \
  python3 scripts/checks/flat_timing.py --targets "$out/wrong_spef.toml" --out "$out/wrong_spef"
expect_fail partition_parasitics_missing "flat_timing: could not run" \
  python3 scripts/checks/flat_timing.py --targets "$out/missing_spef.toml" --out "$out/missing_spef"
expect_fail partition_netlist_missing "flat_timing: could not run" \
  python3 scripts/checks/flat_timing.py --targets "$out/missing_netlist.toml" --out "$out/missing_netlist"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_flat_timing: $missed bad inputs passed"
  exit 1
fi
echo "PASS test_flat_timing"
