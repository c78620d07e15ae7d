import os
import re
import sys

import odb
from openroad import Design, Tech

path = sys.argv[1]
level = os.environ["LEVEL"]
platform = os.environ["PLATFORM_DIR"]

tech = Tech()
if path.endswith(".def"):
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for macro in os.environ["MACROS"].split():
        tech.readLef(f"{platform}/lef/{macro}.lef")
    for view in os.environ.get("VIEWS", "").split():
        if view.endswith(".lef"):
            tech.readLef(view)
design = Design(tech)
if path.endswith(".def"):
    design.readDef(path)
else:
    design.readDb(path)
block = design.getBlock()

# A bad case edits the database in memory here, never on disk
patch = os.environ.get("FLOORPLAN_PATCH", "")
if patch:
    exec(open(patch).read(), {"block": block, "odb": odb})

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []

# OPEN ITEMS
# A miss that stands as a row of signoff/pending under its key is printed as such and does not
# fail the check
pending = set()
if os.path.exists("signoff/pending"):
    for line in open("signoff/pending"):
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])


def um(value):
    return value / dbu


def check(condition, message, key=None):
    if condition:
        print("ok    " + message)
    elif key in pending:
        print(f"MISS  {message}, open in signoff/pending as {key}")
    else:
        print("FAIL  " + message)
        failures.append(message)


def signal_terms():
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(term):
    for pin in term.getBPins():
        for box in pin.getBoxes():
            yield box


def side_of(box):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def utilization():
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def top_layer_number(name):
    return int(name[1:])


# SETTINGS
expected_top = {"rseq_slice": "M6", "rseq_top": "M7"}[level]
check(os.environ.get("TOP_LAYER") == expected_top,
      f"flow routes {level} up to {os.environ.get('TOP_LAYER')}, planned {expected_top}")
limit = top_layer_number(expected_top)
high = [term.getName() for term in signal_terms() for box in pin_boxes(term)
        if top_layer_number(box.getTechLayer().getName()) > limit]
check(not high, f"no signal pin above {expected_top} ({len(high)} found)")
wires_above = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > limit:
            wires_above += 1
check(wires_above == 0, f"no signal wire above {expected_top} ({wires_above} found)")

