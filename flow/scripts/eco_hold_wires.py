# ============================================================================
# eco_hold_wires.py   hold the routed nets of an ECO database for the router
# ============================================================================
#
# The detailed router reroutes every signal net of a routed block, so an ECO
# that adds a few buffers costs as much as the first detailed route (R32:
# 42 minutes into its first iteration when it stopped). This script lets the
# router work on the touched nets alone:
#
#   hold     every routed signal net that the ECO did not touch and that is
#            not on the free list becomes special, with its wire's shapes
#            (patches included) copied into a special wire and its route
#            guides cleared, so that the router keeps those shapes and
#            routes only the other nets around them. The wire itself is kept
#            in a child block that the router does not read, since the
#            router clears the wires of special nets when it writes back.
#            The stored access points are cleared too, since the write-back
#            crashes on them; the router computes them again.
#   free     after a pass, the held nets that the router's violations name,
#            and those that face a routed wire corner to corner (a rule that
#            the router does not keep against held shapes), join the free
#            list for another pass; exit status 0 when the pass was clean, 3
#            when nets were added, 1 when violations remain among free nets.
#   restore  each held net gets its kept wire back, loses its special wire
#            and mark, and the child block goes.
#
#   openroad -python eco_hold_wires.py hold ECO.odb HELD.odb HELD.txt [FREE.txt]
#   openroad -python eco_hold_wires.py free ROUTED.odb HELD.txt DRC.rpt FREE.txt
#   openroad -python eco_hold_wires.py restore ROUTED.odb OUT.odb HELD.txt
#
# HELD.txt gets the held nets, one a line. A net that cannot be held or
# restored stops the script.
import re
import sys
import odb

USAGE = ("eco_hold_wires.py hold ECO.odb HELD.odb HELD.txt [FREE.txt]\n"
         "eco_hold_wires.py free ROUTED.odb HELD.txt DRC.rpt FREE.txt\n"
         "eco_hold_wires.py restore ROUTED.odb OUT.odb HELD.txt")
STORE = "eco_held_wires"


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"eco_hold_wires: cannot read {path}")
    return db, db.getChip().getBlock()


RAW_RECT = 14      # low five bits of a wire opcode: a patch rectangle
RAW_OPERAND = 11   # its three further operands


