#!/bin/bash
# ==============================================================================
# check.sh
# Reads one level's hand-off files back in their tools
# ==============================================================================
# Usage: check.sh DESIGN FOLDER LOGS [BLOCK_FOLDER ...]. A block folder holds
# the hand-off of a hardened block that the netlist instantiates. The logs go
# to LOGS, so that the hand-off folder itself is only read.
set -uo pipefail

design=$1
folder=$2
logs=$3
shift 3
blocks=("$@")
here=$(dirname "$0")

fail() {
  echo "FAIL handoff $design: $*"
  exit 1
}

# Every file present and not empty
files=("$folder/$design.gds" "$folder/$design.lef" "$folder/$design.v"
       "$folder/$design.func.sdc" "$folder/$design.shift.sdc" "$folder/$design.spares.tsv")
for corner in slow typ fast; do
  files+=("$folder/${design}_$corner.lib" "$folder/${design}_$corner.spef")
done
for block in "${blocks[@]}"; do
  name=$(basename "$block")
  files+=("$block/$name.lef" "$block/${name}_slow.lib" "$block/${name}_typ.lib" "$block/${name}_fast.lib")
done
for file in "${files[@]}"; do
  test -s "$file" || fail "missing or empty $file"
done

mkdir -p "$logs" || fail "no log folder $logs"

# One tool session a step; an exit status, an ERROR line or a traceback fails it
step() {
  local name=$1
  shift
  local log=$logs/${design}_$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || grep -qE 'ERROR|^Error|Traceback' "$log"; then
    tail -n 20 "$log"
    fail "$name read-back, status $status (log $log)"
  fi
  grep -E '^(lef|liberty|netlist|sdc|gds|spares) |^Found .* drivers' "$log"
}

# Views of a metal-only change, where the hand-off carries them
lengths=$folder/$design.scan_lengths.tsv
if [ -e "$lengths" ]; then
  [ "$(head -n 1 "$lengths")" = "$(printf 'chain\tscan_in\tscan_out\tflops')" ] && [ "$(wc -l < "$lengths")" -gt 1 ] \
    || fail "$lengths lacks its header or its chains"
  echo "scan     $design: $(($(wc -l < "$lengths") - 1)) chains, $(awk -F'\t' 'NR > 1 {sum += $4} END {print sum}' "$lengths") flops"
fi
masks=$folder/$design.masks.rpt
if [ -e "$masks" ]; then
  grep -qx "verdict: PASS" "$masks" && tail -n 1 "$masks" | grep -q "^changed masks: " \
    || fail "$masks is no passing mask comparison"
  echo "masks    $design: $(tail -n 1 "$masks")"
fi

export HANDOFF_FOLDER=$folder HANDOFF_DESIGN=$design HANDOFF_BLOCKS="${blocks[*]}"
step views   openroad -no_splash -no_init -exit "$here/views.tcl"
step netlist openroad -no_splash -no_init -exit "$here/netlist.tcl"
step spares  python3 "$here/spare_list.py" check "$folder/$design.spares.tsv" "$folder/$design.v"
names=()
for block in "${blocks[@]}"; do
  names+=("$(basename "$block")")
done
step gds "${PYTHON_EXE:?PYTHON_EXE names no Python with klayout}" "$here/gds.py" \
  "$folder/$design.gds" "$design" "${names[@]}"
echo "PASS handoff $design: $folder reads back"
