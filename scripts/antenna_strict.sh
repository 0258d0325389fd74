#!/bin/sh
# Strict antenna check of a GDS with the kit's own antenna deck, changed at run time so that a
# diode counts only by the ratio rules that allow for diodes, as the sign-off command's help
# gives it ('signoff help closing', IHP SG13G2): the kit's deck passes a gate whose net holds
# any diode, and counts a driver that only a higher metal joins, so nets into an SRAM or a
# hardened block can break the rule in the GDS while the deck passes. The deck is generated in
# the work folder from the installed kit; nothing of the kit is kept in the repository.
# usage: antenna_strict.sh GDS TOPCELL WORKDIR [THREADS]
# Exit 0 only when the report exists, parses, and holds no marker.
set -eu
gds=$1
top=$2
work=$3
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$gds" || { echo "antenna-strict: FAIL, no GDS $gds"; exit 1; }
test -f "$deck_dir/antenna.drc" || { echo "antenna-strict: FAIL, no kit deck in $deck_dir"; exit 1; }
mkdir -p "$work"
# absolute paths: the deck reads the report's path from the GDS's folder
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
work=$(cd "$work" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict_antenna.drc"
# the three edits must all have taken, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -q -F "$pattern" "$work/strict_antenna.drc" || { echo "antenna-strict: FAIL, deck edit missing: $pattern"; exit 1; }
done
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" > "$work/antenna.log" 2>&1 || { tail -20 "$work/antenna.log"; echo "antenna-strict: FAIL, klayout stopped"; exit 1; }
python3 - "$work/antenna.lyrdb" <<'PY'
import collections
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"antenna-strict: FAIL, report unreadable: {error}")
listed = root.find("categories")
categories = [c.findtext("name") for c in listed.iter("category") if c.findtext("name")] if listed is not None else []
if not categories:
    sys.exit("antenna-strict: FAIL, the report names no rule")
counts = collections.Counter(item.find("category").text.strip("'") for item in root.iter("item"))
print(f"antenna-strict: {len(categories)} rules, {sum(counts.values())} markers")
for name, count in sorted(counts.items()):
    print(f"antenna-strict:   {name}: {count}")
if counts:
    sys.exit("antenna-strict: FAIL")
print("antenna-strict: pass")
PY
