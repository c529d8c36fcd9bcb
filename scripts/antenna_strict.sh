#!/bin/bash
# Usage: scripts/antenna_strict.sh GDS TOPCELL REPORTDIR
set -u -o pipefail

fail() {
  echo "FAIL antenna strict: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: $0 GDS TOPCELL REPORTDIR"
gds=$1
top=$2
reports=$3
python=${PYTHON_EXE:-python3}
threads=${ANTENNA_THREADS:-2}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -s "$gds" ] || fail "no GDS at $gds"
[ -s "$rules/antenna.drc" ] || fail "no antenna deck at $rules/antenna.drc"
mkdir -p "$reports" || fail "cannot create $reports"

# KLayout resolves relative paths against the deck's folder.
gds=$(realpath "$gds")
reports=$(realpath "$reports")

# STRICT DECK
# The kit's deck takes a net with any diode as protected, even one that only
# a higher metal joins. This copy flags every net as unprotected and instead
# zeroes the ratio of each layer at which the net already reaches a diode, so
# the lower layers count against the limit of 200.
deck=$reports/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$deck" \
  || fail "cannot write $deck"

# A kit update that moves these lines would leave the lenient deck in place.
grep -q "put('has_diode', 0)" "$deck" || fail "diode flag not replaced in $deck"
grep -q '{ "d" => diode, var =>' "$deck" || fail "diode not added to the layer ratios in $deck"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "layer ratio not replaced in $deck"
grep -q "^script_dir = '$rules'" "$deck" || fail "rule directory not set in $deck"

# RUN
report=$reports/antenna_strict.lyrdb
log=$reports/antenna_strict.log
rm -f "$report"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd log="$log.deck" > "$log" 2>&1
status=$?
echo "antenna strict: klayout took $(( $(date +%s) - start )) s, log in $log"
[ "$status" -eq 0 ] || { tail -5 "$log"; fail "klayout exited with $status"; }

# A report that cannot be saved still leaves klayout with exit status 0.
grep "ERROR" "$log" && fail "klayout reported an error, see $log"
grep -q "Executing rule Ant.i" "$log" || fail "deck did not reach its last rule, see $log"
[ -s "$report" ] || fail "no report at $report"

# REPORT
"$python" - "$report" "$top" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db



def stopped(kind, error, trace):
    print(f"FAIL antenna strict: report reader stopped on {kind.__name__}: {error}")


sys.excepthook = stopped
report, top = sys.argv[1], sys.argv[2]
accepted = 220.0

# Ratio tag each cumulative category is judged on, as the deck names them
metal_sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
via_sums = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def rule(category):
    """Ratio tag and accepted ratio of a category, None when unknown.

    Only the metal ratio of 200 has a stated allowance (220). Every other rule
    fails on any marker: via and contact limits have none, the diode rules
    carry no ratio, and Ant.e/Ant.f cannot fire once every net is unprotected.
    """
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if match:
        kind, layer = match.groups()
        sums = metal_sums if kind in "be" else via_sums
        if layer not in sums:
            return None
        return sums[layer], accepted if kind == "b" else 0.0
    if category == "Ant.a":
        return None, accepted
    if category in ("Ant.c", "Ant.g", "Ant.h", "Ant.i"):
        return None, 0.0
    return None


try:
    root = ElementTree.parse(report).getroot()
except (ElementTree.ParseError, OSError) as error:
    print(f"FAIL antenna strict: cannot parse {report}: {error}")
    sys.exit(1)
if root.tag != "report-database" or root.find("items") is None:
    print(f"FAIL antenna strict: {report} is not a report database")
    sys.exit(1)

# The report keeps one example placement of a child cell, and a marker in
# that cell stands for every one of its placements.
placements = {}
for cell in root.iter("cell"):
    name = (cell.findtext("name") or "").strip("'")
    refs = [((ref.findtext("parent") or "").strip("'"), ref.findtext("trans") or "")
            for ref in cell.iter("ref")]
    placements[name] = refs


def to_top(cell, x, y):
    point = db.DPoint(x, y)
    for _ in range(50):
        if cell == top:
            return point
        refs = placements.get(cell, [])
        if len(refs) != 1:
            return None
        cell, trans = refs[0]
        try:
            point = db.DCplxTrans.from_s(trans) * point
        except RuntimeError:
            return None
    return None


counts = {}
allowed = []
violations = []
unclassified = []
total = 0
for item in root.find("items").iter("item"):
    total += 1
    category = (item.findtext("category") or "").strip("'")
    cell = (item.findtext("cell") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    ratios = {}
    where = None
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
        if tagged:
            ratios[tagged.group(1)] = float(tagged.group(2))
            continue
        if where is None and re.match(r"(polygon|box|path|edge|edge-pair):", text):
            points = [(float(a), float(b)) for a, b in
                      re.findall(r"(-?[\d.e]+),(-?[\d.e]+)", text.split("/")[0])]
            if points:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                where = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    judged = rule(category)
    if judged is None:
        unclassified.append(category)
        continue
    tag, limit = judged
    ratio = ratios.get(tag) if tag else None
    location = "unknown"
    if where is not None:
        placed = to_top(cell, *where)
        if cell == top:
            location = f"({placed.x:.3f}, {placed.y:.3f})"
        elif placed is not None:
            location = f"({placed.x:.3f}, {placed.y:.3f}) in a placement of cell {cell}"
        else:
            location = f"({where[0]:.3f}, {where[1]:.3f}) inside cell {cell}"
    if ratio is not None and ratio <= limit:
        allowed.append((ratio, category, location))
    else:
        violations.append((ratio, category, location))

for category in sorted(counts):
    print(f"antenna strict: {counts[category]:7d} markers {category}")
violations.sort(key=lambda entry: -(entry[0] if entry[0] is not None else float("inf")))
for ratio, category, location in violations:
    shown = f"{ratio:.1f}" if ratio is not None else "unknown"
    print(f"VIOLATION {category} at {location} ratio {shown}")
allowed.sort(reverse=True)
for ratio, category, location in allowed:
    print(f"ALLOWED {category} at {location} ratio {ratio:.1f}")
for category in sorted(set(unclassified)):
    print(f"UNCLASSIFIED {category}: {unclassified.count(category)} markers")
print(f"FIGURE antenna_strict_violations {len(violations)}")

if unclassified:
    print(f"FAIL antenna strict: {len(unclassified)} markers of unknown category in {report}")
    sys.exit(1)
if violations:
    worst = max((v[0] for v in violations if v[0] is not None), default=None)
    worst = f"{worst:.1f}" if worst is not None else "unknown"
    print(f"FAIL antenna strict: {len(violations)} of {total} markers over the accepted ratio "
          f"of {accepted:.0f} or without a ratio (worst {worst})")
    sys.exit(1)
print(f"PASS antenna strict: {total} markers, none over the accepted ratio of {accepted:.0f}"
      + (f" (worst {allowed[0][0]:.1f})" if allowed else ""))
EOF
