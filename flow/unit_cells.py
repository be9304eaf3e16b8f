#!/usr/bin/env python3
"""Sums the hierarchical synthesis statistics of ORFS by top-level unit."""

import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^=== (\S+) ===")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
AREA = re.compile(r"^\s+Chip area for module '\\(\S+)': ([0-9.]+)")


def unit_of(module):
    if "$" not in module:
        return "top"
    path = module.split("$", 1)[1].split(".")
    return path[1] if len(path) > 1 else "top"


def main(path):
    cells = defaultdict(int)
    area = defaultdict(float)
    module = None
    seen_cells = False
    with open(path) as report:
        for line in report:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                seen_cells = False
                continue
            match = CELLS.match(line)
            if match and module and not seen_cells:
                cells[unit_of(module)] += int(match.group(1))
                seen_cells = True
                continue
            match = AREA.match(line)
            if match and module:
                area[unit_of(match.group(1))] += float(match.group(2))
    if not cells:
        sys.exit(f"unit_cells: no module statistics in {path}")
    print(f"{'unit':<18}{'cells':>9}{'area_um2':>12}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<18}{cells[unit]:>9}{area[unit]:>12.0f}")
    print(f"{'total':<18}{sum(cells.values()):>9}{sum(area.values()):>12.0f}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/synth_stat.txt")
