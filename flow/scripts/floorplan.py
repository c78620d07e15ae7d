import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
level = os.environ["LEVEL"]


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap(value, grid):
    return int(value // grid) * grid


core = block.getCoreArea()
die = block.getDieArea()
row_height = to_dbu(0.270)
site_width = to_dbu(0.054)


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def pin_track_offset(inst):
    # The memories' pins are 24 nm squares on M4 at the pin edge. The router reached every pin of
    # an index macro whose pins sat on the M4 tracks and stopped on the other one (DRT-0255), whose
    # pins sat 16 nm off them, so each macro is moved down onto the tracks.
    layer = db_tech.findLayer("M4")
    origin, count, step = block.findTrackGrid(layer).getGridPatternY(0)
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M4":
                    centre = (iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2
                    return (centre - origin) % step
    return 0


def place(inst, x, y, orient, onto_tracks=True):
    # The location is the lower left corner of the placed outline, whatever the orientation
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(x - box.xMin(), y - box.yMin())
    if onto_tracks:
        offset = pin_track_offset(inst)
        location = inst.getLocation()
        inst.setLocation(location[0], location[1] - offset)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macro {inst.getName()} {orient} at {to_um(box.xMin()):.3f} {to_um(box.yMin()):.3f}"
          f" to {to_um(box.xMax()):.3f} {to_um(box.yMax()):.3f}")


def shape_track_offset(inst, layer_name):
    # How far the centre of the instance's first minimum-width signal pin shape on the layer lies
    # past the layer's track grid, across the layer's direction, in the placed orientation
    layer = db_tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    vertical = layer.getDirection() == "VERTICAL"
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    transform = inst.getTransform()
    for iterm in sorted(inst.getITerms(), key=lambda iterm: iterm.getMTerm().getName()):
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                across = box.getDX() if vertical else box.getDY()
                if across != layer.getWidth():
                    continue
                centre = odb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                transform.apply(centre)
                return ((centre.x() if vertical else centre.y()) - origin) % step, step
    raise SystemExit(f"{inst.getName()}: no signal pin shape of minimum width on {layer_name}")


def align_block_pins(inst, east, north):
    # A hardened block's pins lie on its own M5 (vertical) and M4 (horizontal) tracks. Placed
    # at any offset, or mirrored, they fall between the top's tracks, and the detailed router
    # then failed to leave some of them in a dense pin row (DRT-0255). The block is moved by
    # less than a track pitch in each axis, towards the die centre, until both sets of tracks
    # coincide.
    location = inst.getLocation()
    x_offset, x_step = shape_track_offset(inst, "M5")
    y_offset, y_step = shape_track_offset(inst, "M4")
    dx = (x_step - x_offset) % x_step if east else -x_offset
    dy = (y_step - y_offset) % y_step if north else -y_offset
    inst.setPlacementStatus("PLACED")
    inst.setLocation(location[0] + dx, location[1] + dy)
    inst.setPlacementStatus("FIRM")
    assert shape_track_offset(inst, "M5")[0] == 0 and shape_track_offset(inst, "M4")[0] == 0
    box = inst.getBBox()
    print(f"macro {inst.getName()} moved {dx} {dy} dbu onto the M5 and M4 tracks:"
          f" {to_um(box.xMin()):.3f} {to_um(box.yMin()):.3f} to {to_um(box.xMax()):.3f} {to_um(box.yMax()):.3f}")


def bus_key(term):
    name = term.getName()
    if "[" in name:
        base, index = name[:-1].split("[")
        return (base, int(index))
    return (name, -1)


def on_track(layer, value):
    # Round a pin centre onto the layer's track grid across the edge
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)
    return origin + round((value - origin) / step) * step


def place_pins(terms, layer_names, edge, start, pitch):
    # Pins go in order along one edge, alternating over the given layers, each on a track
    depth = to_dbu(0.3)
    for count, term in enumerate(terms):
        layer = db_tech.findLayer(layer_names[count % len(layer_names)])
        half = layer.getWidth() // 2
        centre = on_track(layer, start + count * pitch)
        for old in term.getBPins():
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(term)
        if edge in ("south", "north"):
            y = die.yMin() if edge == "south" else die.yMax() - depth
            odb.dbBox.create(pin, layer, centre - half, y, centre + half, y + depth)
        else:
            x = die.xMin() if edge == "west" else die.xMax() - depth
            odb.dbBox.create(pin, layer, x, centre - half, x + depth, centre + half)
        pin.setPlacementStatus("FIRM")
    return start + len(terms) * pitch


