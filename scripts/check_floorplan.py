#!/usr/bin/env python3
"""Floorplan check for tufa_aclr; run as: openroad -no_init -exit -python scripts/check_floorplan.py DATABASE"""
import argparse
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
TOP_SIGNAL_LAYER = "met4"
KEEPOUT_LAYERS = {"met1", "met2", "met3"}

MACROS = ["u_cap_obs", "u_cap_ref", "u_spec_res", "u_spec_ref", "u_spec_noise", "u_twiddle", "u_window"]

# Tracks per um across a channel: the two layers that run its way at their
# pitches, less the global router's adjustments (flow/scripts/route_layers.tcl)
HORIZONTAL_TRACKS = 0.8 / 0.34 + 0.95 / 0.68
VERTICAL_TRACKS = 0.8 / 0.46 + 0.95 / 0.92

# Every dout pin drives the D pin of its capture flop alone, within reach
# of the pin's 27.6 fF limit (about 100 um of wire, less the flop's pin).
CAPTURE_REACH_UM = 60.0
SIDES = ("west", "south", "east", "north")
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def shape_layers(shape):
    # A via touches the layers below and above its cut.
    if not shape.isVia():
        return {shape.getTechLayer().getName()}
    via = shape.getTechVia()
    if via is None:
        via = shape.getVia() if isinstance(shape, odb.dbShape) else shape.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def is_filler(master):
    name = master.getName()
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or re.search(r"__(tap|fill|decap)", name)


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name in MACROS:
            if re.fullmatch(rf"{name}[./]u_macro", inst.getName()):
                found.setdefault(name, []).append(inst)
    macros = {}
    for name in MACROS:
        if len(found.get(name, [])) != 1:
            fail(f"macro {name}: expected one SRAM instance, found {len(found.get(name, []))}")
        else:
            macros[name] = found[name][0]
    return macros


def side_of(box, outer):
    distances = {"west": box[0] - outer[0], "east": outer[2] - box[2], "south": box[1] - outer[1], "north": outer[3] - box[3]}
    return min(distances, key=distances.get)


def face_pins(inst):
    box = corners(inst.getBBox())
    counts = dict.fromkeys(SIDES, 0)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        counts[side_of(corners(iterm.getBBox()), box)] += 1
    return counts


def pins_facing(inst, side, box):
    # Pins on one face of inst that lie within the span of box
    outer = corners(inst.getBBox())
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = corners(iterm.getBBox())
        if side_of(pin, outer) != side:
            continue
        middle = (pin[1] + pin[3]) / 2 if side in ("west", "east") else (pin[0] + pin[2]) / 2
        low, high = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
        count += low <= middle <= high
    return count


def read_face(inst):
    return side_of(corners(inst.findITerm("dout1[0]").getBBox()), corners(inst.getBBox()))


def facing(box, side, other):
    # Gap from a face of box to other, if other lies in front of that face.
    if side in ("west", "east"):
        if not (box[1] < other[3] and other[1] < box[3]):
            return None
        gap = box[0] - other[2] if side == "west" else other[0] - box[2]
    else:
        if not (box[0] < other[2] and other[0] < box[2]):
            return None
        gap = box[1] - other[3] if side == "south" else other[1] - box[3]
    return gap if gap >= 0 else None


def check_macros(block, macros, um, keepout):
    die = corners(block.getDieArea())
    grid = block.getDataBase().getTech().getManufacturingGrid()
    boxes = {name: corners(inst.getBBox()) for name, inst in macros.items()}
    pins = {name: face_pins(inst) for name, inst in macros.items()}
    for name, inst in macros.items():
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail(f"macro {name}: origin ({x / um}, {y / um}) is off the {grid / um} um grid")
        if not covers(die, boxes[name]):
            fail(f"macro {name}: outside the die")
        if overlaps(boxes[name], keepout):
            fail(f"macro {name}: inside the keep-out")
        for other in boxes:
            if other > name and overlaps(boxes[name], boxes[other]):
                fail(f"macro {name}: overlaps {other}")

    # Every face gets a channel for its own pins and those of the face
    # opposite within its span, or of nothing where it looks at the
    # keep-out or the die edge.
    for name, inst in macros.items():
        box = boxes[name]
        read = read_face(inst)
        edge_gap = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        channels = []
        for side in SIDES:
            tracks = VERTICAL_TRACKS if side in ("west", "east") else HORIZONTAL_TRACKS
            ahead = [(facing(box, side, boxes[other]), other) for other in boxes if other != name]
            ahead.append((facing(box, side, keepout), "keep-out"))
            ahead = [(gap, other) for gap, other in ahead if gap is not None]
            gap, other = min(ahead) if ahead else (edge_gap[side], None)
            # The face opposite counts with its pins in front of this macro.
            opposite = pins_facing(macros[other], OPPOSITE[side], box) if other in pins else 0
            need = (pins[name][side] + opposite) / tracks
            channels.append(f"{side} {gap / um:.1f}/{need:.1f} to {other or 'edge'}")
            if gap / um < need - 1e-6:
                fail(f"macro {name}: {side} channel to {other or 'the die edge'} is {gap / um:.2f} um, its pins need {need:.2f} um")
        print(f"macro {name}: {inst.getOrient()}, read face {read}; channels (um, got/need): {'; '.join(channels)}")
    print(f"macros: {len(boxes)} placed")
    return boxes


