#!/usr/bin/env python3
"""GDS check against its DEF; run as: check_gds.py DEF GDS LEF..."""
import collections
import re
import sys

import klayout.db as kdb

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def lef_vias(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"VIA\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def def_contents(path, vias):
    # Via uses in NETS and SPECIALNETS, counting each array's cuts, and the
    # number of components.
    uses = collections.Counter()
    design = None
    components = None
    section = None
    point_then_name = re.compile(r"\)\s+([^\s()+;]+)((?:\s+\S+)?\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                components = int(words[1])
            elif words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                for match in point_then_name.finditer(line):
                    name = match.group(1)
                    if name not in vias:
                        continue
                    count = 1
                    if match.group(3):
                        count = int(match.group(3)) * int(match.group(4))
                    uses[name] += count
    return design, components, uses


def gds_contents(path, design):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        return None, None, None
    uses = collections.Counter()
    empty = set()
    instances = 0
    for inst in top.each_inst():
        cell = inst.cell
        count = inst.size() if inst.is_regular_array() else 1
        if cell.name.startswith("VIA_"):
            uses[cell.name[4:]] += count
            if cell.bbox().empty():
                empty.add(cell.name)
        else:
            instances += count
    return instances, uses, empty


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_gds.py DEF GDS LEF...")
    def_path, gds_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    failures = []

    design, components, def_uses = def_contents(def_path, lef_vias(lef_paths))
    if design is None or components is None:
        sys.exit(f"FAIL {def_path}: no DESIGN or COMPONENTS statement")
    instances, gds_uses, empty = gds_contents(gds_path, design)
    if instances is None:
        sys.exit(f"FAIL {gds_path}: no cell {design}")

    if instances != components:
        failures.append(f"{instances} cell instances in the GDS, {components} components in the DEF")
    for name in sorted(set(def_uses) | set(gds_uses)):
        if def_uses[name] != gds_uses[name]:
            failures.append(f"via {name}: {def_uses[name]} in the DEF, {gds_uses[name]} in the GDS")
    for name in sorted(empty):
        failures.append(f"via cell {name} is empty")

    for message in failures:
        print(f"FAIL {message}")
    print(f"cells: {instances} in the GDS, {components} in the DEF")
    print(f"vias: {sum(gds_uses.values())} of {len(gds_uses)} kinds in the GDS, {sum(def_uses.values())} of {len(def_uses)} kinds in the DEF")
    if failures:
        print(f"check_gds: {len(failures)} failures")
        sys.exit(1)
    print("check_gds: passed")


if __name__ == "__main__":
    main()
