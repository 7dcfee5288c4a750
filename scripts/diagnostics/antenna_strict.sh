#!/bin/bash
# ==============================================================================
# antenna_strict.sh
# Kit antenna deck without the higher-metal diode credit
# ==============================================================================
# The kit's antenna deck credits a gate's net with its driver's diffusion even
# where only a metal above the one being etched joins them. This run takes the
# credit away at every layer that the diffusion has not yet reached, so that a
# partition pin whose driver climbs above the pin's layer shows at the top.
# The deck is derived at run time from the kit's own and is not kept.
set -euo pipefail

# KLayout takes a relative report path from the GDS's folder
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$decks/antenna.drc"; do
  [ -f "$file" ] || { echo "antenna_strict: $file is missing"; exit 1; }
done
mkdir -p "$out"

# Diode credit only where the diffusion is joined at this layer or below
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/antenna_strict.drc"
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area' "put('has_diode', 0)"; do
  grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "antenna_strict: the kit's deck no longer matches ($pattern)"; exit 1; }
done

klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna_strict.lyrdb" -rd threads="$threads" > "$out/antenna_strict.log" 2>&1
# KLayout exits cleanly after a failed report write
if grep -q '^ERROR' "$out/antenna_strict.log" || [ ! -s "$out/antenna_strict.lyrdb" ]; then
  grep '^ERROR' "$out/antenna_strict.log"
  echo "antenna_strict: the deck did not write its report"
  exit 1
fi
python3 "$(dirname "$0")/antenna_strict.py" "$out/antenna_strict.lyrdb" | tee "$out/antenna_strict.rpt"