def check_capture(macros, um):
    worst = 0.0
    pins = 0
    for name, inst in macros.items():
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("dout"):
                continue
            pins += 1
            pin = corners(iterm.getBBox())
            net = iterm.getNet()
            loads = [] if net is None else [term for term in net.getITerms() if term.getInst() != inst]
            flops = [term for term in loads if term.getMTerm().getName() == "D" and term.getInst().getMaster().isSequential()]
            if len(loads) != 1 or len(flops) != 1:
                fail(f"macro {name}: {iterm.getMTerm().getName()} drives {len(loads)} pins, not one flop's D")
                continue
            flop = corners(flops[0].getInst().getBBox())
            distance = (abs((flop[0] + flop[2]) / 2 - (pin[0] + pin[2]) / 2)
                        + abs((flop[1] + flop[3]) / 2 - (pin[1] + pin[3]) / 2)) / um
            worst = max(worst, distance)
            if distance > CAPTURE_REACH_UM:
                fail(f"macro {name}: {iterm.getMTerm().getName()} captured {distance:.1f} um away, over {CAPTURE_REACH_UM}")
    print(f"capture: {pins} dout pins, farthest flop {worst:.1f} um")


def check_keepout(block, keepout, um):
    if not any(not b.isSoft() and covers(corners(b.getBBox()), keepout) for b in block.getBlockages()):
        fail("keep-out: no hard placement blockage covers it")
    blocked = {
        o.getBBox().getTechLayer().getName()
        for o in block.getObstructions()
        if o.getInstance() is None and covers(corners(o.getBBox()), keepout)
    }
    for layer in sorted(KEEPOUT_LAYERS - blocked):
        fail(f"keep-out: no routing blockage on {layer}")

    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(corners(inst.getBBox()), keepout):
            fail(f"keep-out: instance {inst.getName()} lies inside it")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = shape_layers(shape)
                if layers & KEEPOUT_LAYERS and overlaps(corners(shape), keepout):
                    fail(f"keep-out: {net.getName()} supply shape on {sorted(layers)} inside it")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(corners(box), keepout):
                    fail(f"keep-out: pin {bterm.getName()} inside it")
    print(f"keep-out: {(keepout[2] - keepout[0]) / um:.2f} x {(keepout[3] - keepout[1]) / um:.2f} um checked")


