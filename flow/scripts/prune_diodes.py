"""Antenna diodes that the routed wires do not need, taken out with their wire stubs

The global route's antenna repair placed diodes for its guides, up to 49 on
one net, and detailed routing then took most nets elsewhere. Those diodes
cost sites, pins and capacitance: 344 of the 578 slew pins at ss on run
signoff_c7 were diode pins on such stacks. This step, in the session before
the closing ECO, takes a net's diodes one at a time. A diode goes if the
net's wiring, with the stub that led only to it cut, still joins every other
pin of the net and check_antennas still passes the net on that wiring. No
net is routed again and no other cell moves; the closing ECO's router
passes then see the result.

Environment: PRUNE_INPUT and PRUNE_OUTPUT (databases in the working
folder), PRUNE_REPORT (text report).
"""
import os
import sys
import time
import odb
from openroad import Design, Tech


def fail(message):
    print(f"[ERROR FLW-0130] prune_diodes: {message}", flush=True)
    sys.exit(1)


IN = os.environ["PRUNE_INPUT"]
OUT = os.environ["PRUNE_OUTPUT"]
REPORT = os.environ["PRUNE_REPORT"]
t0 = time.time()
tech = Tech()
design = Design(tech)
design.readDb(IN)

block = design.getBlock()
D = odb.dbWireDecoder


def tcl(cmd):
    return design.evalTclString(cmd)


def routing(layer):
    return layer is not None and layer.getType() == "ROUTING"


