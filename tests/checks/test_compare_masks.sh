#!/bin/bash
# ==============================================================================
# test_compare_masks.sh
# compare_masks must name every changed and forbidden mask
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}/tests/masks
gds=${1:-build/top/6_final.gds}
top=${2:-acq_top}
mkdir -p "$out"
check="scripts/checks/guard.sh compare_masks python3 scripts/checks/compare_masks.py"
missed=0

source tests/checks/expect_fail.sh

# Passes and ends its report with the changed masks named
expect_pass() {
  local label=$1 masks=$2
  shift 2
  local log="$out/$label.log"
  if ! $check "$@" --report "$out/$label.rpt" > "$log" 2>&1; then
    echo "MISSED $label: the check fails ($(grep -m 1 '^FAIL' "$log"))"
    missed=$((missed + 1))
  elif [ "$(tail -n 1 "$out/$label.rpt")" != "changed masks: $masks" ]; then
    echo "MISSED $label: the report ends with '$(tail -n 1 "$out/$label.rpt")', not 'changed masks: $masks'"
    missed=$((missed + 1))
  else
    echo "passed $label: changed masks: $masks"
  fi
}

# The damages prove nothing unless the file passes against itself
expect_pass unchanged none "$gds" "$gds" "$top" --held Metal5

rm -rf "$out/layouts"
python3 tests/checks/damage_masks.py "$gds" "$top" "$out/layouts" > "$out/damage.log" 2>&1 \
  || { tail -n 20 "$out/damage.log"; echo "FAIL damage"; exit 1; }

# ------------------------------------------------------------------------------
# Changes that must fail
# ------------------------------------------------------------------------------
expect_fail metal5_held "held: Metal5.drawing" \
  $check "$gds" "$out/layouts/metal5_in_top.gds" "$top" --held Metal5 --report "$out/metal5_held.rpt"
expect_fail activ_in_top "front_end: Activ.drawing" \
  $check "$gds" "$out/layouts/activ_in_top.gds" "$top" --report "$out/activ_in_top.rpt"
expect_fail metal1_in_cell "hierarchy: 1 cells below $top changed" \
  $check "$gds" "$out/layouts/metal1_in_cell.gds" "$top" --report "$out/metal1_in_cell.rpt"

# ------------------------------------------------------------------------------
# Changes that pass
# ------------------------------------------------------------------------------
expect_pass metal2_not_held Metal2 "$gds" "$out/layouts/metal2_in_top.gds" "$top" --held Metal5
expect_pass via_cell_added "Metal2 Via2 Metal3" "$gds" "$out/layouts/via_cell_added.gds" "$top" --held Metal5

# ------------------------------------------------------------------------------
# Inputs that cannot be read
# ------------------------------------------------------------------------------
expect_fail missing_eco "compare_masks: could not run" \
  $check "$gds" "$out/none.gds" "$top" --report "$out/missing_eco.rpt"
expect_fail wrong_top "compare_masks: could not run" \
  $check "$gds" "$gds" "${top}_none" --report "$out/wrong_top.rpt"
expect_fail unknown_held_layer "compare_masks: could not run" \
  $check "$gds" "$gds" "$top" --held Metal9 --report "$out/unknown_held_layer.rpt"
head -c 4096 "$gds" > "$out/truncated.gds"
expect_fail truncated_base "compare_masks: could not run" \
  $check "$out/truncated.gds" "$gds" "$top" --report "$out/truncated_base.rpt"

if [ "$missed" -ne 0 ]; then
  echo "FAIL test_compare_masks: $missed inputs misjudged"
  exit 1
fi
echo "PASS test_compare_masks"
