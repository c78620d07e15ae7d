"""Takes a hardened block's current abstract into a level's database in place of the one that the
level was built on, where the change needs no new route.

The new abstract's pins may only grow and its obstructions only shrink. A pin shape that was no
obstruction before may meet a top wire that the old abstract left room for: with --reroute, each
net with a wire on that layer within a routing pitch of such a shape loses its wires and is named
in the file, for the round to route again; without it, the script stops. Any other change stops
the script: such a level must be routed again on the new abstract. A block whose abstract is
unchanged keeps its master.

Usage (openroad -python): refresh_abstract.py INPUT.odb OUTPUT.odb [--reroute NETS] LEF...
"""
import sys

import odb

arguments = sys.argv[1:]
reroute_path = None
if "--reroute" in arguments:
    index = arguments.index("--reroute")
    reroute_path = arguments[index + 1]
    del arguments[index:index + 2]
input_path, output_path = arguments[:2]
lef_paths = arguments[2:]

database = odb.dbDatabase.create()
odb.read_db(database, input_path)
block = database.getChip().getBlock()


def shapes_of(boxes):
    return {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for box in boxes if box.getTechLayer() is not None}


def pins_of(master):
    return {mterm.getName(): shapes_of(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
            for mterm in master.getMTerms()}


def to_level(inst, shape):
    """A shape of the master in the level's coordinates"""
    layer, low_x, low_y, high_x, high_y = shape
    x, y = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        low_x, high_x = width - high_x, width - low_x
    if orient in ("MX", "R180"):
        low_y, high_y = height - high_y, height - low_y
    if orient not in ("R0", "MY", "MX", "R180"):
        sys.exit(f"refresh_abstract: ERROR {inst.getName()} has orientation {orient}")
    return layer, low_x + x, low_y + y, high_x + x, high_y + y


def wire_shapes(wire):
    """Each path segment and via box of a wire as (layer, box)"""
    shapes = []
    walker = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (shape.xMin() + box.xMin() - via.getBBox().xMin(),
                                                         shape.yMin() + box.yMin() - via.getBBox().yMin(),
                                                         shape.xMin() + box.xMax() - via.getBBox().xMin(),
                                                         shape.yMin() + box.yMax() - via.getBBox().yMin())))
            else:
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def covered(shape, boxes):
    layer, x0, y0, x1, y1 = shape
    return any(other[0] == layer and other[1] <= x0 and other[2] <= y0 and other[3] >= x1 and other[4] >= y1
               for other in boxes)


reroute = {}
for path in lef_paths:
    library = odb.read_lef(database, path)
    for new in list(library.getMasters()):
        old = [master for other in database.getLibs() if other.getName() != library.getName()
               for master in other.getMasters() if master.getName() == new.getName()]
        if len(old) != 1:
            sys.exit(f"refresh_abstract: ERROR {new.getName()} of {path} has {len(old)} masters in the database")
        old = old[0]
        if (old.getWidth(), old.getHeight()) != (new.getWidth(), new.getHeight()):
            sys.exit(f"refresh_abstract: ERROR {new.getName()} changed its size")
        old_pins, new_pins = pins_of(old), pins_of(new)
        if set(old_pins) != set(new_pins):
            sys.exit(f"refresh_abstract: ERROR {new.getName()} changed its pin names")
        old_obstructions, new_obstructions = shapes_of(old.getObstructions()), shapes_of(new.getObstructions())

        added_obstructions = new_obstructions - old_obstructions
        if added_obstructions:
            sys.exit(f"refresh_abstract: ERROR {new.getName()} has {len(added_obstructions)} new obstructions, "
                     f"such as {sorted(added_obstructions)[0]}: route the level again")
        grown = 0
        exposed = []
        for name in sorted(old_pins):
            removed = old_pins[name] - new_pins[name]
            if removed:
                sys.exit(f"refresh_abstract: ERROR pin {name} of {new.getName()} lost {sorted(removed)[0]}: "
                         f"route the level again")
            for shape in sorted(new_pins[name] - old_pins[name]):
                if not covered(shape, old_obstructions):
                    if reroute_path is None:
                        sys.exit(f"refresh_abstract: ERROR pin {name} of {new.getName()} grew by {shape}, "
                                 f"which was no obstruction: route the level again (--reroute)")
                    exposed.append((name, shape))
                    print(f"refresh_abstract: pin {name} of {new.getName()} takes {shape}, no obstruction before")
                else:
                    print(f"refresh_abstract: pin {name} of {new.getName()} takes {shape}, an obstruction before")
                grown += 1
        dropped = len(old_obstructions - new_obstructions)

        if grown == 0 and dropped == 0:
            odb.dbMaster_destroy(new)
            print(f"refresh_abstract: {new.getName()} unchanged")
            continue
        # NETS BESIDE THE NEW PIN SHAPES
        if exposed:
            tech = block.getTech()
            reach = {layer.getName(): max(layer.getPitch(), layer.getSpacing()) for layer in tech.getLayers()
                     if layer.getType() == "ROUTING"}
            instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == old.getName()
                         and inst.getMaster().getLib().getName() == old.getLib().getName()]
            targets = []
            for inst in instances:
                for name, shape in exposed:
                    iterm = inst.findITerm(name)
                    own = iterm.getNet() if iterm is not None else None
                    layer, x0, y0, x1, y1 = to_level(inst, shape)
                    grow = reach.get(layer, 0)
                    targets.append((layer, (x0 - grow, y0 - grow, x1 + grow, y1 + grow), own,
                                    f"{inst.getName()}/{name}"))
            for net in block.getNets():
                wire = net.getWire()
                if wire is None or net.isSpecial():
                    continue
                for layer, box in wire_shapes(wire):
                    hit = next((where for target_layer, area, own, where in targets
                                if target_layer == layer and (own is None or own.getId() != net.getId())
                                and box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]),
                               None)
                    if hit:
                        reroute[net.getName()] = (net, f"{layer} beside {hit}")
                        break
        swapped = 0
        for inst in block.getInsts():
            if inst.getMaster().getName() == old.getName() and inst.getMaster().getLib().getName() == old.getLib().getName():
                if not inst.swapMaster(new):
                    sys.exit(f"refresh_abstract: ERROR {inst.getName()} did not take the new abstract")
                swapped += 1
        old_library = old.getLib()
        odb.dbMaster_destroy(old)
        if not list(old_library.getMasters()):
            odb.dbLib_destroy(old_library)
        print(f"refresh_abstract: {swapped} instances of {new.getName()} take the abstract of {path}: "
              f"{grown} pin shapes added, {dropped} obstructions dropped")
    if not list(library.getMasters()):
        odb.dbLib_destroy(library)

if reroute_path is not None:
    with open(reroute_path, "w") as listing:
        for name, (net, reason) in sorted(reroute.items()):
            print(f"refresh_abstract: route again {name} ({reason})")
            listing.write(f"{name}\n")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
    print(f"refresh_abstract: {len(reroute)} nets to route again")

odb.write_db(database, output_path)