def inter(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def decode(wire):
    """Elements of a wire: (kind, shapes, data); shapes are (layer, rect)."""
    d = D()
    d.begin(wire)
    # the decoder's getRect takes output arguments that the Python binding
    # cannot pass, so rectangles come from the raw entries, in order
    raw_rects = []
    for i in range(wire.length()):
        if (wire.getOpcode(i) & 0x1F) == 14:
            if any((wire.getOpcode(i + k) & 0x1F) != 11 for k in (1, 2, 3)):
                return None
            raw_rects.append(tuple(wire.getData(i + k) for k in range(4)))
    elems = []
    layer = None
    point = None
    while True:
        op = d.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            layer = d.getLayer()
            point = None
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT:
                x, y = d.getPoint()
                ext = None
            else:
                x, y, ext = d.getPoint_ext()
            if point is not None:
                (px, py, pext) = point
                w = layer.getWidth()
                e0 = w // 2 if pext is None else pext
                e1 = w // 2 if ext is None else ext
                if py == y:
                    lo, hi = (px, e0), (x, e1)
                    if x < px:
                        lo, hi = hi, lo
                    rect = (lo[0] - lo[1], y - w // 2, hi[0] + hi[1], y + w // 2)
                elif px == x:
                    lo, hi = (py, e0), (y, e1)
                    if y < py:
                        lo, hi = hi, lo
                    rect = (x - w // 2, lo[0] - lo[1], x + w // 2, hi[0] + hi[1])
                else:
                    return None
                elems.append(("seg", [(layer.getName(), rect)], (layer, px, py, pext, x, y, ext)))
            point = (x, y, ext)
        elif op == D.TECH_VIA:
            via = d.getTechVia()
            x, y, _ = point
            shapes = []
            for b in via.getBoxes():
                lay = b.getTechLayer()
                if routing(lay):
                    shapes.append((lay.getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())))
            elems.append(("via", shapes, (layer, x, y, via)))
            if via.getBottomLayer().getName() == layer.getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
            point = (x, y, None)
        elif op == D.RECT:
            if not raw_rects:
                return None
            dx1, dy1, dx2, dy2 = raw_rects.pop(0)
            x, y, _ = point
            elems.append(("rect", [(layer.getName(), (x + dx1, y + dy1, x + dx2, y + dy2))],
                          (layer, x, y, dx1, dy1, dx2, dy2)))
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            # junctions, shorts, virtual wires, block vias and rules are not
            # handled: the net keeps its diodes
            return None
    if raw_rects:
        return None
    return elems


def iterm_shapes(iterm):
    out = []
    for lay, rect in iterm.getGeometries():
        if routing(lay):
            out.append((lay.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return out


def bterm_shapes(bterm):
    out = []
    for bpin in bterm.getBPins():
        for b in bpin.getBoxes():
            lay = b.getTechLayer()
            if routing(lay):
                out.append((lay.getName(), (b.xMin(), b.yMin(), b.xMax(), b.yMax())))
    return out


def touches(shapes_a, shapes_b):
    for la, ra in shapes_a:
        for lb, rb in shapes_b:
            if la == lb and inter(ra, rb):
                return True
    return False


def build(net):
    wire = net.getWire()
    if wire is None:
        return None, "no wire"
    elems = decode(wire)
    if elems is None:
        return None, "wire form"
    n = len(elems)
    adj = [set() for _ in range(n)]
    for i in range(n):
        for j in range(i + 1, n):
            if touches(elems[i][1], elems[j][1]):
                adj[i].add(j)
                adj[j].add(i)
    pins = {}
    for it in net.getITerms():
        shapes = iterm_shapes(it)
        pins[("i", it.getId())] = {i for i in range(n) if touches(elems[i][1], shapes)}
    for bt in net.getBTerms():
        shapes = bterm_shapes(bt)
        pins[("b", bt.getId())] = {i for i in range(n) if touches(elems[i][1], shapes)}
    return (elems, adj, pins), "ok"


def evaluate(model, removed_ids):
    """Prune the stubs that lead only to the removed pins; None if the kept
    pins would no longer be joined or a piece would float."""
    elems, adj, pins = model
    n = len(elems)
    gone_keys = {("i", i) for i in removed_ids}
    kept_keys = [k for k in pins if k not in gone_keys]
    on_kept = [False] * n
    for k in kept_keys:
        for i in pins[k]:
            on_kept[i] = True
    patch = [elems[i][0] == "rect" for i in range(n)]
    dead = [False] * n
    queue = sorted({i for k in gone_keys for i in pins.get(k, ())})
    while queue:
        i = queue.pop()
        if dead[i] or on_kept[i] or patch[i]:
            continue
        live = [j for j in adj[i] if not dead[j] and not patch[j]]
        if len(live) <= 1:
            dead[i] = True
            queue.extend(j for j in adj[i] if not dead[j])
    for i in range(n):
        if patch[i] and not dead[i] and not on_kept[i]:
            if not any(not dead[j] and not patch[j] for j in adj[i]):
                dead[i] = True
    def joined():
        parent = list(range(n + len(kept_keys)))

        def find(a):
            while parent[a] != a:
                parent[a] = parent[parent[a]]
                a = parent[a]
            return a

        for i in range(n):
            if dead[i]:
                continue
            for j in adj[i]:
                if not dead[j]:
                    parent[find(i)] = find(j)
        for k, key in enumerate(kept_keys):
            for i in pins[key]:
                if not dead[i]:
                    parent[find(i)] = find(n + k)
        roots = {find(n + k) for k in range(len(kept_keys))}
        if len(roots) != 1:
            return "pins split"
        root = roots.pop()
        if any(not dead[i] and find(i) != root for i in range(n)):
            return "floating pieces"
        return "ok"

    why = joined()
    if why != "ok":
        return None, why
    # A via or wire that sat on a removed pin but carries the route on (two
    # wires meeting on the via) goes too where the rest stays joined
    # without it, so that no pad is left on a site that is now empty.
    for i in range(n):
        if dead[i] or on_kept[i] or patch[i] or not any(i in pins.get(k, ()) for k in gone_keys):
            continue
        dead[i] = True
        if joined() != "ok":
            dead[i] = False
            continue
        for j in range(n):
            if patch[j] and not dead[j] and not on_kept[j]:
                if not any(not dead[m] and not patch[m] for m in adj[j]):
                    dead[j] = True
    # whatever still lands on a removed pin would stand alone on its site
    if any(not dead[i] and any(i in pins.get(k, ()) for k in gone_keys) for i in range(n)):
        return None, "pad left"
    return dead, "ok"


def encode(net, elems, dead):
    enc = odb.dbWireEncoder()
    enc.begin(net.getWire())
    for (kind, shapes, data), gone in zip(elems, dead):
        if gone:
            continue
        if kind == "seg":
            layer, px, py, pext, x, y, ext = data
            enc.newPath(layer, "ROUTED")
            if pext is None:
                enc.addPoint(px, py)
            else:
                enc.addPoint(px, py, pext)
            if ext is None:
                enc.addPoint(x, y)
            else:
                enc.addPoint(x, y, ext)
        elif kind == "via":
            layer, x, y, via = data
            enc.newPath(layer, "ROUTED")
            enc.addPoint(x, y)
            enc.addTechVia(via)
        else:
            layer, x, y, dx1, dy1, dx2, dy2 = data
            enc.newPath(layer, "ROUTED")
            enc.addPoint(x, y)
            enc.addRect(dx1, dy1, dx2, dy2)
    enc.end()


places = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
          for inst in block.getInsts()}
tcl("suppress_message ANT 1")
tcl("suppress_message ANT 2")
base = int(tcl("check_antennas"))
diodes = {}
total = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__diode"):
        continue
    total += 1
    for it in inst.getITerms():
        net = it.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            diodes.setdefault(net.getName(), []).append(it)
reasons = {}
removed_insts = []
changed = []
for name in sorted(diodes):
    its = diodes[name]
    net = block.findNet(name)
    model, why = build(net)
    if model is None:
        reasons[why] = reasons.get(why, 0) + len(its)
        continue
    accepted = []
    dead = [False] * len(model[0])
    for it in its:
        trial, why = evaluate(model, [x.getId() for x in accepted] + [it.getId()])
        if trial is None:
            reasons[why] = reasons.get(why, 0) + 1
            continue
        encode(net, model[0], trial)
        it.disconnect()
        if int(tcl("check_antennas -net {%s}" % name)) > 0:
            it.connect(net)
            encode(net, model[0], dead)
            reasons["kept for the antenna rule"] = reasons.get("kept for the antenna rule", 0) + 1
            continue
        reasons["removed"] = reasons.get("removed", 0) + 1
        accepted.append(it)
        dead = trial
    if accepted:
        changed.append((name, len(accepted), len(its) - len(accepted)))
        removed_insts.extend(it.getInst() for it in accepted)
removed_names = {inst.getName() for inst in removed_insts}
for inst in removed_insts:
    odb.dbInst_destroy(inst)
after = int(tcl("check_antennas"))
tcl("unsuppress_message ANT 1")
tcl("unsuppress_message ANT 2")
moved = []
for inst in block.getInsts():
    before = places.get(inst.getName())
    now = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    if before is None or before != now:
        moved.append(inst.getName())
missing = [name for name in places if name not in removed_names and block.findInst(name) is None]
summary = (f"prune diodes: {total} diodes on {len(diodes)} signal nets, {len(removed_insts)} removed from "
           f"{len(changed)} nets, {total - len(removed_insts)} kept; by outcome "
           + ", ".join(f"{k} {v}" for k, v in sorted(reasons.items()))
           + f"; antenna nets {base} before and {after} after; {time.time() - t0:.0f} s")
print(summary, flush=True)
with open(REPORT, "w") as f:
    f.write(summary + "\n")
    for name, gone, left in changed:
        f.write(f"{name}: {gone} removed, {left} kept\n")
if moved or missing:
    fail(f"{len(moved)} cells moved or changed and {len(missing)} missing, first {(moved + missing)[:5]}")
if after > base:
    fail(f"antenna nets rose from {base} to {after}")
tcl("write_db " + OUT)
