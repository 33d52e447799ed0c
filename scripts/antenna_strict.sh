#!/bin/bash
# Usage: antenna_strict.sh LEVEL OUT
#        antenna_strict.sh --inject OUT
set -u

# ARGUMENTS
inject=0
if [ "${1:-}" = "--inject" ]; then
  inject=1
  shift
  level=bad_gate
else
  level=${1:?level}
  shift
fi
out=${1:?output folder}
threads=${ANTENNA_THREADS:-4}
python=${PYTHON_EXE:-python3}
fail() { echo "ANTENNA STRICT FAIL $level: $*"; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# STRICT DECK
# The kit's antenna deck, changed at run time in two ways: a net counts as
# protected on a layer only where a diode or driver joins it through that
# layer or a lower one, and the diode flag that lifts the limit to the
# protected one is off. The limits themselves are the kit's.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc" || fail "no antenna deck in $decks"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || fail "the deck did not take the change '$pattern'"
done
grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc" && fail "the deck kept its diode flag"

# LAYOUT
if [ $inject = 1 ]; then
  # One gate of 0.2 um2 whose poly joins 1,000 um2 of Metal1 and nothing else
  gds=$out/bad_gate.gds
  top=bad_gate
  "$python" - "$gds" <<'EOF' || fail "cannot write the bad input"
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("bad_gate")
def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.5, 1.1, 3.0)
box(6, 0.92, 2.5, 1.08, 2.66)
box(8, 0.0, 2.3, 100.0, 12.3)
layout.write(sys.argv[1])
EOF
else
  gds=$root/build/flow/results/ihp-sg13g2/$level/base/6_final.gds
  top=$level
fi
test -f "$gds" || fail "no GDS at $gds"

# RUN
taskset -c "${ANTENNA_CORES:-0-7}" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1 ||
  fail "klayout stopped (see $out/klayout.log)"
test -s "$out/antenna.lyrdb" || fail "no report at $out/antenna.lyrdb"

# REPORT
# Every cumulative metal rule must stand in the report, and every marker
# fails the check.
"$python" - "$out/antenna.lyrdb" "$level" <<'EOF'
import sys
import xml.etree.ElementTree as tree
path, level = sys.argv[1], sys.argv[2]
try:
    root = tree.parse(path).getroot()
except tree.ParseError as error:
    print(f"ANTENNA STRICT FAIL {level}: the report does not parse ({error})")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
needed = [f"Ant.b_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
missing = [name for name in needed if name not in categories]
if missing:
    print(f"ANTENNA STRICT FAIL {level}: the report has no category {', '.join(missing)}")
    sys.exit(1)
ratio_keys = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
counts = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = [v.text for v in item.iter("value") if v.text]
    gate = next((v for v in values if v.startswith("polygon:")), "no shape")
    key = ratio_keys.get(category.removeprefix("Ant.b_"))
    ratio = next((v.split("float:")[1].strip() for v in values if key and v.startswith(f"[#{key}]")), None)
    if ratio is not None:
        print(f"  {category}: ratio {float(ratio):.0f} at the gate {gate.removeprefix('polygon: ')}")
    else:
        print(f"  {category}: {'; '.join(values)[:200]}")
total = sum(counts.values())
if total:
    listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"ANTENNA STRICT FAIL {level}: {total} markers ({listed})")
    sys.exit(1)
print(f"ANTENNA STRICT PASS {level}: no marker in {len(categories)} rules")
EOF