# PLACEMENT
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
outside = [inst.getName() for inst in macros
           if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                   and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
check(not outside, f"every macro inside the core ({outside})")


# SLICE
def check_slice():
    used = utilization()
    check(0.47 <= used <= 0.57, f"utilization {100 * used:.1f}% within 52% +- 5", "slice_utilization")
    aspect = core.dx() / core.dy()
    check(1.8 <= aspect <= 2.2, f"aspect {aspect:.2f} within 2:1 +- 10%")

    sides = {}
    for term in signal_terms():
        for box in pin_boxes(term):
            sides.setdefault(side_of(box), []).append(term.getName())
    check(set(sides) == {"south"}, f"every pin on the south edge ({ {side: len(names) for side, names in sides.items()} })")
    layers = {box.getTechLayer().getName() for term in signal_terms() for box in pin_boxes(term)}
    check(layers == {"M5"}, f"signal pins on M5 ({sorted(layers)})")
    xs = [box.xMin() for term in signal_terms() for box in pin_boxes(term)]
    if xs:
        check(min(xs) >= die.xMin() + die.dx() // 3,
              f"pins clustered toward the inner (east) end, from x {um(min(xs)):.1f} of {um(die.dx()):.1f} um")

    payload = sorted([inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"],
                     key=lambda inst: inst.getBBox().xMin())
    index = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    orients = [inst.getOrient() for inst in payload]
    check(orients == ["MY", "R0", "MY", "R0"],
          f"payload macros upright, each pair's pin edges facing its datapath column ({orients})")
    check(len(index) == 2 and all(inst.getOrient() == "MY" for inst in index),
          f"index macros facing the release logic ({[inst.getOrient() for inst in index]})")

    # Keep-outs: the gaps behind the macros are covered by the tap halo and hold no cell
    gaps = []
    for left, right in zip(sorted(macros, key=lambda inst: inst.getBBox().xMin()),
                           sorted(macros, key=lambda inst: inst.getBBox().xMin())[1:]):
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        if 0 < gap < 6 * dbu:
            gaps.append((left.getBBox().xMax(), right.getBBox().xMin(), max(left.getBBox().yMin(), right.getBBox().yMin()),
                         min(left.getBBox().yMax(), right.getBBox().yMax())))
    intruders = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            continue
        if any(box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2 for x1, x2, y1, y2 in gaps):
            intruders += 1
    check(intruders == 0, f"no cell in the {len(gaps)} narrow gaps behind macros ({intruders} found)")

    m6 = block.getTech().findLayer("M6")
    bands = sorted([obstruction.getBBox() for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer() == m6],
                   key=lambda box: box.yMin())
    reserved = sum(box.yMax() - box.yMin() for box in bands)
    share = reserved / die.dy()
    check(0.28 <= share <= 0.38, f"M6 bands reserve {100 * share:.1f}% of the height, about a third")
    pitches = {bands[i + 1].yMin() - bands[i].yMin() for i in range(len(bands) - 1)}
    check(len(bands) >= 3 and len(pitches) == 1, f"{len(bands)} M6 bands, evenly spaced ({sorted(um(p) for p in pitches)})")
    full = all(box.xMin() <= die.xMin() and box.xMax() >= die.xMax() for box in bands)
    check(full, "M6 bands span the whole width")
    crossing = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() != m6:
                    continue
                if any(box.yMax() > band.yMin() and box.yMin() < band.yMax() for band in bands):
                    crossing += 1
    check(crossing == 0, f"no M6 strap in a band ({crossing} found)")


# TOP
def check_top():
    # The plan's figures, which the flow's settings must keep
    channel_limit = 12.0
    planned_columns = (10.0, 20.0)
    channel_setting = float(os.environ["TOP_CHANNEL"])
    spine_setting = float(os.environ["TOP_SPINE"])
    columns = tuple(float(width) for width in os.environ["TOP_EDGE_COLUMN"].split())
    check(0 < channel_setting <= channel_limit,
          f"flow sets a channel of {channel_setting:g} um, planned at most {channel_limit:g}")
    check(columns == planned_columns,
          f"flow sets edge columns of {' and '.join(f'{width:g}' for width in columns)} um, "
          f"planned {' and '.join(f'{width:g}' for width in planned_columns)}")

    slices = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "rseq_slice"}
    planned = {"u_slice_0": "R0", "u_slice_1": "MY", "u_slice_2": "MX", "u_slice_3": "R180"}
    found = {name: slices[name].getOrient() if name in slices else None for name in planned}
    check(found == planned, f"slice orientations {found}")
    if set(slices) != set(planned):
        check(False, f"four slices named as planned ({sorted(slices)})")
        return

    # The floorplan snaps each slice to a site or row and then moves it towards the die centre by
    # less than a track pitch (M5 across, M4 up), so the figures may differ from the settings by
    # that much for each slice. The core is rounded up to whole sites and rows.
    site = block.getRows()[0].getSite()
    m5_step = block.findTrackGrid(block.getTech().findLayer("M5")).getGridPatternX(0)[2]
    m4_step = block.findTrackGrid(block.getTech().findLayer("M4")).getGridPatternY(0)[2]
    grain_x = 2 * (site.getWidth() + m5_step)
    grain_y = 2 * (site.getHeight() + m4_step)

    # Core from the slice outline and the settings
    master = slices["u_slice_0"].getMaster()
    width = 2 * master.getWidth() + dbu * (channel_setting + sum(columns))
    height = 2 * master.getHeight() + dbu * spine_setting
    width = -(-round(width) // site.getWidth()) * site.getWidth()
    height = -(-round(height) // site.getHeight()) * site.getHeight()
    check(core.dx() == width and core.dy() == height,
          f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, planned {um(width):.2f} x {um(height):.2f} "
          f"from the slice outline and the settings")
    margins = {core.xMin() - die.xMin(), die.xMax() - core.xMax(), core.yMin() - die.yMin(), die.yMax() - core.yMax()}
    check(len(margins) == 1,
          f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, an even margin around the core "
          f"({', '.join(f'{um(margin):.2f}' for margin in sorted(margins))} um)")

    outlines = {name: slices[name].getBBox() for name in planned}
    for west, east in (("u_slice_0", "u_slice_1"), ("u_slice_2", "u_slice_3")):
        channel = outlines[east].xMin() - outlines[west].xMax()
        check(0 < channel <= channel_limit * dbu and abs(channel - channel_setting * dbu) < grain_x,
              f"channel between {west} and {east} {um(channel):.2f} um, at most {channel_limit:g} "
              f"and set to {channel_setting:g}")
    for north, south in (("u_slice_0", "u_slice_2"), ("u_slice_1", "u_slice_3")):
        spine = outlines[north].yMin() - outlines[south].yMax()
        check(abs(spine - spine_setting * dbu) < grain_y,
              f"spine between {north} and {south} {um(spine):.2f} um, set to {spine_setting:g}")
    for name, column, setting in (("u_slice_0", outlines["u_slice_0"].xMin() - core.xMin(), columns[0]),
                                  ("u_slice_2", outlines["u_slice_2"].xMin() - core.xMin(), columns[0]),
                                  ("u_slice_1", core.xMax() - outlines["u_slice_1"].xMax(), columns[1]),
                                  ("u_slice_3", core.xMax() - outlines["u_slice_3"].xMax(), columns[1])):
        check(abs(column - setting * dbu) < grain_x,
              f"edge column beside {name} {um(column):.2f} um, set to {setting:g}")

    sides = {"west": ("plane",), "east": ("egress",), "south": ("clk", "rst_n", "reg_")}
    for side, prefixes in sides.items():
        terms = [term for term in signal_terms() if term.getName().startswith(prefixes)]
        wrong = [term.getName() for term in terms if any(side_of(box) != side for box in pin_boxes(term))]
        check(terms and not wrong,
              f"{'/'.join(prefixes)} pins on the {side} edge ({len(terms) - len(wrong)} of {len(terms)}, {wrong[:3]})")

    # VOQ macros: two rows in the spine, west of the crossbar at the die centre, pin edge east
    spine_bottom = max(outlines["u_slice_2"].yMax(), outlines["u_slice_3"].yMax())
    spine_top = min(outlines["u_slice_0"].yMin(), outlines["u_slice_1"].yMin())
    centre = (die.xMin() + die.xMax()) // 2
    queues = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    astray = []
    for inst in queues:
        outline = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        pins_east = pins and all(pin.xMax() == outline.xMax() for pin in pins)
        if not (pins_east and outline.xMax() <= centre and spine_bottom <= outline.yMin()
                and outline.yMax() <= spine_top):
            astray.append(f"{inst.getName()} {inst.getOrient()}")
    rows = {inst.getBBox().yMin() for inst in queues}
    check(len(queues) == 16 and len(rows) == 2 and not astray,
          f"VOQ macros: {len(queues)} of 16 in {len(rows)} rows in the spine, west of the crossbar, "
          f"pins facing it ({astray[:3]})")


# SCAN
def reach(net):
    # The scan inputs and ports that a net reaches, through the buffers and inverters that repair added.
    # The placed top has eight buffers in series on a port's link, so the walk goes as deep as the
    # scan shift's trace.
    inputs = []
    ports = []
    frontier = [net]
    for depth in range(64):
        following = []
        for current in frontier:
            ports += [term.getName() for term in current.getBTerms()]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    inputs.append(inst)
                elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                    output = [term for term in inst.getITerms() if term.isOutputSignal()]
                    if output and output[0].getNet():
                        following.append(output[0].getNet())
        frontier = following
    return inputs, ports


def check_scan():
    plan = [entry.split(":") for entry in os.environ["SCAN_CHAINS"].split()]
    expected = sum(int(count) for clock, count in plan)
    limit = int(os.environ["SCAN_MAX_LENGTH"])
    lengths = []
    bad_end = []
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in[") or term.getNet() is None:
            continue
        net = term.getNet()
        length = 0
        last = None
        seen = set()
        ports = []
        while net is not None:
            inputs, ports = reach(net)
            following = [inst for inst in inputs if inst.getName() not in seen]
            if not following:
                break
            last = following[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if length:
            lengths.append(length)
            if "stage_first" in last.getName():
                bad_end.append(last.getName())
            if not any(name.startswith("scan_out[") for name in ports):
                bad_end.append(f"{term.getName()} reaches no scan_out")
    check(len(lengths) == expected, f"{len(lengths)} scan chains, planned {expected}")
    check(lengths and max(lengths) <= limit, f"longest chain {max(lengths) if lengths else 0} flops, at most {limit}")
    check(not bad_end, f"every chain ends on a scan port and never on a synchronizer ({bad_end[:3]})")
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFHQNx", inst.getMaster().getName()) and "stage_first" not in inst.getName()]
    check(not plain, f"every flop but synchronizer first stages is a scan flop ({len(plain)} plain)")


if level == "rseq_slice":
    check_slice()
else:
    check_top()
check_scan()

print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
