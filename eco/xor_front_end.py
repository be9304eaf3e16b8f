#!/usr/bin/env python3
"""Front-end layer XOR of two GDS files; run as: xor_front_end.py GDS_A GDS_B [--top CELL]"""
import argparse
import multiprocessing
import sys
import time

import klayout.db as kdb

# sky130 GDS layer and datatype, from the kit's KLayout layer properties
FRONT_END_LAYERS = [
    ("nwell", 64, 20),
    ("dnwell", 64, 18),
    ("diff", 65, 20),
    ("tap", 65, 44),
    ("poly", 66, 20),
    ("licon1", 66, 44),
    ("npc", 95, 20),
    ("nsdm", 93, 44),
    ("psdm", 94, 20),
    ("hvtp", 78, 44),
]

SHOWN_BOXES = 5

layouts = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_top(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_xor(entry):
    name, layer, datatype = entry
    start = time.monotonic()
    store = kdb.DeepShapeStore()
    regions = []
    for layout, top in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(kdb.Region())
        else:
            regions.append(kdb.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    difference.flatten()
    difference.merge()
    boxes = sorted((polygon.bbox().to_dtype(layouts[0][0].dbu) for polygon in difference.each()),
                   key=lambda box: (box.bottom, box.left))
    return name, difference.count(), boxes[:SHOWN_BOXES], time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", default="tufa_aclr")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    start = time.monotonic()
    for path in (arguments.gds_a, arguments.gds_b):
        layouts.append(read_top(path, arguments.top))
    if abs(layouts[0][0].dbu - layouts[1][0].dbu) > 1e-9:
        fail(f"database units differ: {layouts[0][0].dbu} and {layouts[1][0].dbu}")

    # A layer missing from one file reads as empty there, so all its shapes
    # show up as differences. Missing from both is an error, because an XOR
    # of nothing would pass whatever the layer numbers.
    for name, layer, datatype in FRONT_END_LAYERS:
        if all(layout.find_layer(layer, datatype) is None for layout, _ in layouts):
            fail(f"layer {name} ({layer}/{datatype}) is in neither file")
    read_seconds = time.monotonic() - start

    # deep XOR, one layer a worker
    # The deep shape store runs its booleans on one core, so the layers are
    # spread over forked workers that share the layouts read above.
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = {result[0]: result for result in pool.imap_unordered(layer_xor, FRONT_END_LAYERS)}
    xor_seconds = time.monotonic() - start - read_seconds

    # report
    failed = 0
    for name, layer, datatype in FRONT_END_LAYERS:
        _, count, boxes, seconds = results[name]
        if count == 0:
            print(f"PASS {name} ({layer}/{datatype}) in {seconds:.1f} s")
            continue
        failed += 1
        print(f"FAIL {name} ({layer}/{datatype}): {count} difference polygons")
        for box in boxes:
            print(f"  box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    print(f"read {read_seconds:.1f} s, XOR {xor_seconds:.1f} s, {arguments.threads} workers")
    if failed:
        fail(f"{failed} of {len(FRONT_END_LAYERS)} front-end layers differ between "
             f"{arguments.gds_a} and {arguments.gds_b}")
    print(f"PASS front end: {len(FRONT_END_LAYERS)} layers equal")


if __name__ == "__main__":
    main()
