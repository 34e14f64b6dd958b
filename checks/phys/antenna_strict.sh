#!/usr/bin/env bash
# Strict antenna run on a merged GDS
set -euo pipefail
top=$2
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$3"

# Pass absolute paths, since the deck opens its report beside the input
gds=$(realpath "$1")
out=$(realpath "$3")

# Derive the strict deck from the kit's. The kit's deck lets a diode that any
# metal joins protect every layer of the net, so a gate that only a higher
# metal ties to an edge diode passes. This copy counts a diode only on the
# layers that already join it, and holds every gate to the rule without a
# diode otherwise.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"

# Refuse a deck that the edits missed
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "FAIL check-antenna-strict: the kit's antenna deck no longer matches the edit for: $pattern"
        exit 1
    fi
done

# Run it
echo "running the strict antenna deck on $gds (about five minutes at the top)"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/$top.lyrdb" \
    -rd threads="${THREADS:-4}" > "$out/$top.log" 2>&1