def patches(net, wire):
    """The wire's patch rectangles (RECT entries: deltas from the point
    before them, on the layer of their path), in the order of the stream.
    The path iterator leaves them out, and the decoder's getRect cannot be
    called from Python, so they are read from the raw entries and the
    decoder only gives each one's point and layer."""
    raw = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RAW_RECT:
            operands = [wire.getData(index + step) for step in range(4)]
            if any(wire.getOpcode(index + step) & 0x1F != RAW_OPERAND for step in (1, 2, 3)):
                sys.exit(f"eco_hold_wires: unexpected patch entry on {net.getName()}")
            raw.append(operands)
    codes = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    points = {}
    layer = point = None
    while True:
        code = codes.get(decoder.next())
        if code == "END_DECODE":
            break
        if code in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = decoder.getLayer()
            if code != "PATH":
                point = points.get(decoder.getJunctionValue())
        elif code == "POINT":
            point = tuple(decoder.getPoint())
            points[decoder.getJunctionId()] = point
        elif code == "POINT_EXT":
            point = tuple(decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = point
        elif code in ("VIA", "TECH_VIA"):
            points[decoder.getJunctionId()] = point
        elif code == "RECT":
            if point is None or layer is None or len(found) >= len(raw):
                sys.exit(f"eco_hold_wires: patch without a point on {net.getName()}")
            dx1, dy1, dx2, dy2 = raw[len(found)]
            x, y = point
            found.append(("box", (x + dx1, y + dy1, x + dx2, y + dy2), layer, 0, 0))
    if len(found) != len(raw):
        sys.exit(f"eco_hold_wires: {len(raw)} patches on {net.getName()}, {len(found)} placed")
    return found


def wire_shapes(net, wire):
    """The shapes of a wire as (kind, box, what, x, y): kind "via" with its
    via master and origin, or "box" with its layer."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    shapes = []
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                if via is None:
                    sys.exit(f"eco_hold_wires: via without master on {net.getName()}")
                x, y = shape.getViaXY()
                shapes.append(("via", corners, via, x, y))
            else:
                shapes.append(("box", corners, shape.getTechLayer(), 0, 0))
    return shapes + patches(net, wire)


def copy_shapes(net, shapes):
    """Copies a net's wire shapes into a new special wire; returns the
    number of shapes copied."""
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, corners, what, x, y in shapes:
        if kind == "via":
            odb.dbSBox_create(swire, what, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, what, *corners, "NONE")
    return len(shapes)


def hold(block, out_list, free=frozenset()):
    store = odb.dbBlock_create(block, STORE)
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None or net.getName() in free:
            continue
        found = wire_shapes(net, wire)
        kept = odb.dbWire_create(odb.dbNet_create(store, net.getName()))
        kept.append(wire)
        shapes += copy_shapes(net, found)
        # The router reads every net's route guides; a held net needs none
        net.clearGuides()
        net.setSpecial()
        held.append(net.getName())
    # The access points that the first detailed route stored stop the
    # router's write-back (a crash in updateDbAccessPoints); it computes
    # them again in any case.
    indices = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
        indices.setdefault(inst.getMaster().getName(), set()).add(inst.getPinAccessIdx())
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in indices.get(master.getName(), ()):
                        if index >= 0:
                            mpin.clearPinAccess(index)
    with open(out_list, "w") as file:
        file.write("\n".join(held) + "\n")
    print(f"eco_hold_wires: held {len(held)} nets, {shapes} shapes, {len(free)} left free")


def restore(block, in_list):
    store = [child for child in block.getChildren() if child.getName() == STORE]
    if len(store) != 1:
        sys.exit("eco_hold_wires: the block of kept wires is missing")
    store = store[0]
    names = [line.strip() for line in open(in_list) if line.strip()]
    for name in names:
        net = block.findNet(name)
        kept = store.findNet(name)
        if net is None or kept is None or kept.getWire() is None or not net.isSpecial():
            sys.exit(f"eco_hold_wires: held net {name} cannot be restored")
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        wire.append(kept.getWire())
        # The kept wire's block vias resolve only in the top block, so the
        # kept copy is compared by its count of entries, not its length.
        if wire.count() != kept.getWire().count() or wire.getLength() <= 0:
            sys.exit(f"eco_hold_wires: held net {name} restored incompletely")
        net.clearSpecial()
    odb.dbBlock_destroy(store)
    print(f"eco_hold_wires: restored {len(names)} nets")


def corner_close(a, b, reach):
    """True if two boxes face each other corner to corner (apart in x and in
    y) with both gaps under reach."""
    gap_x = max(b[0] - a[2], a[0] - b[2])
    gap_y = max(b[1] - a[3], a[1] - b[3])
    return 0 < gap_x < reach and 0 < gap_y < reach


def neighbours(block, held_list, reach):
    """Held nets with a shape that faces a routed net's shape corner to
    corner on the same layer, closer than reach (dbu) in x and in y. The
    router keeps its spacing rules against held shapes but not the corner
    rule (R34 and R38: corner-to-corner spacing on M2 and M3 missed between
    new wires and held ones, at the same places in both), so a second
    routing pass leaves these nets free as well."""
    held = set(line.strip() for line in open(held_list) if line.strip())
    cell = 1000
    grid = {}

    def cells(box, grow):
        x1, y1, x2, y2 = box
        for gx in range((x1 - grow) // cell, (x2 + grow) // cell + 1):
            for gy in range((y1 - grow) // cell, (y2 + grow) // cell + 1):
                yield gx, gy

    def layers(kind, what):
        if kind == "via":
            return {what.getBottomLayer().getName(), what.getTopLayer().getName()}
        return {what.getName()}

    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in held or net.getWire() is None:
            continue
        routed += 1
        for kind, box, what, x, y in wire_shapes(net, net.getWire()):
            for layer in layers(kind, what):
                for key in cells(box, reach):
                    grid.setdefault((layer, key), []).append(box)
    found = set()
    for net in block.getNets():
        if not net.isSpecial() or net.getName() not in held:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                via = sbox.getTechVia() if sbox.isVia() else None
                names = ({via.getBottomLayer().getName(), via.getTopLayer().getName()}
                         if via is not None else {sbox.getTechLayer().getName()})
                close = False
                for layer in names:
                    for key in cells(box, 0):
                        for other in grid.get((layer, key), ()):
                            if corner_close(box, other, reach):
                                close = True
                                break
                        if close:
                            break
                    if close:
                        break
                if close:
                    found.add(net.getName())
                    break
            if net.getName() in found:
                break
    print(f"eco_hold_wires: {len(found)} held nets corner to corner within {reach} dbu of the {routed} routed nets")
    return found


def free_more(block, held_list, report, free_list):
    """After a routing pass: the held nets named in the router's violations
    and those corner to corner with a routed net join the free list. Exit
    status 0: nothing left, the pass is clean; 3: nets were added for
    another pass; 1: violations remain between free nets alone."""
    held = set(line.strip() for line in open(held_list) if line.strip())
    try:
        free = set(line.strip() for line in open(free_list) if line.strip())
    except FileNotFoundError:
        free = set()
    text = open(report).read()
    violations = text.count("violation type")
    named = set(re.findall(r"net:(\S+)", text))
    added = (named & held) | neighbours(block, held_list, 20)
    print(f"eco_hold_wires: {violations} router violations, {len(added)} held nets to free")
    if not added:
        return 0 if violations == 0 else 1
    with open(free_list, "w") as file:
        file.write("\n".join(sorted(free | added)) + "\n")
    return 3


def main():
    if sys.argv[1:2] == ["hold"] and len(sys.argv) in (5, 6):
        step, source, target, names = sys.argv[1:5]
        free = frozenset()
        if len(sys.argv) == 6:
            free = frozenset(line.strip() for line in open(sys.argv[5]) if line.strip())
        db, block = read_block(source)
        hold(block, names, free)
    elif sys.argv[1:2] == ["free"] and len(sys.argv) == 6:
        step, source, names, report, output = sys.argv[1:]
        db, block = read_block(source)
        sys.exit(free_more(block, names, report, output))
    elif sys.argv[1:2] == ["restore"] and len(sys.argv) == 5:
        step, source, target, names = sys.argv[1:]
        db, block = read_block(source)
        restore(block, names)
    else:
        sys.exit(USAGE)
    odb.write_db(db, target)


main()
