#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Workload power by cell group and by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import pathlib
import re

KIT_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
GROUPS = ["output pads", "input pads", "supply and corner pads", "clock tree buffers", "clock gates and muxes",
          "registers", "combinational logic", "hold delay cells", "SRAM macros", "slices as macros"]

parser = argparse.ArgumentParser()
parser.add_argument("level", help="a sign-off run folder, such as build/signoff/hingeback_eco")
parser.add_argument("clock_cells", help="clock network drivers from scripts/clock_cells.tcl")
parser.add_argument("--registers", help="registers by clock from scripts/clock_cells.tcl")
parser.add_argument("--slice", default="build/signoff/hb_chan", help="the slice's own sign-off run")
args = parser.parse_args()
level = pathlib.Path(args.level)

# ============================================================================
# Inputs
# ============================================================================

report = json.loads((level / "report.json").read_text())
figures = report["figures"]
rows = [line.split("\t") for line in (level / "power/instances.tsv").read_text().splitlines()[1:]]
power = {row[0]: float(row[5]) for row in rows}
internal = {row[0]: float(row[2]) for row in rows}
cell_of = {row[0]: row[1] for row in rows}
clock_cells = {line.split("\t")[0] for line in open(args.clock_cells).read().splitlines()[1:]}

text = open(KIT_LIB).read()
sequential = set()
for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
    end = text.find("\n  cell", match.end())
    if re.search(r"\b(ff|latch)\s*\(", text[match.end():end if end > 0 else None]):
        sequential.add(match[1])

# A slice carries no power of its own in the top's table, so each copy
# counts with the power_mw of the slice's own run, as sign-off counts it.
if "hb_chan" in cell_of.values():
    slice_mw = json.loads((pathlib.Path(args.slice) / "report.json").read_text())["figures"]["power_mw"]
    for name, cell in cell_of.items():
        if cell == "hb_chan":
            power[name] += slice_mw / 1e3


def group_of(name):
    cell = cell_of[name]
    if cell == "hb_chan":
        return "slices as macros"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    if cell.startswith("sg13g2_IOPadIn"):
        return "input pads"
    if cell.startswith("sg13g2_IOPadOut") or cell.startswith("sg13g2_IOPadTriOut") or cell.startswith("sg13g2_IOPadInOut"):
        return "output pads"
    if cell.startswith("sg13g2_IOPad") or cell in ("sg13g2_Corner", "bondpad_70x70") or cell.startswith("sg13g2_Filler"):
        return "supply and corner pads"
    if name in clock_cells:
        return "clock gates and muxes" if re.search(r"slgcp|mux|and|or", cell) else "clock tree buffers"
    if cell in sequential:
        return "registers"
    if name.startswith("hold") or "dlygate" in cell:
        return "hold delay cells"
    return "combinational logic"


