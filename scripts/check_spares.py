#!/usr/bin/env python3
"""Spare cell check for tufa_aclr; run as: openroad -no_init -exit -python scripts/check_spares.py DATABASE"""
import argparse
import pathlib
import re
import sys

import numpy as np
import odb

SHARE_PERCENT = (2.5, 3.0)
DISTANCE_UM = 80.0
SAMPLE_UM = 2.0
SPARE = re.compile(r"spare_(g\d+)_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def is_filler(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or re.search(r"__(tap|fill|decap)", master.getName())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driven(net):
    if net is None:
        return False
    if any(t.isOutputSignal() for t in net.getITerms()):
        return True
    return any(b.getIoType() in ("INPUT", "INOUT") for b in net.getBTerms())


def clock_root(net, seen=None):
    # Walk back through buffers, inverters and clock gates to a port.
    seen = seen or set()
    if net is None or net.getId() in seen:
        return None
    seen.add(net.getId())
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            for term in iterm.getInst().getITerms():
                if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK", "GATE_CLK"):
                    return clock_root(term.getNet(), seen)
    return None


def check_connections(spares):
    flops = 0
    for inst in spares:
        is_flop = inst.findITerm("CLK") is not None
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and not driven(iterm.getNet()):
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} floats")
        if is_flop:
            flops += 1
            root = clock_root(inst.findITerm("CLK").getNet())
            if root is None:
                fail(f"{inst.getName()} has no clock")
            if inst.isDoNotTouch():
                fail(f"{inst.getName()} is a dont_touch flop, which stops the clock tree builder")
        elif not inst.isDoNotTouch():
            fail(f"{inst.getName()} is not dont_touch")
    print(f"connections: {len(spares)} spare cells, {flops} flops checked")


def check_share(block, spares, um):
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not is_filler(master):
            cell_area += master.getWidth() * master.getHeight()
    spare_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in spares)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"share: {spare_area / um**2:.0f} um2 of spares in {cell_area / um**2:.0f} um2 of standard cells = {share:.2f}%")
    if not SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1]:
        fail(f"spare share {share:.2f}% is outside {SHARE_PERCENT[0]} to {SHARE_PERCENT[1]}%")


def row_samples(block, um):
    # Rows stop at the SRAMs and the keep-out; samples inside either are dropped as well.
    excluded = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    excluded += [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    step = SAMPLE_UM * um
    xs, ys = [], []
    for row in block.getRows():
        box = row.getBBox()
        x = np.arange(box.xMin() + step / 2, box.xMax(), step)
        xs.append(x)
        ys.append(np.full(len(x), (box.yMin() + box.yMax()) / 2))
    x = np.concatenate(xs)
    y = np.concatenate(ys)
    keep = np.ones(len(x), bool)
    for box in excluded:
        keep &= ~((x > box.xMin()) & (x < box.xMax()) & (y > box.yMin()) & (y < box.yMax()))
    return x[keep], y[keep]


def check_distance(block, spares, um):
    members = {}
    for inst in spares:
        members.setdefault(SPARE.match(inst.getName()).group(1), []).append(centre(inst))
    groups = np.array([np.mean(points, axis=0) for points in members.values()])
    x, y = row_samples(block, um)
    nearest = np.empty(len(x))
    for first in range(0, len(x), 20000):
        dx = x[first:first + 20000, None] - groups[None, :, 0]
        dy = y[first:first + 20000, None] - groups[None, :, 1]
        nearest[first:first + 20000] = np.hypot(dx, dy).min(axis=1)
    worst = nearest.argmax()
    largest = nearest[worst] / um
    print(f"distance: {len(groups)} groups, {len(x)} row samples at {SAMPLE_UM} um, "
          f"largest {largest:.1f} um at ({x[worst] / um:.1f}, {y[worst] / um:.1f})")
    if largest > DISTANCE_UM:
        fail(f"row point ({x[worst] / um:.1f}, {y[worst] / um:.1f}) is {largest:.1f} um from the nearest spare group, over {DISTANCE_UM} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--remove-group", metavar="GROUP", help="delete this group (for example g100) first (self-test)")
    args = parser.parse_args()

    if not pathlib.Path(args.database).is_file():
        sys.exit(f"FAIL {args.database}: no such database")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    if args.remove_group:
        removed = [i for i in block.getInsts() if i.getName().startswith(f"spare_{args.remove_group}_")]
        if not removed:
            sys.exit(f"FAIL --remove-group: no group {args.remove_group}")
        for inst in removed:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        print(f"removed {len(removed)} cells of group {args.remove_group}")

    spares = [i for i in block.getInsts() if SPARE.match(i.getName())]
    if not spares:
        fail("no spare cells (no instance named spare_gNNN_*)")
    else:
        check_connections(spares)
        check_share(block, spares, um)
        check_distance(block, spares, um)

    if failures:
        print(f"check_spares: {len(failures)} failures")
        sys.exit(1)
    print("check_spares: passed")


if __name__ == "__main__":
    main()
