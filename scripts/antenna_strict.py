#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py
# Judge the strict antenna deck's report
# ----------------------------------------------------------------------------
#
# The kit's antenna deck, as the project runs it (rules.mk), counts a driver
# or a diode only from the metal that joins it to the gate. Each item of its
# report is one gate at one layer, with the cumulative ratio of metal (or
# cut) area to gate area up to that layer. This script lists the items by
# rule, with the worst ratio and its place, then each gate marked with its
# worst ratio, and fails when any item's ratio
# is over the standing limit, when any other rule has an item, or when the
# report cannot be read whole.
#
# Usage: antenna_strict.py REPORT.lyrdb LIMIT STANDING
#   LIMIT    the rule's ratio (200); items over it are listed
#   STANDING the ratio up to which an item may stand (220); over it fails

import sys
import xml.etree.ElementTree as ET

# The cumulative ratio that each rule of the deck compares
METAL = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
         "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
         "TopMetal2": "sum_m1_tm2"}
VIA = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
       "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_key(category):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e") and layer in METAL:
        return METAL[layer]
    if rule in ("Ant.d", "Ant.f") and layer in VIA:
        return VIA[layer]
    return None


def centre(polygon):
    points = polygon.strip("()").split(";")
    xs = [float(p.split(",")[0]) for p in points]
    ys = [float(p.split(",")[1]) for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: antenna_strict.py REPORT.lyrdb LIMIT STANDING")
    report, limit, standing = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    root = ET.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna_strict: {report} has no categories or no items section")
    names = [c.findtext("name") for c in categories.findall("category")]
    if not any(n and n.startswith("Ant.b_") for n in names):
        sys.exit(f"antenna_strict: {report} has no Ant.b rules, so the deck did not run whole")

    failed = False
    worst = {}
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        key = ratio_key(category)
        values = {}
        polygon = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            elif text.startswith("[#") and "] float: " in text:
                name, number = text[2:].split("] float: ")
                values[name] = float(number)
            else:
                sys.exit(f"antenna_strict: value not understood in {category}: {text}")
        if polygon is None:
            sys.exit(f"antenna_strict: an item of {category} has no polygon")
        x, y = centre(polygon)
        if key is None:
            # A rule without a ratio here (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i)
            print(f"antenna_strict: {category} at ({x:.2f}, {y:.2f})")
            failed = True
            ratio = float("inf")
        else:
            if key not in values:
                sys.exit(f"antenna_strict: an item of {category} has no {key}")
            ratio = values[key]
        gate = (round(x, 2), round(y, 2))
        if ratio > gates.get(gate, (-1.0, None))[0]:
            gates[gate] = (ratio, category)
        count, top, place = worst.get(category, (0, -1.0, None))
        if ratio > top:
            top, place = ratio, (x, y)
        worst[category] = (count + 1, top, place)
        if key is not None and ratio > standing:
            failed = True

    if not worst:
        print(f"antenna_strict: no items over the limit of {limit:g}")
    for category in sorted(worst):
        count, top, (x, y) = worst[category]
        verdict = "fails" if top > standing else "may stand"
        print(f"antenna_strict: {category}: {count} gate items, worst ratio {top:.1f} at ({x:.2f}, {y:.2f}), {verdict}")
    for (x, y), (ratio, category) in sorted(gates.items(), key=lambda g: -g[1][0]):
        print(f"antenna_strict: gate at ({x:.2f}, {y:.2f}): worst ratio {ratio:.1f} ({category})")
    if failed:
        print(f"antenna_strict: FAIL, an item is over {standing:g} or breaks a rule without a ratio")
        sys.exit(1)
    print(f"antenna_strict: PASS, no item over {standing:g}")


main()
