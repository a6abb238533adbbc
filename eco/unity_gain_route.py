"""Routing of the unity gain ECO's nets, with every other wire held.

The router runs in a scratch design read from DEF, so it never reads the
access points that the routed block saved before its own ECOs and swaps.
"""

import os
import sys
import time

import odb

WORK = os.environ["UNITY_WORK"]
PLACED = os.path.join(WORK, "unity_gain_placed.odb")
OPEN = os.path.join(WORK, "unity_gain_open.odb")
OPEN_DEF = os.path.join(WORK, "unity_gain_open.def")
SCRATCH = os.path.join(WORK, "unity_gain_scratch.odb")
ROUTED = os.path.join(WORK, "unity_gain_routed.odb")
NETS = os.path.join(WORK, "unity_gain_nets.txt")
CELLS = os.path.join(WORK, "unity_gain_cells.txt")
NEIGHBOUR_LAYERS = {"M1", "V1", "M2", "V2", "M3"}
Decoder = odb.dbWireDecoder


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def rect_deltas(wire, index):
    """the four offsets of a patch, stored after its opcode"""
    return [wire.getData(index + step) for step in range(4)]


def wire_shapes(wire):
    """(layer, box, via) of each segment, via and patch of a wire"""
    decoder = Decoder()
    decoder.begin(wire)
    shapes = []
    points = {}
    layer = None
    width = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return shapes
        if opcode == Decoder.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = points[decoder.getJunctionValue()]
        elif opcode == Decoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            current = (x, y, extension)
            if point is not None and (x, y) != point[:2]:
                (x1, y1, e1), (x2, y2, e2) = sorted([point, current])
                half = width // 2
                if y1 == y2:
                    box = odb.Rect(x1 - e1, y1 - half, x2 + e2, y2 + half)
                else:
                    box = odb.Rect(x1 - half, y1 - e1, x2 + half, y2 + e2)
                shapes.append((layer, box, None))
            point = current
            points[decoder.getJunctionId()] = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            x, y = point[:2]
            shapes.append((None, odb.Rect(x, y, x, y), via))
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            width = layer.getWidth()
            point = (x, y, width // 2)
            points[decoder.getJunctionId()] = point
        elif opcode == Decoder.RECT:
            dx1, dy1, dx2, dy2 = rect_deltas(wire, decoder.getJunctionId())
            x, y = point[:2]
            shapes.append((layer, odb.Rect(x + dx1, y + dy1, x + dx2, y + dy2), None))
        elif opcode not in (Decoder.ITERM, Decoder.BTERM):
            fail(f"unknown opcode {opcode} in a wire of {wire.getNet().getName()}")


def overlaps(box, others):
    return any(box.xMax() >= other.xMin() and box.xMin() <= other.xMax()
               and box.yMax() >= other.yMin() and box.yMin() <= other.yMax() for other in others)


def open_nets():
    database, block = read_block(PLACED)
    margin = round(0.1 * block.getDbUnitsPerMicron())
    cells = []
    with open(CELLS) as source:
        for line in source:
            kind, name = line.rstrip("\n").split("\t")[:2]
            if kind == "added":
                inst = block.findInst(name)
                if inst is None:
                    fail(f"added cell {name} is not in the block")
                box = inst.getBBox()
                cells.append(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    with open(NETS) as source:
        reroute = [line.rstrip("\n") for line in source if line.strip()]

    neighbours = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box, via in wire_shapes(wire):
            name = via.getName() if via is not None else layer.getName()
            if via is not None:
                name = via.getBottomLayer().getName().replace("M", "V")
            if name in NEIGHBOUR_LAYERS and overlaps(box, cells):
                neighbours.append(net.getName())
                break
    for name in neighbours:
        odb.dbWire_destroy(block.findNet(name).getWire())
    with open(NETS, "a") as target:
        for name in neighbours:
            if name not in reroute:
                target.write(name + "\n")
    print(f"{len(reroute)} changed nets, {len(neighbours)} nets whose wires cross a new cell opened as well", flush=True)
    odb.write_db(database, OPEN)
    odb.write_def(block, OPEN_DEF)


def eco_region(block, reroute, reach):
    """the box around every pin of the nets to route, widened by reach"""
    xs, ys = [], []
    for name in reroute:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getInst().getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
    return odb.Rect(min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach)


def hold(block, region):
    """Every routed net becomes special. Its wires inside the region, where the
    new wires may come near them, become routing obstructions, since the router
    checks corner spacing against those but not against special wiring. Its
    wires elsewhere become special wires."""
    held = 0
    obstructions = 0
    tech = block.getTech()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, box, via in wire_shapes(wire):
            near = overlaps(box, [region])
            if via is None and near:
                odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                obstructions += 1
            elif via is None:
                odb.dbSBox_create(special, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            elif near:
                for part in via.getBoxes():
                    odb.dbObstruction_create(block, part.getTechLayer(), box.xMin() + part.xMin(), box.yMin() + part.yMin(),
                                             box.xMin() + part.xMax(), box.yMin() + part.yMax())
                    obstructions += 1
            else:
                odb.dbSBox_create(special, via, box.xMin(), box.yMin(), "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held, obstructions


def route():
    import openroad

    tech = openroad.Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(OPEN_DEF)
    block = design.getBlock()
    start = time.time()
    with open(NETS) as source:
        reroute = [line.rstrip("\n") for line in source if line.strip()]
    for name in reroute:
        net = block.findNet(name)
        if net is None or net.getWire() is not None:
            fail(f"net {name} to route is not an open net of the scratch design")
    region = eco_region(block, reroute, round(3.0 * block.getDbUnitsPerMicron()))
    held, obstructions = hold(block, region)
    print(f"{held} nets held, their wires as {obstructions} obstructions inside "
          f"({region.xMin()}, {region.yMin()}) to ({region.xMax()}, {region.yMax()}) and as special wiring outside, "
          f"in {time.time() - start:.0f} s, {len(reroute)} nets to route", flush=True)

    def tcl(command):
        print(f"% {command}", flush=True)
        design.evalTclString(command)

    tcl(f"set_thread_count {os.environ.get('NUM_CORES', '1')}")
    tcl(f"source {os.environ['FASTROUTE_TCL']}" if os.environ.get("FASTROUTE_TCL") else
        f"source {os.environ['PLATFORM_DIR']}/fastroute.tcl")
    tcl(f"global_route -congestion_report_file {WORK}/unity_gain_congestion.rpt -verbose")
    arguments = ["-output_drc", f"{WORK}/unity_gain_drc.rpt", "-verbose", "1"]
    for variable, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                           ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                           ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                           ("DISABLE_VIA_GEN", "-disable_via_gen"),
                           ("DETAILED_ROUTE_END_ITERATION", "-droute_end_iter")):
        if os.environ.get(variable):
            arguments += [flag, os.environ[variable]]
    tcl("detailed_route " + " ".join(arguments))
    print(f"routed in {time.time() - start:.0f} s", flush=True)
    odb.write_db(design.getDb(), SCRATCH)


def copy_wire(source, target_net, target_block):
    """a routed wire into the net of the same name in another block"""
    tech = target_block.getTech()
    decoder = Decoder()
    decoder.begin(source)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    point = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            if decoder.peek() != Decoder.RULE:
                encoder.newPath(layer, wire_type)
        elif opcode == Decoder.RULE:
            name = decoder.getRule().getNonDefaultRule().getName()
            rule = target_block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
            if rule is None:
                fail(f"no non-default rule {name} for {target_net.getName()}")
            encoder.newPath(layer, wire_type, rule.getLayerRule(layer))
        elif opcode == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.POINT:
            point = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(*point)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                via = odb.dbVia.copy(target_block, decoder.getVia())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            encoder.addRect(*rect_deltas(source, decoder.getJunctionId()))
        else:
            fail(f"wire of {target_net.getName()} has opcode {opcode}, which the copy does not handle")
    encoder.end()


def merge():
    database, block = read_block(OPEN)
    scratch_database, scratch = read_block(SCRATCH)
    with open(NETS) as source:
        reroute = [line.rstrip("\n") for line in source if line.strip()]
    copied = 0
    for name in reroute:
        net = block.findNet(name)
        routed = scratch.findNet(name)
        if net is None or routed is None:
            fail(f"net {name} is missing from the block or the scratch design")
        if net.getWire() is not None:
            fail(f"net {name} still has a wire in the block")
        if routed.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"net {name} has no wire in the scratch design")
            continue
        copy_wire(routed.getWire(), net, block)
        copied += 1
    print(f"{copied} wires copied into the block", flush=True)
    odb.write_db(database, ROUTED)


{"open": open_nets, "route": route, "merge": merge}[os.environ["UNITY_ROUTE_STEP"]]()
