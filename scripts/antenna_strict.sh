#!/usr/bin/env bash
# antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna deck takes a gate as protected when any diode joins its net,
# even one that only a higher metal reaches, so a long lower-metal wire into a
# gate passes when the diode sits beyond a layer change. This run rewrites a copy
# of the deck so that only a diode counts which the ratio's own layers reach, and
# fails on any marker.
set -euo pipefail

gds=$(realpath "${1:?gds}")
top=${2:?top cell}
out=${3:?output folder}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$decks/antenna.drc" ] || { echo "ANTENNA-FAIL no deck at $decks/antenna.drc"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# each edit must change the deck, or the rewrite no longer fits the kit's version
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/antenna_strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
    grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "ANTENNA-FAIL deck rewrite did not apply: $pattern"; exit 1; }
done

klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="${THREADS:-4}" > "$out/antenna.log" 2>&1 \
    || { tail -20 "$out/antenna.log"; echo "ANTENNA-FAIL deck run failed"; exit 1; }
! grep -q '^ERROR' "$out/antenna.log" || { grep '^ERROR' "$out/antenna.log"; echo "ANTENNA-FAIL deck run failed"; exit 1; }
grep -q 'Starting cumulative antenna ratio calculations' "$out/antenna.log" \
    || { echo "ANTENNA-FAIL the deck did not reach the ratio calculation"; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "ANTENNA-FAIL no report"; exit 1; }

markers=$("$PYTHON_EXE" - "$out/antenna.lyrdb" <<'PY'
import sys
import klayout.rdb as rdb
database = rdb.ReportDatabase()
database.load(sys.argv[1])
total = 0
for category in database.each_category():
    if category.num_items():
        print("%s %d" % (category.name(), category.num_items()), file=sys.stderr)
        total += category.num_items()
print(total)
PY
)
if [ "$markers" -ne 0 ]; then
    echo "ANTENNA-FAIL $markers markers under the strict antenna rules ($out/antenna.lyrdb)"
    exit 1
fi
echo "antenna: 0 markers under the strict antenna rules on $top"