def ports(prefixes):
    chosen = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        if any(term.getName().startswith(prefix) for prefix in prefixes):
            chosen.append(term)
    return sorted(chosen, key=bus_key)


# SLICE
def floorplan_slice():
    payload = instances_of("fakeram_256x128")
    index = instances_of("fakeregfile_128x64")
    assert len(payload) == 4 and len(index) == 2, "slice expects four payload and two index macros"

    # Each data half of the cell goes to the same half of both banks, so a datapath column holds one
    # half: the low halves of both banks face each other across the western column, and the high
    # halves across the eastern one. Only the addresses and controls then cross between columns,
    # where a column for each bank had every data bit cross, and overflowed at the column mouths.
    halves = {"u_low": [], "u_high": []}
    for inst in sorted(payload, key=lambda inst: inst.getName()):
        halves["u_low" if ".u_low." in inst.getName() else "u_high"].append(inst)
    assert all(len(group) == 2 for group in halves.values()), "each half expects one macro in each bank"

    # The payload banks stand upright in the eastern half, above the pin cluster, so that the cell
    # buses run from the pins straight up the datapath columns.
    # The columns are 10 um wide. With the stale flags of the timeout the western logic grew by a
    # fifth, and at 16 um the placer spread part of the state array into the western column, so
    # that 705 nets crossed the first bank, against 211 before, and the global route overflowed
    # over that bank. At 10 um the western half is 12 um wider and 269 nets cross.
    macro_height = payload[0].getMaster().getHeight()
    macro_width = payload[0].getMaster().getWidth()
    column = to_dbu(10.0)
    top = core.yMax()
    y = core.yMin() + snap(top - core.yMin() - macro_height, row_height)
    x = core.xMin() + snap(core.dx() - 4 * macro_width - 2 * column, site_width)
    columns = []
    for half in (halves["u_low"], halves["u_high"]):
        place(half[0], x, y, "MY")
        columns.append((x + macro_width, x + macro_width + column))
        place(half[1], x + macro_width + column, y, "R0")
        x += 2 * macro_width + column

    # The index macros stand at the west edge with their pins facing east, toward the sequencing
    # logic that fills the western half between them and the payload banks
    index_height = index[0].getMaster().getHeight()
    gap = to_dbu(4.0)
    y_index = core.yMin() + snap((core.dy() - 2 * index_height - gap) // 2, row_height)
    for inst in index:
        place(inst, core.xMin(), y_index, "MY")
        y_index += index_height + gap

    # The router found no access to the index macros' pins with cells packed against them
    # (DRT-0255), so a strip in front of each pin edge is kept free of cells. It starts behind
    # the row's end cell, which stands 2 um (the tap halo) from the macro.
    for inst in index:
        box = inst.getBBox()
        row_start = core.xMin() + -(-(box.xMax() + to_dbu(2.0) - core.xMin()) // site_width) * site_width
        strip_start = row_start + 2 * site_width
        odb.dbBlockage_create(block, strip_start, box.yMin(), strip_start + snap(to_dbu(4.0), site_width), box.yMax())
    print("datapath columns: " + ", ".join(f"{to_um(a):.2f} to {to_um(b):.2f}" for a, b in columns))

    # Under the two middle banks, which abut with no column between them, the strip below the
    # macros carries the east-west routes between the columns and the western logic. With cells
    # packed there, 35 gcells within 9 um of the abutment overflowed horizontally after repair,
    # and the incremental reroute took 20 um nets 370 um round through the die. A soft blockage
    # keeps global placement out of that part of the strip.
    abutment = halves["u_high"][0].getBBox().xMin()
    macro_bottom = payload[0].getBBox().yMin()
    reach = snap(to_dbu(9.0), site_width)
    soft = odb.dbBlockage_create(block, abutment - reach, core.yMin(), abutment + reach, macro_bottom)
    soft.setSoft()
    print(f"soft blockage: {to_um(abutment - reach):.2f} {to_um(core.yMin()):.2f}"
          f" to {to_um(abutment + reach):.2f} {to_um(macro_bottom):.2f}")

    # Pins: the south edge, packed toward the east end, so that mirrored copies meet at the die
    # centre. Controls come first, then each cell bit's input and output pins side by side, the low
    # half below the western column and the high half below the eastern one.
    terms = ports(["cfg_", "stat_", "scan_", "test_mode"]) + ports(["clk", "rst_n"])
    inputs = ports(["xbar_cell"])
    outputs = ports(["egress_cell"])
    assert len(inputs) == len(outputs), "cell buses of equal width expected"
    half = len(inputs) // 2
    buses = {term.getName() for term in inputs + outputs}
    handshakes = [term for term in ports(["xbar_", "egress_"]) if term.getName() not in buses]
    terms += [term for bit in range(half) for term in (inputs[bit], outputs[bit])]
    terms += handshakes
    terms += [term for bit in range(half, len(inputs)) for term in (inputs[bit], outputs[bit])]
    named = {term.getName() for term in terms}
    rest = [term for term in block.getBTerms()
            if term.getName() not in named and term.getSigType() not in ("POWER", "GROUND")]
    terms += sorted(rest, key=bus_key)
    pitch = to_dbu(0.144)
    start = die.xMax() - to_dbu(2.0) - pitch * len(terms)
    place_pins(terms, ["M5"], "south", start, pitch)
    print(f"pins: {len(terms)} on M5 from x {to_um(start):.2f} to {to_um(start + pitch * len(terms)):.2f}")

    # M6 bands for the top's routes: a third of the height, in evenly spaced bands
    period = to_dbu(float(os.environ["M6_BAND_PERIOD"]))
    height = to_dbu(float(os.environ["M6_BAND_HEIGHT"]))
    m6 = db_tech.findLayer("M6")
    y = core.yMin()
    bands = 0
    while y + height <= die.yMax():
        odb.dbObstruction_create(block, m6, die.xMin(), y, die.xMax(), y + height)
        y += period
        bands += 1
    print(f"M6 bands: {bands} of {to_um(height):.2f} um every {to_um(period):.2f} um")


# TOP
def floorplan_top():
    slices = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "rseq_slice"],
                    key=lambda inst: inst.getName())
    assert len(slices) == 4, "top expects four slices"
    slice_width = slices[0].getMaster().getWidth()
    slice_height = slices[0].getMaster().getHeight()
    edge_column = to_dbu(float(os.environ["TOP_EDGE_COLUMN"].split()[0]))
    channel = to_dbu(float(os.environ["TOP_CHANNEL"]))
    west_x = core.xMin() + edge_column
    east_x = west_x + slice_width + channel
    north_y = core.yMax() - slice_height
    south_y = core.yMin()
    corners = {
        0: (west_x, north_y, "R0"),
        1: (east_x, north_y, "MY"),
        2: (west_x, south_y, "MX"),
        3: (east_x, south_y, "R180"),
    }
    # Only align_block_pins moves a slice onto the tracks, always towards the die centre, so the
    # southern slices stay inside the core. The memories' move down onto the M4 tracks would put
    # them below it.
    for number, inst in enumerate(slices):
        x, y, orient = corners[number]
        place(inst, snap(x, site_width), y, orient, onto_tracks=False)
        align_block_pins(inst, east=x == west_x, north=y == south_y)
    # Routing over the slices stays on the M6 bands and M7. The abstract shows the slice's own
    # wires with gaps between them on M2 to M5, and a top route in such a gap would short with a
    # slice that is routed again. Only a strip along the pin edge stays open for pin access.
    strip = to_dbu(1.0)
    for inst in slices:
        box = inst.getBBox()
        clock_pin = inst.findITerm("clk").getBBox()
        pins_south = clock_pin.yMin() - box.yMin() < box.yMax() - clock_pin.yMax()
        y_low = box.yMin() + strip if pins_south else box.yMin()
        y_high = box.yMax() if pins_south else box.yMax() - strip
        for name in ("M2", "M3", "M4", "M5"):
            odb.dbObstruction_create(block, db_tech.findLayer(name), box.xMin(), y_low, box.xMax(), y_high)

    spine_bottom = south_y + slice_height
    spine_top = north_y
    print(f"spine: {to_um(spine_bottom):.2f} to {to_um(spine_top):.2f} um")

    # VOQ macros: two rows in the spine, west of the crossbar, each macro mirrored so that its
    # pins face east toward the crossbar at the spine centre. A macro blocks M1 to M4, so the
    # spine's horizontal buses pass the rows only on M6 and in the strips beside the rows. The
    # free height is split evenly into the strip along each slice edge, which carries the west
    # slices' buses to their pins, and the strip between the rows.
    queues = instances_of("fakeregfile_64x64")
    queue_width = queues[0].getMaster().getWidth()
    queue_height = queues[0].getMaster().getHeight()
    gap = to_dbu(10.0)
    per_row = (len(queues) + 1) // 2
    row_width = per_row * queue_width + (per_row - 1) * gap
    centre = (die.xMin() + die.xMax()) // 2
    x_start = snap(centre - to_dbu(14.0) - row_width, site_width)
    strip = (spine_top - spine_bottom - 2 * queue_height) // 3
    rows = [spine_top - strip - queue_height, spine_bottom + strip]
    rows = [snap(y - core.yMin(), row_height) + core.yMin() for y in rows]
    for count, inst in enumerate(queues):
        row = count // per_row
        column = count % per_row
        place(inst, x_start + column * (queue_width + gap), rows[row], "MY")

    # Ports: plane links west, egress east, both on M4 and M6 within the spine's height and
    # beside the edge columns; register port and clocks south in the channel, scan north.
    # The west edge runs from planes 0 and 1 in the north, beside their row of VOQ macros, to
    # planes 2 and 3 in the south. The spray mask register also feeds the monitor's own logic,
    # so its pins sit at the spine's height between the two pairs.
    plane = (ports(["plane3_"]) + ports(["plane2_"]) + ports(["plane_spray_mask"])
             + ports(["plane1_"]) + ports(["plane0_"]))
    egress = ports(["egress"])
    span_bottom = die.yMin() + to_dbu(4.0)
    span_top = die.yMax() - to_dbu(4.0)
    for terms, edge in ((plane, "west"), (egress, "east")):
        pitch = max(to_dbu(0.128), (span_top - span_bottom) // max(len(terms), 1))
        place_pins(terms, ["M4", "M6"], edge, span_bottom, pitch)
        print(f"pins: {len(terms)} {edge} on M4/M6 every {to_um(pitch):.3f} um")
    # The scan ports of the two southern slices go south: from the spine's centre to the north edge
    # and back was 250 um of wire on their scan outputs, the worst paths after global placement.
    # The pins are centred in the channel between the slices, which the 20 um east column moved
    # 5 um west of the die's centre.
    channel_centre = west_x + slice_width + channel // 2
    southern = {inst.getName() for inst in slices[2:]}

    def feeds_south(term):
        net = term.getNet()
        return net is not None and any(iterm.getInst().getName() in southern for iterm in net.getITerms())

    test = ports(["scan_", "test_mode"])
    south = ports(["clk", "rst_n", "reg_"]) + [term for term in test if feeds_south(term)]
    north = [term for term in test if not feeds_south(term)]
    for terms, edge in ((south, "south"), (north, "north")):
        pitch = to_dbu(0.096)
        width = pitch * len(terms)
        start = snap(channel_centre - width // 2, pitch)
        place_pins(terms, ["M5", "M7"], edge, start, pitch)
        print(f"pins: {len(terms)} {edge} on M5/M7 from {to_um(start):.2f}")
    named = {term.getName() for group in (plane, egress, south, north) for term in group}
    missing = [term.getName() for term in block.getBTerms()
               if term.getName() not in named and term.getSigType() not in ("POWER", "GROUND")]
    assert not missing, f"ports without a side: {missing}"


if level == "rseq_slice":
    floorplan_slice()
else:
    floorplan_top()

design.writeDb(sys.argv[2])
