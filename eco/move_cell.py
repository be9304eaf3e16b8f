#!/usr/bin/env python3
"""Copy of a GDS with one standard cell instance moved; run as: move_cell.py IN OUT [--cell NAME]"""
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", default="tufa_aclr")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__nand2_1")
    parser.add_argument("--dx", type=float, default=1.38, help="shift in um, three sites by default")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds_in)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.gds_in} has no cell {arguments.top}")
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"{arguments.gds_in} has no cell {arguments.cell}")

    # first instance of the cell in the top, by position
    instances = sorted((instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()),
                       key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    if not instances:
        sys.exit(f"{arguments.top} holds no {arguments.cell}")
    instance = instances[0]
    before = instance.dcplx_trans.disp
    instance.transform(kdb.DTrans(arguments.dx, 0.0))
    print(f"moved {arguments.cell} at ({before.x:.3f}, {before.y:.3f}) um by {arguments.dx} um in x")
    layout.write(arguments.gds_out)


if __name__ == "__main__":
    main()
