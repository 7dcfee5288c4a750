#!/bin/bash
# ==============================================================================
# test_check_clock.sh
# check_clock must fail on a late sink, no tree and fast-slew limits
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/clock
tree_db=${1:-build/part/4_cts.odb}
placed_db=${2:-build/part/3_place.odb}
mkdir -p "$out"
missed=0

guard="scripts/checks/guard.sh check_clock"
source tests/checks/expect_fail.sh

# ------------------------------------------------------------------------------
# A sink twelve delay cells late, and a database without a tree
# ------------------------------------------------------------------------------
openroad -python -no_splash -exit tests/checks/damage_clock.py "$tree_db" "$out/late_sink.odb" \
  > "$out/damage.log" 2>&1 || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }
expect_fail late_sink "skew_ns" \
  python3 scripts/checks/check_clock.py db part "$out/late_sink.odb" --out "$out/late_sink"
expect_fail no_tree "tree_slow" \
  python3 scripts/checks/check_clock.py db part "$placed_db" --out "$out/no_tree"

# ------------------------------------------------------------------------------
# A clock-path slew limit that no tree meets, and one that cannot be read
# ------------------------------------------------------------------------------
mkdir -p "$out/tight" "$out/unreadable"
cp constraints/*.sdc "$out/tight/"
echo "set_max_transition 0.020 -clock_path [get_clocks clk]" >> "$out/tight/acq_part.func.sdc"
cp constraints/*.sdc "$out/unreadable/"
echo "set_max_transition -clock_path \$limit [get_clocks clk]" >> "$out/unreadable/acq_part.func.sdc"
for case in tight unreadable; do
  sed "s#^constraints *=.*#constraints = \"$out/$case/*.sdc\"#" scripts/checks/targets.toml > "$out/$case.toml"
done
expect_fail tight_slew "clock_slew_ns_" \
  python3 scripts/checks/check_clock.py db part "$tree_db" --targets "$out/tight.toml" --out "$out/tight_run"
expect_fail unreadable_slew "check_clock: could not run" \
  python3 scripts/checks/check_clock.py db part "$tree_db" --targets "$out/unreadable.toml" --out "$out/unreadable_run"

# ------------------------------------------------------------------------------
# Inputs that are missing
# ------------------------------------------------------------------------------
expect_fail missing_database "check_clock: could not run" \
  python3 scripts/checks/check_clock.py db part "$out/none.odb" --out "$out/missing"
sed -e 's#^part_netlist *=.*#part_netlist = "'"$out"'/none.v"#' -e 's#^top_netlist *=.*#top_netlist = "'"$out"'/none.v"#' scripts/checks/targets.toml > "$out/no_netlist.toml"
expect_fail missing_netlist "check_clock: could not run" \
  python3 scripts/checks/check_clock.py flat --targets "$out/no_netlist.toml" --out "$out/flat_missing"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_check_clock: $missed bad inputs passed"
  exit 1
fi
echo "PASS test_check_clock"
