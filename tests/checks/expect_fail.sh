# ==============================================================================
# expect_fail.sh
# Expected failure of a check on damaged input
# ==============================================================================

# Counts a miss in missed unless the command, after the words of guard where
# the caller sets it, exits non-zero and prints the named FAIL line. The log
# goes to the caller's out folder.
expect_fail() {
  local label=$1 miss=$2
  shift 2
  local log="$out/$label.log"
  # guard is split into words on purpose
  if ${guard:-} "$@" > "$log" 2>&1; then
    echo "MISSED $label: the check passed"
    missed=$((missed + 1))
  elif ! grep -q "^FAIL $miss" "$log"; then
    echo "MISSED $label: no 'FAIL $miss' line"
    missed=$((missed + 1))
  else
    echo "caught $label: $(grep -m 1 "^FAIL $miss" "$log")"
  fi
}