def check_blockages(block, um):
    # Nothing may sit under a hard placement blockage: the keep-out or a
    # routing channel. Rows stay under the channels, so legalization alone
    # does not show it.
    areas = [corners(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    inside = []
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock():
            box = corners(inst.getBBox())
            if any(overlaps(box, area) for area in areas):
                inside.append(inst.getName())
    for name in inside[:10]:
        fail(f"blockages: instance {name} lies under a hard placement blockage")
    if len(inside) > 10:
        fail(f"blockages: {len(inside)} instances under hard placement blockages in all")
    print(f"blockages: {len(areas)} hard placement blockages, {len(inside)} instances under them")


def check_routing(block, keepout, routed):
    # Signal wiring stays on met1 to met4, and no wire of any net enters the
    # keep-out on met1 to met3.
    top = ROUTING_LAYERS.index(TOP_SIGNAL_LAYER)
    nets = 0
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        signal = net.getSigType() not in ("POWER", "GROUND")
        nets += signal
        above = inside = False
        for shape in wire_shapes(wire):
            shapes += 1
            layers = shape_layers(shape)
            if signal and not above and any(layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > top for layer in layers):
                above = True
                fail(f"routing: {net.getName()} has a wire or via on {sorted(layers)}, above {TOP_SIGNAL_LAYER}")
            if not inside and layers & KEEPOUT_LAYERS and overlaps(corners(shape), keepout):
                inside = True
                fail(f"keep-out: wire of {net.getName()} on {sorted(layers & KEEPOUT_LAYERS)} inside it")
        for swire in net.getSWires() if signal else []:
            for box in swire.getWires():
                layers = shape_layers(box)
                if any(layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > top for layer in layers):
                    fail(f"routing: {net.getName()} has a special wire on {sorted(layers)}, above {TOP_SIGNAL_LAYER}")
                    break
    if routed and nets == 0:
        fail("routing: no signal net is routed")
    print(f"routing: {nets} routed signal nets, {shapes} wire shapes checked")


def add_stray_wire(block, name, keepout):
    # Self-test: a via up to met5 with a segment there, and a met2 segment
    # in the keep-out.
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL --stray-wire: no net {name}")
    tech = block.getDataBase().getTech()
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    middle_x = (keepout[0] + keepout[2]) // 2
    middle_y = (keepout[1] + keepout[3]) // 2
    encoder.newPath(tech.findLayer("met4"), "ROUTED")
    encoder.addPoint(keepout[0] - 20000, keepout[3] + 20000)
    encoder.addTechVia(tech.findVia("M4M5_PR"))
    encoder.addPoint(keepout[0] - 10000, keepout[3] + 20000)
    encoder.newPath(tech.findLayer("met2"), "ROUTED")
    encoder.addPoint(middle_x, middle_y)
    encoder.addPoint(middle_x, middle_y + 10000)
    encoder.end()
    print(f"added stray wires to {name}")


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] == 0 else None


def check_pins(block, boxes, keepout, um):
    # Samples enter on the edges of the requirements, beside their capture
    # buffer, and every other pin on the south edge west of the keep-out.
    die = corners(block.getDieArea())
    south = ("south", (die[0], keepout[0]))
    rules = []
    if "u_cap_obs" in boxes:
        rules.append(("obs_*", [("west", (boxes["u_cap_obs"][1], boxes["u_cap_obs"][3]))]))
    if "u_cap_ref" in boxes:
        # over CAP_REF or over the gap east of it, up to the next macro
        ref = boxes["u_cap_ref"]
        beside = [box[0] for box in boxes.values() if box[0] >= ref[2] and box[3] > ref[1]]
        rules.append(("ref_*", [("north", (ref[0], min(beside, default=ref[2])))]))
    rules.append(("*", [south]))
    checked = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            fail(f"pin {name}: not placed")
            continue
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in pins:
            box = corners(pin.getBBox())
            edge = edge_of(box, die)
            if supply:
                if edge not in ("west", "east"):
                    fail(f"pin {name}: supply pin on the {edge} edge, not at a met5 strap end")
                continue
            rule = next((r for r in rules if re.fullmatch(r[0].replace("*", ".*"), name)), None)
            if rule is None:
                fail(f"pin {name}: no interface edge could be derived")
                continue
            placed = False
            for planned, (low, high) in rule[1]:
                along = (box[1] + box[3]) / 2 if planned in ("west", "east") else (box[0] + box[2]) / 2
                placed = placed or (edge == planned and low <= along <= high)
            if not placed:
                centre = f"({(box[0] + box[2]) / 2 / um:.2f}, {(box[1] + box[3]) / 2 / um:.2f}) um"
                planned = " or ".join(f"{side} edge between {low / um:.2f} and {high / um:.2f} um" for side, (low, high) in rule[1])
                fail(f"pin {name}: on the {edge} edge at {centre}, planned {planned}")
            layer = pin.getBoxes()[0].getTechLayer().getName()
            if ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(TOP_SIGNAL_LAYER):
                fail(f"pin {name}: on {layer}, above {TOP_SIGNAL_LAYER}")
            checked += 1
    print(f"pins: {checked} signal pins checked")


def check_utilization(block, keepout, um, target, tolerance):
    core = corners(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    clipped = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
    keepout_area = max(0, clipped[2] - clipped[0]) * max(0, clipped[3] - clipped[1])
    macro_area = 0
    cell_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not is_filler(master):
            cell_area += area
            cells += 1
    free = core_area - macro_area - keepout_area
    utilization = 100.0 * cell_area / free
    print(f"utilization: {cells} cells, {cell_area / um**2:.0f} um2 over {free / um**2:.0f} um2 = {utilization:.2f}%")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.2f}% is outside {target} +- {tolerance} points")


def check_settings():
    sources = sorted((ROOT / "flow").rglob("*.tcl")) + sorted((ROOT / "flow").rglob("*.mk"))
    found = 0
    for path in sources:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for layer in re.findall(r"-(?:signal|clock)\s+\w+-(\w+)", line) + re.findall(r"-top_routing_layer\s+(\w+)", line) + re.findall(r"MAX_ROUTING_LAYER\s*[?:]?=\s*(\w+)", line):
                found += 1
                if layer not in ROUTING_LAYERS:
                    fail(f"{path.relative_to(ROOT)}:{number}: unknown routing layer {layer}")
                elif ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(TOP_SIGNAL_LAYER):
                    fail(f"{path.relative_to(ROOT)}:{number}: signal routing reaches {layer}")
    if found == 0:
        fail("settings: no routing layer setting found under flow/")
    print(f"settings: {found} routing layer settings read")


def clock_root(net, seen=None):
    # Walk back from a clock pin's net through buffers, inverters and gates to a port.
    seen = seen or set()
    if net is None or net.getId() in seen:
        return None
    seen.add(net.getId())
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for term in inst.getITerms():
                if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK", "GATE_CLK"):
                    return clock_root(term.getNet(), seen)
    return None


def check_scan(block):
    flops = [i for i in block.getInsts() if re.search(r"__s?e?dfx|__sdf", i.getMaster().getName()) and i.findITerm("SCD")]
    if not flops:
        print("scan: no scan flops in this database, chains not judged")
        return
    mixed = 0
    for inst in flops:
        source = inst.findITerm("SCD").getNet()
        driver = next((t for t in source.getITerms() if t.isOutputSignal()), None) if source else None
        while driver is not None and re.search(r"__(buf|inv|clkbuf|dlygate)", driver.getInst().getMaster().getName()):
            net = driver.getInst().findITerm("A").getNet()
            driver = next((t for t in net.getITerms() if t.isOutputSignal()), None) if net else None
        if driver is None or driver.getInst().findITerm("CLK") is None:
            continue
        here = clock_root(inst.findITerm("CLK").getNet())
        there = clock_root(driver.getInst().findITerm("CLK").getNet())
        if here != there:
            mixed += 1
            fail(f"scan: {inst.getName()} ({here}) follows {driver.getInst().getName()} ({there}) without a lockup")
    print(f"scan: {len(flops)} scan flops, {mixed} clock changes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--target", type=float, default=45.0, help="utilization target, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, points")
    parser.add_argument("--move-pin", metavar="PORT", help="move this pin to the far edge first (self-test)")
    parser.add_argument("--stray-wire", metavar="NET", help="give this net wires on met5 and in the keep-out first (self-test)")
    parser.add_argument("--turn", metavar="MACRO=ORIENT", help="give this macro another orientation in place first (self-test)")
    parser.add_argument("--shift", metavar="MACRO=DX", help="move this macro DX um east first (self-test)")
    parser.add_argument("--blockage", metavar="X0,Y0,X1,Y1", help="add a hard placement blockage (um) first (self-test)")
    parser.add_argument("--routed", action="store_true", help="the database must hold routed signal nets")
    parser.add_argument("--capture", action="store_true", help="also hold every dout pin to one flop within reach")
    args = parser.parse_args()

    if not pathlib.Path(args.database).is_file():
        sys.exit(f"FAIL {args.database}: no such database")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    die = corners(block.getDieArea())

    if args.move_pin:
        bterm = block.findBTerm(args.move_pin)
        if bterm is None or not bterm.getBPins():
            sys.exit(f"FAIL --move-pin: no placed port {args.move_pin}")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                width = box.xMax() - box.xMin()
                height = box.yMax() - box.yMin()
                odb.dbBox_create(pin, box.getTechLayer(), die[2] - width, die[3] // 2, die[2], die[3] // 2 + height)
                odb.dbBox_destroy(box)
        print(f"moved {args.move_pin} to the east edge")

    for option, value in (("turn", args.turn), ("shift", args.shift)):
        if not value:
            continue
        name, setting = value.split("=")
        inst = next((i for i in block.getInsts() if re.fullmatch(rf"{name}[./]u_macro", i.getName())), None)
        if inst is None:
            sys.exit(f"FAIL --{option}: no macro {name}")
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        if option == "turn":
            inst.setOrient(setting)
        else:
            x += round(float(setting) * um)
        inst.setLocation(x, y)
        print(f"{option} {name} to {setting}")

    if args.blockage:
        x0, y0, x1, y1 = (round(float(value) * um) for value in args.blockage.split(","))
        odb.dbBlockage_create(block, x0, y0, x1, y1)
        print(f"added a hard placement blockage at {args.blockage} um")

    side = round(0.2 * (die[3] - die[1]))
    keepout = (die[2] - side, die[1], die[2], die[1] + side)

    if args.stray_wire:
        add_stray_wire(block, args.stray_wire, keepout)

    macros = find_macros(block)
    boxes = check_macros(block, macros, um, keepout)
    if args.capture:
        check_capture(macros, um)
    check_keepout(block, keepout, um)
    check_blockages(block, um)
    check_routing(block, keepout, args.routed)
    check_pins(block, boxes, keepout, um)
    check_utilization(block, keepout, um, args.target, args.tolerance)
    check_settings()
    check_scan(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
