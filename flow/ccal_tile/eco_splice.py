# Tile stage: the wires of the ECO route go into the repaired database

import os

import odb
import utl

# Opcode of a patch in odb's raw wire encoding
WOP_RECT = 14

# Wires of the routed nets, read first and kept as plain data, so that one database is open at a time
routes = odb.dbDatabase.create()
odb.read_db(routes, os.environ["ROUTES_DB"])
wires = {}
for net in routes.getChip().getBlock().getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    offsets = iter([[wire.getData(index + k) for k in range(4)]
                    for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == WOP_RECT])
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            rule = decoder.getRule()
            steps.append((opcode, decoder.getLayer().getName(), decoder.getWireType(),
                          rule.getNonDefaultRule().getName() if rule else None, decoder.getJunctionValue()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append((opcode, decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append((opcode, decoder.getJunctionId(), *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append((opcode, decoder.getJunctionId(), *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append((opcode, decoder.getJunctionId(), decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append((opcode, decoder.getJunctionId(), decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            steps.append((opcode, next(offsets)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append((opcode, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append((opcode, decoder.getBTerm().getName()))
        else:
            utl.error(utl.FLW, 83, f"{net.getName()}: wire opcode {opcode} is not copied")
    wires[net.getName()] = steps
odb.dbDatabase.destroy(routes)

# Wires into the repaired database
# Layers, vias, pins and rules are found again by name, and junctions are renumbered.
repaired = odb.dbDatabase.create()
odb.read_db(repaired, os.environ["IN_DB"])
block = repaired.getChip().getBlock()
tech = repaired.getTech()
for name, steps in wires.items():
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    junctions = {}
    for step in steps:
        opcode = step[0]
        if opcode == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(step[1])
            if step[3] is None:
                encoder.newPath(layer, step[2])
            else:
                encoder.newPath(layer, step[2], block.findNonDefaultRule(step[3]).getLayerRule(layer))
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[step[4]], tech.findLayer(step[1]), step[2])
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[step[4]], tech.findLayer(step[1]), step[2])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[step[1]], step[2])
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            junctions[step[1]] = encoder.addPoint(*step[2:])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[step[1]] = encoder.addTechVia(tech.findVia(step[2]))
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(step[2])
            if via is None:
                utl.error(utl.FLW, 85, f"{name}: no via {step[2]} in the repaired database")
            junctions[step[1]] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*step[1])
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()
utl.info(utl.FLW, 84, f"{len(wires)} nets take their wires from the ECO route")

odb.write_db(repaired, os.environ["OUT_DB"])
