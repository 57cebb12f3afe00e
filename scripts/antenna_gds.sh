#!/bin/bash
set -u
cd "$(dirname "$0")/.."

gds=$1
top=$2
out=$3
rules=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "ANTENNA FAIL $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout not found"
for file in "$gds" "$rules/antenna.drc"; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"
# The deck takes a relative report path from the GDS's folder.
out=$(realpath "$out")

# STRICT DECK
# The kit's deck takes a gate as protected when a diffusion joins its net on
# any layer, and then allows a ratio of 20000. This copy counts the metal of
# each layer unless a diffusion joins the gate by that layer, and holds the
# sum to 200 throughout. Each edit must have taken.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$rules'"; do
  grep -qF "$edit" "$out/strict.drc" || fail "the strict deck lacks: $edit"
done

# RUN
timeout 7200 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads=4 > "$out/antenna.log" 2>&1 || fail "klayout exited with $?, see $out/antenna.log"
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck stopped before its last rule, see $out/antenna.log"

python3 scripts/antenna_report.py "$out/antenna.lyrdb" || exit 1
echo "ANTENNA PASS $gds"
