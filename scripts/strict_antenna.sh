#!/bin/sh
# ==============================================================================
# strict_antenna.sh : stricter copy of the kit's antenna deck
# ==============================================================================

# The kit's deck counts a protection diode on a net even where only a higher
# metal joins it to the gate, so a long lower-metal wire cut off from its
# driver at that step goes unseen. This copy drops the net-wide diode flag and
# takes a ratio of zero only where the diode is joined at the step checked.
# The copy is made at run time in the build folder, never committed.

set -e
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
out=$1

[ -f "$deck_dir/antenna.drc" ] || { echo "strict_antenna: no kit deck in $deck_dir"; exit 1; }
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each of the three edits must have taken.
for pattern in "put('has_diode', 0)" '"d" => diode' 'area(d) > 0.16 ? 0 : area'; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "strict_antenna: edit '$pattern' missing"; exit 1; }
done
