"""Moves the via pad at the end of a signal pin's wire from the obstructions to the pin, in an
abstract LEF, in place.

write_abstract_lef writes a pin's wire as the pin and the landing pad of the via at its end as an
obstruction. Where that pad runs past the wire's end, by 11 nm at xbar_cell[245] of the slice, the
pin's end and the pad form an end-of-line keep-out violation inside the abstract, which the top's
routing check reported at each of the four slices (16 markers). A pad of the wire's own width that
overlaps a pin rectangle and runs past it is the pin's own metal: it joins the pin and leaves the
obstructions. Joined to the pin but kept as an obstruction as well, its corners still stood at the
pin's new end, and the check reported the same 16 markers there (run 16).

The abstract also leaves out the router's patches (RECT in the block's DEF), since they are no
path of the wire: a 55 nm M4 patch of egress_cell[124] stood 18 nm from a top via in the GDS, which
the drc check reported in runs 13 and 16 (M4.S.2) and the top's router could not see. With the
block's DEF given, each patch of a pin's net within 2 um of the block's edge that no pin rectangle
or obstruction of its layer covers is added to the pin.

Usage: abstract_pins.py LEF [DEF]
"""
import re
import sys

path = sys.argv[1]
def_path = sys.argv[2] if len(sys.argv) > 2 else None
with open(path) as file:
    lines = file.read().split("\n")

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")

# OBSTRUCTIONS, by layer
obstructions = {}
inside = False
layer = None
for line in lines:
    if re.match(r"^\s*OBS\s*$", line):
        inside = True
    elif inside and re.match(r"^\s*END\s*$", line):
        inside = False
    elif inside:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
        elif line.strip():
            sys.exit(f"abstract_pins: ERROR unparsed obstruction line: {line.strip()}")


def pads(pin, candidates):
    """Obstructions of the pin rectangle's own width that overlap it and run past one of its ends"""
    x0, y0, x1, y1 = pin
    found = []
    for box in candidates:
        a, b, c, d = box
        if not (a < x1 and x0 < c and b < y1 and y0 < d):
            continue
        upright = a == x0 and c == x1 and (b < y0 or d > y1)
        flat = b == y0 and d == y1 and (a < x0 or c > x1)
        if upright or flat:
            found.append(box)
    return found


# PATCHES OF PIN NETS, from the block's DEF, in microns
patches = {}
if def_path:
    with open(def_path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nNETS ")
    if not units or not die or start < 0:
        sys.exit(f"abstract_pins: ERROR {def_path} has no units, die area or NETS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]
    reach = 2 * scale
    for match in re.finditer(r"^\s*- (\S+) \( PIN (\S+) \)[^\n]*\n(.*?);\s*$", text[start:], re.S | re.M):
        pin_name, body = match.group(2), match.group(3)
        for rect in re.finditer(r"NEW (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", body):
            layer = rect.group(1)
            x, y, a, b, c, d = (int(value) for value in rect.groups()[1:])
            box = (x + a, y + b, x + c, y + d)
            if min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) > reach:
                continue
            patches.setdefault(pin_name, []).append((layer, tuple(round(value / scale, 4) for value in box)))


def covered(layer, box, shapes):
    return any(other_layer == layer and other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and
               other[3] >= box[3] for other_layer, other in shapes)


# PINS
# Each pin's rectangles first, so that a pad already joined is not added again
pin_shapes = {}
pin = None
for line in lines:
    match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
        pin_shapes[pin] = set()
    elif pin is not None and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
        pin = None
    elif pin is not None and LAYER.match(line):
        layer = LAYER.match(line).group(1)
    elif pin is not None and RECT.match(line):
        pin_shapes[pin].add((layer, tuple(float(value) for value in RECT.match(line).groups())))

output = []
pin = None
signal = False
layer = None
joined = []
added = []
patched = set()
for line in lines:
    match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
        signal = False
        pin_rects = pin_shapes[pin]
        output.append(line)
        continue
    if pin is not None and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
        pin = None
        output.append(line)
        continue
    if pin is not None and re.match(r"^\s*USE\s+SIGNAL\s*;", line):
        signal = True
    if pin is not None and signal and re.match(r"^\s*END\s*$", line) and pin not in patched:
        patched.add(pin)
        indent = line[:len(line) - len(line.lstrip())]
        for patch_layer, box in patches.get(pin, []):
            if covered(patch_layer, box, pin_rects) or covered(
                    patch_layer, box, [(patch_layer, other) for other in obstructions.get(patch_layer, [])]):
                continue
            pin_rects.add((patch_layer, box))
            output.append(f"{indent}  LAYER {patch_layer} ;")
            output.append(f"{indent}    RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;")
            added.append((pin, patch_layer, box))
    if pin is not None:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        output.append(line)
        match = RECT.match(line)
        if match and signal:
            box = tuple(float(value) for value in match.groups())
            for pad in pads(box, obstructions.get(layer, [])):
                if (layer, pad) in pin_rects:
                    continue
                pin_rects.add((layer, pad))
                indent = line[:len(line) - len(line.lstrip())]
                output.append(f"{indent}RECT  {pad[0]:g} {pad[1]:g} {pad[2]:g} {pad[3]:g} ;")
                joined.append((pin, layer, pad))
        continue
    output.append(line)

# OBSTRUCTIONS, without the joined pads
pads_joined = {(layer, pad) for pin, layer, pad in joined}
result = []
inside = False
layer = None
for line in output:
    if re.match(r"^\s*OBS\s*$", line):
        inside = True
    elif inside and re.match(r"^\s*END\s*$", line):
        inside = False
    elif inside:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and (layer, tuple(float(value) for value in match.groups())) in pads_joined:
            continue
    result.append(line)

with open(path, "w") as file:
    file.write("\n".join(result))
for pin, layer, pad in joined:
    print(f"abstract_pins: {pin} takes the {layer} pad {pad[0]:g} {pad[1]:g} {pad[2]:g} {pad[3]:g}")
print(f"abstract_pins: {len(joined)} via pads moved from the obstructions to their pins in {path}")
for pin, layer, box in added:
    print(f"abstract_pins: {pin} takes the {layer} patch {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}")
if def_path:
    print(f"abstract_pins: {len(added)} router patches of pin nets added to their pins from {def_path}")
