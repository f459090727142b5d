#!/usr/bin/env bash
# The kit's extra DRC rules (its maximal deck) on one GDS, outside make signoff because they take
# hours at this size. Lists the markers by rule, and fails on any marker or a run that leaves no
# report.
# Usage: scripts/drc_extra.sh GDS TOPCELL OUTPUT_FOLDER [THREADS]
set -eu
gds=$(realpath "$1")
topcell=$2
out=$(realpath -m "$3")
threads=${4:-2}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

mkdir -p "$out"
rm -f "$out/extra.lyrdb" "$out/extra.log"
sha256sum "$gds" > "$out/input.sha256"
started=$SECONDS
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/extra.lyrdb" \
    -rd log="$out/extra.log" -rd threads="$threads" -rd run_mode=deep -rd no_recommended=false \
    > "$out/klayout.log" 2>&1
echo "$topcell: extra rules ran in $((SECONDS - started)) s on $(cut -c1-16 "$out/input.sha256")"
python3 - "$out/extra.lyrdb" <<'PYTHON'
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
