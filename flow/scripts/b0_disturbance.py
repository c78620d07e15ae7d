import os
import re
import sys

import odb

SHARE = 0.03

start_path, final_path = sys.argv[1:3]
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def states(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if physical.match(master):
            continue
        found[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    return found


start_database, start_block = cells(start_path)
final_database, final_block = cells(final_path)

# A bad case edits the final database in memory here, never on disk
patch = os.environ.get("B0_PATCH", "")
if patch:
    exec(open(patch).read(), {"database": final_database, "block": final_block})

start = states(start_block)
final = states(final_block)

# DISTURBANCE
# Fill, decap and tap cells are left out on both sides. A cell that is resized and moved counts once.
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
resized = [name for name in final if name in start and final[name][0] != start[name][0]]
moved = [name for name in final if name in start and final[name][1:] != start[name][1:]]
disturbed = len(added) + len(set(resized) | set(moved))
allowed = int(SHARE * len(start))

print(f"b0_disturbance: start {start_path}, {len(start)} instances")
print(f"b0_disturbance: final {final_path}, {len(final)} instances")
for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
    example = f" (first {', '.join(names[:3])})" if names else ""
    print(f"b0_disturbance: {len(names)} {label}{example}")
masters = {}
for name in added:
    masters[final[name][0]] = masters.get(final[name][0], 0) + 1
for master, count in sorted(masters.items(), key=lambda item: -item[1])[:8]:
    print(f"b0_disturbance: added {count} {master}")

print(f"b0_disturbance: {disturbed} added, resized or moved against {allowed} ({SHARE:.0%} of {len(start)})")
failures = []
if removed:
    failures.append(f"{len(removed)} instances of the start are gone")
if disturbed > allowed:
    failures.append(f"{disturbed} instances disturbed, over {allowed}")
for failure in failures:
    print(f"FAIL b0_disturbance: {failure}")
if failures:
    sys.exit(1)
print("PASS b0_disturbance")
