import collections
import sys

import odb

start_path, output_path, nets_path = sys.argv[1:4]
lef_paths = sys.argv[4:]

database = odb.dbDatabase.create()
odb.read_db(database, start_path)
block = database.getChip().getBlock()
tech = block.getTech()

# GRID INDEX
# Shapes go into 2 um bins, so that each wire is tested against the few shapes near it
BIN = 2000


def bins(box):
    for x in range(box[0] // BIN, box[2] // BIN + 1):
        for y in range(box[1] // BIN, box[3] // BIN + 1):
            yield x, y


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def master_shapes(master):
    """Each routing and cut shape of a block abstract as (layer, box, pin), pin None for obstructions"""
    shapes = []
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None))
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                   mterm.getName()))
    return shapes


def same_master(first, second):
    # The A0 and B0 masters share a name until the swap, so the library is compared too
    return first.getName() == second.getName() and first.getLib().getName() == second.getLib().getName()


def shape_index(shapes):
    index = collections.defaultdict(list)
    for layer, box, pin in shapes:
        for key in bins(box):
            index[(layer, *key)].append((box, pin))
    return index


# ABSTRACTS
# Each LEF names a block whose A0 abstract is in the database. Its library takes the LEF's file
# name, so the B0 master can stand beside the A0 one under the same cell name until every instance
# is swapped, and the A0 library is then removed.
swaps = []
for path in lef_paths:
    library = odb.read_lef(database, path)
    for new in library.getMasters():
        old = [master for other in database.getLibs() if other.getName() != library.getName()
               for master in other.getMasters() if master.getName() == new.getName()]
        if len(old) != 1:
            sys.exit(f"b0_abstract: ERROR {new.getName()} of {path} has {len(old)} masters in the database")
        swaps.append((old[0], new))

# CHANGED PINS
# A pin whose shapes differ in any rectangle counts as changed
changed_pins = {}
for old, new in swaps:
    pins = set()
    for mterm in old.getMTerms():
        twin = new.findMTerm(mterm.getName())
        if twin is None:
            sys.exit(f"b0_abstract: ERROR pin {mterm.getName()} of {old.getName()} is missing in the B0 abstract")
        before = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer())
        after = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for mpin in twin.getMPins() for box in mpin.getGeometry() if box.getTechLayer())
        if before != after:
            pins.add(mterm.getName())
    changed_pins[old.getName()] = pins
    print(f"b0_abstract: {old.getName()}: {len(pins)} of {old.getMTermCount()} pins changed: {', '.join(sorted(pins))}")


# TOP WIRES
# Each wire of the level as (layer, box): path segments at their rule's width with square ends,
# and every box of each via
def wire_boxes(wire):
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif operation == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2] if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            half = width // 2
            start = point if point is not None else (x, y)
            boxes.append((layer.getName(), (min(start[0], x) - half, min(start[1], y) - half,
                                            max(start[0], x) + half, max(start[1], y) + half)))
            point = (x, y)
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                boxes.append((box.getTechLayer().getName(), (point[0] + box.xMin(), point[1] + box.yMin(),
                                                             point[0] + box.xMax(), point[1] + box.yMax())))
            layer = via.getBottomLayer() if via.getTopLayer().getId() == layer.getId() else via.getTopLayer()
            width = layer.getWidth()
        elif operation == odb.dbWireDecoder.RECT:
            # The binding gives no patch offsets, so a patch is taken as a square of twice the
            # layer's width around its point
            size = layer.getWidth()
            boxes.append((layer.getName(), (point[0] - size, point[1] - size, point[0] + size, point[1] + size)))
        operation = decoder.next()
    return boxes


def to_master(inst, box):
    """A box of the level in the coordinates of the instance's master"""
    x, y = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    low_x, low_y, high_x, high_y = box[0] - x, box[1] - y, box[2] - x, box[3] - y
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        low_x, high_x = width - high_x, width - low_x
    if orient in ("MX", "R180"):
        low_y, high_y = height - high_y, height - low_y
    if orient not in ("R0", "MY", "MX", "R180"):
        sys.exit(f"b0_abstract: ERROR {inst.getName()} has orientation {orient}")
    return low_x, low_y, high_x, high_y


def pin_nets(inst):
    return {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}


def clashes(index, nets, layer, box, net, reach):
    """Shapes of the abstract that come nearer than reach to a box of another net"""
    grown = (box[0] - reach + 1, box[1] - reach + 1, box[2] + reach - 1, box[3] + reach - 1)
    found = set()
    for key in bins(grown):
        for shape, pin in index.get((layer, *key), ()):
            if overlap(grown, shape):
                owner = nets[pin] if pin else None
                if owner is None or owner.getId() != net.getId():
                    found.add((shape, pin))
    return found


# NETS TO ROUTE AGAIN
# The nets at changed pins, and each net with a wire that the B0 abstract now comes nearer to than
# a routing pitch (spacing and end-of-line rules both lie within it) where the A0 abstract did not.
# A wire that already came that near to the A0 abstract is left as A0 routed it.
reroute = {}
for old, new in swaps:
    indexes = (shape_index(master_shapes(old)), shape_index(master_shapes(new)))
    instances = [inst for inst in block.getInsts() if same_master(inst.getMaster(), old)]
    nets_of = {inst.getName(): pin_nets(inst) for inst in instances}
    outlines = [(inst, (inst.getBBox().xMin() - 1000, inst.getBBox().yMin() - 1000,
                        inst.getBBox().xMax() + 1000, inst.getBBox().yMax() + 1000)) for inst in instances]
    for inst in instances:
        for pin in changed_pins[old.getName()]:
            net = nets_of[inst.getName()][pin]
            if net is not None:
                reroute.setdefault(net.getName(), (net, f"pin {inst.getName()}/{pin}"))
    reach = {layer.getName(): max(layer.getPitch(), layer.getSpacing()) for layer in tech.getLayers()
             if layer.getType() in ("ROUTING", "CUT")}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in reroute:
            continue
        for layer, box in wire_boxes(wire):
            for inst, outline in outlines:
                if not overlap(box, outline):
                    continue
                local = to_master(inst, box)
                nets = nets_of[inst.getName()]
                found = clashes(indexes[1], nets, layer, local, net, reach.get(layer, 0))
                if found and not clashes(indexes[0], nets, layer, local, net, reach.get(layer, 0)):
                    shape, pin = sorted(found, key=lambda item: item[0])[0]
                    reroute[net.getName()] = (net, f"{layer} near {inst.getName()}/{pin or 'obstruction'} {shape}")
                    break
            if net.getName() in reroute:
                break

with open(nets_path, "w") as listing:
    for name, (net, reason) in sorted(reroute.items()):
        print(f"b0_abstract: route again {name} ({reason})")
        listing.write(f"{name}\n")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
print(f"b0_abstract: {len(reroute)} nets to route again")

# SWAP
for old, new in swaps:
    library = old.getLib()
    swapped = 0
    for inst in block.getInsts():
        if same_master(inst.getMaster(), old):
            if not inst.swapMaster(new):
                sys.exit(f"b0_abstract: ERROR {inst.getName()} did not take the B0 abstract")
            swapped += 1
    odb.dbMaster_destroy(old)
    if not list(library.getMasters()):
        odb.dbLib_destroy(library)
    print(f"b0_abstract: {swapped} instances of {new.getName()} take the abstract of library {new.getLib().getName()}")

odb.write_db(database, output_path)
