#!/usr/bin/env bash
# ============================================================================
# gds_antenna.sh  Antenna ratios on a GDS with only low-metal protection
# ============================================================================
# Usage: gds_antenna.sh GDS TOPCELL NAME
#
# The kit's antenna deck (KLayout, rule_decks/antenna.drc) treats a gate as
# protected when any diffusion joins its net at any layer, so a long wire on
# Metal4 to a gate whose only diode joins it on Metal5 passes there. This
# check runs a copy of that deck, written at run time into build/checks and
# never kept in the repository, in which
#   - a layer's ratio term of a gate counts unless a diffusion of over
#     0.16 um2 (a diode or a driver) joins the gate through that layer or a
#     lower one, and
#   - no gate is judged against the with-diode limits.
# The limits are the kit's own (Ant.b 200 for the summed metal, from its
# JSON rule values). The GDS is read with every cell inside it, partitions
# and SRAMs included.
#
# The check fails when the deck cannot be made or run, when KLayout stops
# short of its last rule or writes no report, and when the report holds any
# item. Each item is printed with its rule, location and ratio.
#
# Seen to fail on bad inputs: on the generated probe of make antenna-probe
# (14 items on its two unprotected gates), and through make
# antenna-lane-loaded on the partition built from e60edab (34 items on 8
# gates, ratio up to 9,320; run P28 record, Section 1).
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL NAME" >&2
    exit 2
fi
gds=$1
topcell=$2
name=$3

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/build/checks
mkdir -p "$checks"
deck=$checks/$name.drc
report=$checks/$name.lyrdb
log=$checks/$name.klayout.log
rm -f "$deck" "$report" "$log"

fail() {
    echo "$name: FAIL: $*"
    exit 1
}

[ -s "$gds" ] || fail "no GDS at $gds"
command -v klayout >/dev/null 2>&1 || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "no antenna deck in $decks"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "could not write $deck"

# Each edit must have taken, once
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' \
            'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    count=$(grep -cF "$edit" "$deck")
    [ "$count" -eq 1 ] || fail "the deck edit '$edit' took $count times, not once"
done

echo "$name: strict antenna deck on $gds (top cell $topcell)"
start=$(date +%s)
timeout "${ANTENNA_TIMEOUT:-7200}" klayout -b -r "$deck" -rd input="$gds" \
    -rd topcell="$topcell" -rd report="$report" > "$log" 2>&1
status=$?
echo "$name: KLayout took $(( $(date +%s) - start )) s, exit status $status, log $log"
[ "$status" -eq 0 ] || fail "KLayout exited with status $status"
grep -q "Executing rule Ant.i" "$log" || fail "KLayout stopped before its last rule (Ant.i)"
[ -s "$report" ] || fail "no report at $report"

python3 - "$report" "$name" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

report, name = sys.argv[1], sys.argv[2]
# The cumulative ratio that each Ant.b and Ant.e rule of the deck judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    print(f"{name}: FAIL: report not readable: {error}")
    sys.exit(1)
items = root.find("items")
categories = root.find("categories")
if items is None or categories is None:
    print(f"{name}: FAIL: report has no items or categories section")
    sys.exit(1)
rules = [category.findtext("name") for category in categories]
counts = {}
gates = {}
for item in items:
    rule = (item.findtext("category") or "?").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((v for v in values if v.startswith("polygon")), "")
    point = re.search(r"\(([-0-9.]+),([-0-9.]+)", polygon)
    where = f"{float(point.group(1)):.2f} {float(point.group(2)):.2f}" if point else "?"
    ratios = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", "; ".join(values)))
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    key = CUMULATIVE.get(layer)
    ratio = float(ratios[key]) if key in ratios else None
    text = f"{ratio:.1f}" if ratio is not None else "?"
    print(f"{name}: {rule} gate at {where} um: ratio {text}")
    if ratio is None:
        ratio = float("inf")
    gates[where] = max(gates.get(where, 0.0), ratio)
print(f"{name}: {len(rules)} rules in the report, {len(items)} items on {len(gates)} gates")
for rule in sorted(counts):
    print(f"{name}:   {rule}: {counts[rule]}")
if gates:
    worst = max(gates.values())
    over = sum(1 for ratio in gates.values() if ratio > 220.0)
    print(f"{name}: largest ratio {worst:.1f}; {over} gates above 220")
if not rules:
    print(f"{name}: FAIL: the report names no rule")
    sys.exit(1)
if len(items):
    print(f"{name}: FAIL: {len(items)} antenna items")
    sys.exit(1)
print(f"{name}: pass")
PYTHON
