#!/usr/bin/env bash
# The kit's antenna rules made strict, on one GDS: a net's ratio at a layer counts as protected
# only by a diode joined at or below that layer, not by one that a higher metal joins. A hardened
# partition's abstract has no antenna values, so the router cannot see the nets that cross its
# edge; this run reads the top's GDS with the partitions merged and sees them. The strict deck is
# written into the output folder from the kit's deck at run time; the run fails if any of its
# three changes does not take, on any marker, and on a run that leaves no report.
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTPUT_FOLDER [THREADS]
set -eu
gds=$(realpath "$1")
topcell=$2
out=$(realpath -m "$3")
threads=${4:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
        "script_dir = '$decks'"; do
    grep -qF "$change" "$out/strict.drc" \
        || { echo "the kit's antenna deck has changed: '$change' is not in the strict copy"; exit 1; }
done

sha256sum "$gds" > "$out/input.sha256"
started=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd log="$out/antenna.log" -rd threads="$threads" > "$out/klayout.log" 2>&1
echo "$topcell: strict antenna rules ran in $((SECONDS - started)) s on $(cut -c1-16 "$out/input.sha256")"
python3 - "$out/antenna.lyrdb" <<'PYTHON'
import collections
import os
import sys
import xml.etree.ElementTree as tree

if not os.path.exists(sys.argv[1]):
    sys.exit(f"{sys.argv[1]}: no report written, see klayout.log beside it")
root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit(f"{sys.argv[1]}: no rule categories read")
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"FAIL  {rule}: {count} markers")
print(f"{len(rules)} rules, {sum(markers.values())} markers")
sys.exit(1 if markers else 0)
PYTHON
