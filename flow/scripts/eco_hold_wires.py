# ============================================================================
# eco_hold_wires.py   hold the routed nets of an ECO database for the router
# ============================================================================
#
# The detailed router reroutes every signal net of a routed block, so an ECO
# that adds a few buffers costs as much as the first detailed route (R32:
# 42 minutes into its first iteration when it stopped). This script lets the
# router work on the touched nets alone:
#
#   hold     every routed signal net that the ECO did not touch becomes
#            special, with its wire's shapes copied into a special wire and
#            its route guides cleared, so that the router keeps those shapes
#            and routes only the touched nets around them. The wire itself is
#            kept in a child block that the router does not read, since the
#            router clears the wires of special nets when it writes back. The
#            stored access points are cleared too, since the write-back
#            crashes on them; the router computes them again.
#   restore  after the router, each held net gets its kept wire back, loses
#            its special wire and mark, and the child block goes.
#
#   openroad -python eco_hold_wires.py hold ECO.odb HELD.odb HELD.txt
#   openroad -python eco_hold_wires.py restore ROUTED.odb OUT.odb HELD.txt
#
# HELD.txt gets the held nets, one a line. A net that cannot be held or
# restored stops the script.
import sys
import odb

USAGE = ("eco_hold_wires.py hold ECO.odb HELD.odb HELD.txt\n"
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


def hold(block, out_list):
    store = odb.dbBlock_create(block, STORE)
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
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
    print(f"eco_hold_wires: held {len(held)} nets, {shapes} shapes")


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


def main():
    if sys.argv[1:2] == ["hold"] and len(sys.argv) == 5:
        step, source, target, names = sys.argv[1:]
        db, block = read_block(source)
        hold(block, names)
    elif sys.argv[1:2] == ["restore"] and len(sys.argv) == 5:
        step, source, target, names = sys.argv[1:]
        db, block = read_block(source)
        restore(block, names)
    else:
        sys.exit(USAGE)
    odb.write_db(db, target)


main()
