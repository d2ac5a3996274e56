# ============================================================================
# eco_hold_wires.py   hold the routed nets of an ECO database for the router
# ============================================================================
#
# The detailed router reroutes every signal net of a routed block (R32
# stopped 42 minutes into its first iteration), and its incremental mode,
# which keeps routed nets, grew to 38 GB at a fifth of its first iteration
# on this block (R43). So every routed net that the ECO did not touch is held as
# special wiring, which the router keeps and routes around.
#
# Held shapes do not get the corner rule from the router: after R39's
# routing the router and its checker reported no violation, and the same
# wires, restored, gave five Corner_Spacing pairs. So each pass is checked
# again after the restore, and a violation at a new net becomes a routing
# blockage for the next pass, in which that net is routed again.
#
# Two settings, both off for the closure ECO, serve the group_stop ECO, whose
# long nets gave 85 corner misses after its first pass (R64):
#
#   ECO_CHECK_TILE   (um) the check covers tiles of this size around the
#                    routed shapes, merged along each row, instead of each
#                    net's bounding box, which for the long nets covered the
#                    die many times over (35 min for one check in R64)
#   ECO_RELEASE_MAX  a held net that a miss names is released, up to this many
#                    in all: its wire is taken out, it gets guides from that
#                    wire, and the next pass routes it beside the new net, so
#                    that the router sees both and keeps the corner rule
#   ECO_RELEASED     the file that lists the released nets across passes
#
#   openroad -python eco_hold_wires.py hold ECO.odb HELD.odb HELD.txt BLOCKS.txt
#   openroad -python eco_hold_wires.py restore ROUTED.odb OUT.odb HELD.txt BLOCKS.txt BOXES.txt
#   openroad -python eco_hold_wires.py next RESTORED.odb CHECK.rpt HELD.txt BLOCKS.txt NEXT.odb
import os
import re
import sys
import odb

USAGE = ("eco_hold_wires.py hold ECO.odb HELD.odb HELD.txt BLOCKS.txt\n"
         "eco_hold_wires.py restore ROUTED.odb OUT.odb HELD.txt BLOCKS.txt BOXES.txt\n"
         "eco_hold_wires.py next RESTORED.odb CHECK.rpt HELD.txt BLOCKS.txt NEXT.odb")
STORE = "eco_held_wires"

# A blockage covers the gap that a violation marks, grown by this much
# (um) on each side. The router keeps its minimum spacing (18 nm on M2 and
# M3) from the blockage, so a new corner ends at least 22.7 nm from the
# held corner, over the 20 nm corner rule.
BLOCK_GROWTH = 0.010

# Each new net is checked in its bounding box grown by this much (um). The
# checker cuts the shapes at the box, which gives false markers near its
# edge (R44: a corner pair of two held nets 3 nm inside a box), so a marker
# counts only when it lies half this far inside the box that found it.
CHECK_MARGIN = 1.0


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


def read_lines(path):
    try:
        return [line.strip() for line in open(path) if line.strip()]
    except FileNotFoundError:
        return []


def read_blocks(path):
    blocks = []
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"eco_hold_wires: bad blockage line in {path}: {line}")
        blocks.append((fields[0], tuple(int(value) for value in fields[1:])))
    return blocks


def hold(block, out_list, blocks_file):
    """Every routed signal net becomes special with a copy of its wire's
    shapes (patches included) and loses its route guides; the wire itself
    goes into a child block, since the router clears the wires of special
    nets when it writes back. The stored access points are cleared, since
    the write-back crashes on them; the router computes them again. The
    blockages of earlier passes are added."""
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
        net.clearGuides()
        net.setSpecial()
        held.append(net.getName())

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

    tech = block.getDb().getTech()
    blocks = read_blocks(blocks_file)
    for layer_name, box in blocks:
        layer = tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"eco_hold_wires: no layer {layer_name}")
        odb.dbObstruction_create(block, layer, *box)
    with open(out_list, "w") as file:
        file.write("\n".join(held) + "\n")
    print(f"eco_hold_wires: held {len(held)} nets, {shapes} shapes, {len(blocks)} blockages")


