"""Takes a hardened block's current abstract into a level's database in place of the one that the
level was built on, where the change needs no new route.

The new abstract's pins may only grow, and only over shapes that were obstructions of the same
layer, and its obstructions may only shrink, so that no top wire meets a shape that it did not
meet before. Any other change stops the script: such a level must be routed again on the new
abstract. A block whose abstract is unchanged keeps its master.

Usage (openroad -python): refresh_abstract.py INPUT.odb OUTPUT.odb LEF...
"""
import sys

import odb

input_path, output_path = sys.argv[1:3]
lef_paths = sys.argv[3:]

database = odb.dbDatabase.create()
odb.read_db(database, input_path)
block = database.getChip().getBlock()


def shapes_of(boxes):
    return {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for box in boxes if box.getTechLayer() is not None}


def pins_of(master):
    return {mterm.getName(): shapes_of(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
            for mterm in master.getMTerms()}


def covered(shape, boxes):
    layer, x0, y0, x1, y1 = shape
    return any(other[0] == layer and other[1] <= x0 and other[2] <= y0 and other[3] >= x1 and other[4] >= y1
               for other in boxes)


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
        for name in sorted(old_pins):
            removed = old_pins[name] - new_pins[name]
            if removed:
                sys.exit(f"refresh_abstract: ERROR pin {name} of {new.getName()} lost {sorted(removed)[0]}: "
                         f"route the level again")
            for shape in sorted(new_pins[name] - old_pins[name]):
                if not covered(shape, old_obstructions):
                    sys.exit(f"refresh_abstract: ERROR pin {name} of {new.getName()} grew by {shape}, "
                             f"which was no obstruction: route the level again")
                print(f"refresh_abstract: pin {name} of {new.getName()} takes {shape}, an obstruction before")
                grown += 1
        dropped = len(old_obstructions - new_obstructions)

        if grown == 0 and dropped == 0:
            odb.dbMaster_destroy(new)
            print(f"refresh_abstract: {new.getName()} unchanged")
            continue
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

odb.write_db(database, output_path)
