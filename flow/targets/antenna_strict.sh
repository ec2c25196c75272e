#!/usr/bin/env bash
# Stricter antenna check of a GDS
#
# The kit's antenna deck lets a diode protect every gate of its net, even where only a higher
# metal joins them, so the partial nets of the lower layers go unjudged. This copy of the deck
# counts a diode only on the part of the net that the layer under test already connects, and
# drops the net-wide diode exemption. The copy is made at run time from the installed kit.
#
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR expect
#   expect is "clean" (pass with no violation) or "violations" (pass with at least one)

set -euo pipefail

gds=$1
topcell=$2
out=$3
expect=$4
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

case $expect in
  clean|violations) ;;
  *) echo "antenna_strict: expect must be clean or violations, not $expect" >&2; exit 2 ;;
esac
if [[ ! -f $gds ]]; then
  echo "antenna_strict: no GDS at $gds" >&2
  exit 2
fi
mkdir -p "$out"

# Make the stricter copy and check that each of its three edits took
echo "antenna_strict: making the stricter deck in $out/strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [[ $edits -ne 4 ]]; then
  echo "antenna_strict: expected 4 changed lines in the deck copy, found $edits" >&2
  exit 2
fi

# Run the deck
echo "antenna_strict: checking $gds ($topcell)"
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
  -rd report="$(realpath "$out")/antenna.lyrdb" > "$out/antenna.log" 2>&1 || {
  echo "antenna_strict: the deck failed, see $out/antenna.log" >&2
  exit 2
}
if [[ ! -s $out/antenna.lyrdb ]] || ! grep -q '</report-database>' "$out/antenna.lyrdb"; then
  echo "antenna_strict: no complete report in $out/antenna.lyrdb" >&2
  exit 2
fi

# Count the marked nets by rule
count=$(grep -c '<item>' "$out/antenna.lyrdb" || true)
grep -o "<category>'[^<]*'</category>" "$out/antenna.lyrdb" | sort | uniq -c \
  | sed -e "s/<category>'//; s/'<\/category>//" > "$out/rules.txt" || true
echo "antenna_strict: $count violations in $gds"
cat "$out/rules.txt"
if [[ $expect == clean && $count -ne 0 ]]; then
  echo "antenna_strict: FAIL, $count violations" >&2
  exit 1
fi
if [[ $expect == violations && $count -eq 0 ]]; then
  echo "antenna_strict: FAIL, no violation found in a layout that has them" >&2
  exit 1
fi
echo "antenna_strict: PASS"