def restore(block, in_list, blocks_file, boxes_file):
    """Each held net gets its kept wire back and loses its special wire and
    mark, the child block and the pass's blockages go, and the box of each
    net routed in the pass is written for the check."""
    store = [child for child in block.getChildren() if child.getName() == STORE]
    if len(store) != 1:
        sys.exit("eco_hold_wires: the block of kept wires is missing")
    store = store[0]
    names = read_lines(in_list)
    held = set(names)
    margin = int(CHECK_MARGIN * block.getDbUnitsPerMicron())
    tile = int(float(os.environ.get("ECO_CHECK_TILE") or 0) * block.getDbUnitsPerMicron())
    boxes = []
    tiles = set()
    for net in block.getNets():
        if net.getName() in held or net.isSpecial() or net.getWire() is None:
            continue
        corners = [box for kind, box, what, x, y in wire_shapes(net, net.getWire())]
        if tile:
            for x1, y1, x2, y2 in corners:
                for column in range((x1 - margin) // tile, (x2 + margin) // tile + 1):
                    for row in range((y1 - margin) // tile, (y2 + margin) // tile + 1):
                        tiles.add((row, column))
        else:
            boxes.append((min(box[0] for box in corners) - margin, min(box[1] for box in corners) - margin,
                          max(box[2] for box in corners) + margin, max(box[3] for box in corners) + margin))
    if tiles:
        boxes = tile_boxes(tiles, tile, margin)
    if not boxes:
        sys.exit("eco_hold_wires: no routed net besides the held ones")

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

    listed = read_blocks(blocks_file)
    wanted = set(listed)
    removed = 0
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        key = (box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if key in wanted:
            odb.dbObstruction_destroy(obstruction)
            removed += 1
    if removed != len(listed):
        sys.exit(f"eco_hold_wires: {removed} of {len(listed)} blockages found to remove")
    with open(boxes_file, "w") as file:
        file.write("".join(f"{x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in boxes))
    print(f"eco_hold_wires: restored {len(names)} nets, {len(boxes)} boxes to check")


def tile_boxes(tiles, tile, margin):
    """Runs of tiles along each row, each grown by the margin on every side,
    so that a marker where two runs meet lies inside one of them."""
    boxes = []
    for row in sorted({row for row, column in tiles}):
        columns = sorted(column for tile_row, column in tiles if tile_row == row)
        start = previous = columns[0]
        for column in columns[1:] + [None]:
            if column is not None and column == previous + 1:
                previous = column
                continue
            boxes.append((start * tile - margin, row * tile - margin,
                          (previous + 1) * tile + margin, (row + 1) * tile + margin))
            if column is not None:
                start = previous = column
    return boxes


def wire_guides(block, net):
    """Route guides from a net's own wire: each shape on a routing layer
    gives a guide over the routing cells that it covers, and each via one on
    both of its layers in the routing cell of its origin, so the guides
    connect wherever the wire did."""
    grid = block.getGCellGrid()
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    die = block.getDieArea()

    def span(lines, low, high, end):
        first = max(line for line in lines if line <= low) if low >= lines[0] else lines[0]
        above = [line for line in lines if line > high]
        return first, (above[0] if above else end)

    made = set()
    for kind, corners, what, x, y in wire_shapes(net, net.getWire()):
        if kind == "via":
            layers = [what.getBottomLayer(), what.getTopLayer()]
            corners = (x, y, x, y)
        else:
            layers = [what]
        layers = [layer for layer in layers if layer.getType() == "ROUTING"]
        x1, x2 = span(grid_x, corners[0], corners[2], die.xMax())
        y1, y2 = span(grid_y, corners[1], corners[3], die.yMax())
        for layer in layers:
            other = layers[1 - layers.index(layer)] if len(layers) == 2 else layer
            key = (layer.getName(), other.getName(), x1, y1, x2, y2)
            if key not in made:
                made.add(key)
                odb.dbGuide.create(net, layer, other, odb.Rect(x1, y1, x2, y2), False)
    return len(made)


MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                    r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def box_markers(text, scale):
    """The markers of the joined check report, each with the box whose
    check found it."""
    found = []
    box = None
    for part in re.split(r"^(box [-0-9 ]+)$", text, flags=re.M):
        if part.startswith("box "):
            box = tuple(int(value) for value in part.split()[1:])
            continue
        markers = MARKER.findall(part)
        if part.count("violation type") != len(markers):
            sys.exit("eco_hold_wires: unparsed violations in the check report")
        if markers and box is None:
            sys.exit("eco_hold_wires: violations before the first box line")
        for kind, sources, x1, y1, x2, y2, layer in markers:
            corners = (float(x1) * scale, float(y1) * scale, float(x2) * scale, float(y2) * scale)
            found.append((kind, sources, layer, corners, box))
    return found


def next_pass(block, report, held_list, blocks_file):
    """Reads the check of the restored database. Each violation at a net
    of the pass becomes a blockage, and the wires of those nets are taken
    out for the next pass. A violation between held nets alone is left to
    sign-off, since their wires are those of the routed base. Exit status
    0: no violation at a net of the pass; 3: another pass."""
    held = set(read_lines(held_list))
    release_max = int(os.environ.get("ECO_RELEASE_MAX") or 0)
    released_file = os.environ.get("ECO_RELEASED") or ""
    if release_max and not released_file:
        sys.exit("eco_hold_wires: ECO_RELEASE_MAX without an ECO_RELEASED file")
    released = read_lines(released_file) if release_max else []
    releasing = set()
    scale = block.getDbUnitsPerMicron()
    inset = CHECK_MARGIN * scale / 2
    growth = BLOCK_GROWTH * scale
    blocks = read_blocks(blocks_file)
    rerouted = set()
    counted = set()
    for kind, sources, layer, marker, box in box_markers(open(report).read(), scale):
        where = f"{kind} on {layer} at ({marker[0] / scale:.3f}, {marker[1] / scale:.3f}), {sources}"
        x1, y1, x2, y2 = marker
        if x1 < box[0] + inset or y1 < box[1] + inset or x2 > box[2] - inset or y2 > box[3] - inset:
            print(f"eco_hold_wires: near the edge of its box, not counted: {where}")
            continue
        free = set(re.findall(r"net:(\S+)", sources)) - held
        if not free:
            print(f"eco_hold_wires: between held nets, left to sign-off: {where}")
            continue
        if (kind, layer, marker) in counted:
            continue
        counted.add((kind, layer, marker))
        rerouted |= free
        named = set(re.findall(r"net:(\S+)", sources)) & held
        if release_max and releasable(block, named, released, releasing, release_max):
            releasing |= named
            print(f"eco_hold_wires: {where}, released {' '.join(sorted(named))}")
            continue
        if release_max and not named and re.fullmatch(r"(\s*net:\S+)+\s*", sources):
            print(f"eco_hold_wires: {where}, both routed again")
            continue
        # Two kinds of violation on one gap give one blockage (R64: a
        # duplicate stopped the restore, which removes each box once)
        block_box = (layer, (round(x1 - growth), round(y1 - growth), round(x2 + growth), round(y2 + growth)))
        if block_box not in blocks:
            blocks.append(block_box)
        print(f"eco_hold_wires: {where}")
    if not counted:
        print("eco_hold_wires: no violation at a net of the pass")
        return 0
    for name in sorted(rerouted):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"eco_hold_wires: net {name} has no wire to take out")
        odb.dbWire_destroy(net.getWire())
    for name in sorted(releasing):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"eco_hold_wires: held net {name} has no wire to release")
        net.clearGuides()
        guides = wire_guides(block, net)
        odb.dbWire_destroy(net.getWire())
        print(f"eco_hold_wires: {name} released with {guides} guides")
    if releasing:
        with open(released_file, "w") as file:
            file.write("".join(f"{name}\n" for name in released + sorted(releasing)))
    with open(blocks_file, "w") as file:
        file.write("".join(f"{layer} {x1} {y1} {x2} {y2}\n" for layer, (x1, y1, x2, y2) in blocks))
    print(f"eco_hold_wires: {len(counted)} violations, {len(rerouted)} nets to route again, "
          f"{len(releasing)} held nets released ({len(released) + len(releasing)} in all), "
          f"{len(blocks)} blockages")
    return 3


def releasable(block, names, released, releasing, release_max):
    """A held signal net can be released while the total stays within the
    limit. Clock nets and nets with a rule of their own stay held, since
    their routing is the tree's."""
    if not names:
        return False
    if len(set(released) | releasing | names) > release_max:
        return False
    for name in names:
        net = block.findNet(name)
        if net is None or net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
            return False
    return True


def main():
    step = sys.argv[1] if len(sys.argv) > 1 else ""
    if step == "hold" and len(sys.argv) == 6:
        source, target, names, blocks = sys.argv[2:]
        db, block = read_block(source)
        hold(block, names, blocks)
    elif step == "restore" and len(sys.argv) == 7:
        source, target, names, blocks, boxes = sys.argv[2:]
        db, block = read_block(source)
        restore(block, names, blocks, boxes)
    elif step == "next" and len(sys.argv) == 7:
        source, report, names, blocks, target = sys.argv[2:]
        db, block = read_block(source)
        if next_pass(block, report, names, blocks) == 0:
            sys.exit(0)
        odb.write_db(db, target)
        sys.exit(3)
    else:
        sys.exit(USAGE)
    odb.write_db(db, target)


main()
