#!/usr/bin/env bash
# ==============================================================================
# antenna_strict.sh : Stricter antenna check of a GDS
# ==============================================================================
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
set -uo pipefail

gds=${1:-}
top=${2:-}
out=${3:-}
threads=${ANTENNA_THREADS:-2}
limit=${ANTENNA_TIMEOUT:-7200}

fail() {
  echo "FAIL antenna: $*"
  echo "antenna_strict: FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || fail "usage: $0 GDS TOPCELL OUTDIR"
[ -f "$gds" ] || fail "$gds is missing"
for tool in klayout python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc is missing"

# ------------------------------------------------------------------------------
# Stricter deck
# ------------------------------------------------------------------------------
# The kit's deck counts a gate as protected by any diode on its net, also one
# that only a higher metal joins, so it passes the antennas of nets that enter
# a partition through its abstract. This copy counts the metal of each layer
# unless a diode is already joined at that layer. It is derived from the
# kit's deck at every run and kept outside the repository.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
deck=$scratch/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" \
  || fail "sed could not write $deck"

# A new kit deck may no longer hold the lines that the edits expect.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$deck" || fail "the kit's antenna.drc no longer takes the edit that gives: $pattern"
done

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
mkdir -p "$out" || fail "cannot create $out"
report=$out/${top}_antenna.lyrdb
log=$out/${top}_antenna.log
rm -f "$report"
echo "antenna_strict: $gds, cell $top, $threads threads, report $report"
started=$SECONDS
timeout "$limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads="$threads" -rd log="$log.deck" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "klayout did not finish within $limit s, see $log"
[ $status -eq 0 ] || fail "klayout stopped with exit $status, see $log"
echo "antenna_strict: klayout took $((SECONDS - started)) s"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# A metal ratio up to 220 against the limit of 200 may stand. Every other
# marker fails.
python3 - "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

allowed_metal_ratio = 220.0
path = sys.argv[1]

def fail(text):
    print(f"FAIL antenna: {text}")
    print("antenna_strict: FAIL")
    sys.exit(1)

try:
    root = tree.parse(path).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"report {path} unreadable: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"report {path} has no categories or items")

# Limits from each rule's description, which ends with the kit's value
limits = {}
for category in root.iter("category"):
    name = category.findtext("name", "").strip("'")
    description = category.findtext("description", "")
    numbers = re.findall(r"(\d+(?:\.\d+)?)", description.split(":")[-1].split("=")[-1])
    if name:
        limits[name] = float(numbers[-1]) if numbers else None
if not limits:
    fail(f"report {path} names no rule")

def ratio_key(rule):
    # property that the deck compares for a cumulative rule
    match = re.match(r"Ant\.[be]_(\w+)$", rule)
    if match:
        short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
                 "TopMetal1": "tm1", "TopMetal2": "tm2"}[match.group(1)]
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    match = re.match(r"Ant\.[df]_(\w+)$", rule)
    if match:
        short = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4",
                 "TopVia1": "tv1", "TopVia2": "tv2"}[match.group(1)]
        return "sum_v1" if short == "v1" else f"sum_v1_{short}"
    return None

markers = []
for item in root.find("items").iter("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in limits:
        fail(f"marker of unknown rule {rule!r}")
    shape = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
            coordinates = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
            if coordinates:
                xs, ys = coordinates[0::2], coordinates[1::2]
                shape = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        match = re.match(r"\[#?(\w+)\]\s*(?:float|int|double)?:?\s*(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)$", text)
        if match:
            values[match.group(1)] = float(match.group(2))
    key = ratio_key(rule)
    ratio = values.get(key) if key else None
    if key and ratio is None:
        fail(f"marker of {rule} carries no value {key}; values {sorted(values)}")
    markers.append((rule, ratio, shape))

print(f"antenna_strict: {len(markers)} markers in {len(set(m[0] for m in markers))} rules "
      f"({len(limits)} rules checked)")
ratios = [m for m in markers if m[1] is not None]
if ratios:
    rule, ratio, shape = max(ratios, key=lambda m: m[1] / limits[m[0]])
    where = f" at ({shape[0]:.2f}, {shape[1]:.2f}) um" if shape else ""
    print(f"antenna_strict: worst ratio {ratio:.1f} against {limits[rule]:g} ({rule}){where}")
else:
    print("antenna_strict: no ratio over a limit")

# One line a gate shape, with the rules that it breaks
gates = {}
for rule, ratio, shape in markers:
    gates.setdefault(shape, []).append((rule, ratio))
failed = 0
lines = []
for shape, found in gates.items():
    worst_rule, worst_ratio = max(found, key=lambda m: (m[1] or 1e12) / (limits[m[0]] or 1.0))
    standing = all(ratio is not None and rule.startswith("Ant.b") and ratio <= allowed_metal_ratio
                   for rule, ratio in found)
    failed += not standing
    where = f"({shape[0]:.2f}, {shape[1]:.2f})" if shape else "(no location)"
    figure = f"ratio {worst_ratio:.1f}" if worst_ratio is not None else "marker"
    rules = ", ".join(sorted(set(rule for rule, _ in found)))
    lines.append((worst_ratio or 1e12, f"{'may stand' if standing else 'FAIL':9} {figure:14} at {where}: {rules}"))
for _, line in sorted(lines, reverse=True):
    print(line)

print(f"antenna_strict: {len(gates)} gate shapes over a limit, {failed} fail, {len(gates) - failed} may stand: "
      f"{'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
EOF
