# Tile stage: detailed route of the nets that the ECO changed, with every other net held fixed

import os

import odb
import utl
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()
report = os.path.join(os.environ["REPORT_DIR"], "eco_drc.rpt")

# Opcodes of odb's raw wire encoding
WOP_X = 4
WOP_Y = 5
WOP_RECT = 14

# Cells that the ECO added or resized, with a margin for the spacing rules
margin = round(0.1 * block.getDbUnitsPerMicron())
windows = []
with open(os.path.splitext(os.environ["IN_DB"])[0] + ".cells") as cells:
    for name in cells.read().split():
        box = block.findInst(name).getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def wire_shapes(wire):
    shapes = []
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, path_shape.point.getX(), path_shape.point.getY(), box))
            else:
                shapes.append(("rect", shape.getTechLayer(), box))

    # Patches: the decoder gives each one's layer and anchor point, and the raw data its offsets,
    # since the decoder's getRect is not wrapped.
    offsets = iter([[wire.getData(index + k) for k in range(4)]
                    for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WOP_RECT])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = next(offsets)
            shapes.append(("rect", decoder.getLayer(), (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def beside_changed_cells(shapes):
    for shape in shapes:
        if shape[0] == "rect" and shape[1].getName() != "M1":
            continue
        if shape[0] == "via" and shape[1].getBottomLayer().getName() != "M1":
            continue
        x1, y1, x2, y2 = shape[-1]
        for wx1, wy1, wx2, wy2 in windows:
            if x2 > wx1 and x1 < wx2 and y2 > wy1 and y1 < wy2:
                return True
    return False


def wire_box(wire):
    xs = [wire.getData(index) for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WOP_X]
    ys = [wire.getData(index) for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WOP_Y]
    if not xs or not ys:
        return (0, 0, 0, 0)
    return (min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach)


def overlaps(box, boxes):
    x1, y1, x2, y2 = box
    return any(x2 > bx1 and x1 < bx2 and y2 > by1 and y1 < by2 for bx1, by1, bx2, by2 in boxes)


# Nets to route
# Besides the nets that the ECO changed, a net with wires over or beside a new or resized cell is
# routed again, since the router checks no fixed shape against another, and so is every net that a
# previous attempt left in a violation.
reach = round(2.0 * block.getDbUnitsPerMicron())
offenders_file = os.path.splitext(os.environ["IN_DB"])[0] + ".nets"
offenders = set()
if os.path.exists(offenders_file):
    with open(offenders_file) as listed:
        offenders = set(listed.read().split())
to_route = []
routed = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            to_route.append(net)
        continue
    box = wire_box(wire)
    routed[net.getName()] = box
    if net.getName() in offenders or (overlaps(box, windows) and beside_changed_cells(wire_shapes(wire))):
        odb.dbWire.destroy(wire)
        to_route.append(net)
changed = sum(1 for net in to_route if net.getName() not in routed)

# Region of the route, the guides of those nets with a margin
region = []
for net in to_route:
    for guide in net.getGuides():
        box = guide.getBox()
        region.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))

names = {net.getName() for net in to_route}

# Held nets
# Every other net becomes a special net without guides or pins, whose wires, vias and patches in the
# region are special wires, so that the router takes them as fixed shapes. The router's last step
# crashes on a pin of a special signal net (dbITerm::setAccessPoint), so the pins are let go.
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in names:
        continue
    wire = net.getWire()
    if wire is not None:
        if overlaps(routed[net.getName()], region):
            swire = odb.dbSWire.create(net, "ROUTED")
            for shape in wire_shapes(wire):
                if not overlaps(shape[-1], region):
                    continue
                if shape[0] == "via":
                    odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
                else:
                    x1, y1, x2, y2 = shape[2]
                    odb.dbSBox.create(swire, shape[1], x1, y1, x2, y2, "NONE")
            held += 1
        odb.dbWire.destroy(wire)
    for iterm in net.getITerms():
        iterm.disconnect()
    net.clearGuides()
    net.setSpecial()
utl.info(utl.FLW, 80, f"{changed} changed nets and {len(to_route) - changed} beside changed cells to route, "
         f"{held} nets held around them")

# The router gets twelve iterations. A violation that it leaves is against a held net, which the next
# attempt routes as well.
if to_route:
    design.evalTclString(f"detailed_route -droute_end_iter 12 -output_drc {report} -verbose 1")
    with open(report) as markers:
        text = markers.read()
    violations = text.count("violation type:")
    if violations:
        found = {word[4:] for word in text.split() if word.startswith("net:")}
        held_offenders = {name for name in found if block.findNet(name) and block.findNet(name).isSpecial()
                          and block.findNet(name).getSigType() not in ("POWER", "GROUND")}
        with open(offenders_file, "w") as listed:
            listed.write("\n".join(sorted(offenders | held_offenders)) + "\n")
        utl.error(utl.FLW, 76, f"{violations} routing violations after the ECO route, "
                  f"{len(held_offenders)} held nets to route as well, see {report}")

design.writeDb(os.environ["OUT_DB"])