def table(title, totals, counts):
    total = sum(totals.values())
    print(f"\n{title}\n")
    print(f"{'':32s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for name in totals:
        print(f"{name:32s} {counts[name]:7d} {totals[name] * 1e3:9.3f} {100 * totals[name] / total:6.2f}%")
    print(f"{'total':32s} {sum(counts.values()):7d} {total * 1e3:9.3f} {100.0:6.2f}%")
    return total


# ============================================================================
# By group
# ============================================================================

groups = {name: group_of(name) for name in power}
totals = {group: 0.0 for group in GROUPS}
counts = collections.Counter(groups.values())
for name, group in groups.items():
    totals[group] += power[name]
totals = {group: watts for group, watts in totals.items() if counts[group]}
print(f"{report['name']}: power_mw {figures['power_mw']:.4f} from {level / 'report.json'}")
total = table("By group", totals, counts)
print(f"\nGroups add up to {total * 1e3:.4f} mW against power_mw {figures['power_mw']:.4f} mW "
      f"(difference {abs(total * 1e3 - figures['power_mw']):.1e} mW).")
if counts["slices as macros"]:
    print(f"Each of the {counts['slices as macros']} slices counts with the {slice_mw:.4f} mW "
          f"of {pathlib.Path(args.slice) / 'report.json'}.")

# ============================================================================
# By unit
# ============================================================================

# Synthesis flattens the units and names most gates by number, so a gate
# without a unit prefix takes the unit that its nets lead to, nearest first.
netlist = (level / "layout/final.v").read_text().replace("\\", "")
nets_of = collections.defaultdict(set)
for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
    if match[2] in power:
        nets_of[match[2]] = set(re.findall(r"\.\w+\s*\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)", match[3]))


def unit_prefix(name):
    found = re.match(r"(u_\w+?)[./]", name)
    if not found:
        return None
    if found[1].startswith("u_pad"):
        return "pads"
    return "slices" if re.match(r"u_chan_\d+$", found[1]) else found[1]


unit_of = {}
for name in power:
    group = groups[name]
    if group == "slices as macros":
        unit_of[name] = "slices"
    elif group in ("clock tree buffers", "clock gates and muxes") and not unit_prefix(name):
        unit_of[name] = "clock tree (no unit)"
    elif group.endswith("pads"):
        unit_of[name] = "pads"
    elif unit_prefix(name):
        unit_of[name] = unit_prefix(name)
named = len(unit_of)
members = collections.defaultdict(set)
for name, nets in nets_of.items():
    for net in nets:
        members[net].add(name)
net_unit = {net: unit_prefix(net) for net in members}
for name, unit in unit_of.items():
    if "clock tree" in unit or unit == "pads":
        continue
    for net in nets_of.get(name, ()):
        net_unit[net] = net_unit[net] or unit
while True:
    found = {}
    for name in power:
        if name in unit_of:
            continue
        votes = collections.Counter(net_unit[net] for net in nets_of.get(name, ()) if net_unit.get(net))
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of |= found
    for name, unit in found.items():
        for net in nets_of[name]:
            net_unit[net] = net_unit[net] or unit
for name in power:
    unit_of.setdefault(name, "fill, taps and ties (no unit)")

totals = collections.defaultdict(float)
for name, unit in unit_of.items():
    totals[unit] += power[name]
counts = collections.Counter(unit_of.values())
totals = dict(sorted(totals.items(), key=lambda item: -item[1]))
table("By unit", totals, counts)
print(f"\n{named} cells are placed by name and {len(power) - named - counts['fill, taps and ties (no unit)']} "
      f"by their nets.")

# ============================================================================
# Register clock pin power
# ============================================================================

if args.registers:
    clock_of = {}
    for line in open(args.registers).read().splitlines()[1:]:
        name, cell, clock = line.split("\t")
        clock_of[name] = clock
    # Flops whose data rarely change show the clock pin's share alone.
    print("\nRegister internal power by clock\n")
    print(f"{'clock':12s} {'flops':>7s} {'10th pct uW':>12s} {'median uW':>10s} {'mean uW':>9s}")
    for clock in sorted(set(clock_of.values())):
        values = sorted(internal[name] * 1e6 for name in clock_of if clock_of[name] == clock and name in internal)
        if values:
            print(f"{clock:12s} {len(values):7d} {values[len(values) // 10]:12.3f} {values[len(values) // 2]:10.3f} "
                  f"{sum(values) / len(values):9.3f}")

# ============================================================================
# Clock trees by clock
# ============================================================================

# Buffers, inverters, gates and delay cells on each clock's network, pads
# and macros aside. A cell on two clocks' networks counts under the first.
tree_cells = {}
for line in open(args.clock_cells).read().splitlines()[1:]:
    name, cell, clocks = (line.split("\t") + [""])[:3]
    if name in power and not cell.startswith(("sg13g2_IOPad", "hb_chan", "RM_IHPSG13_")):
        tree_cells[name] = (cell, clocks.split()[0] if clocks.split() else "none")
print("\nClock tree cells by clock\n")
print(f"{'clock':12s} {'cells':>6s} {'mW':>8s}  cells by type")
for clock in sorted({clock for _, clock in tree_cells.values()}):
    members = [name for name, (_, owner) in tree_cells.items() if owner == clock]
    kinds = collections.Counter(tree_cells[name][0].replace("sg13g2_", "") for name in members)
    total = sum(power[name] for name in members) * 1e3
    listing = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"{clock:12s} {len(members):6d} {total:8.3f}  {listing}")
