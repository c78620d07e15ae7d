import os
import re
import sys

import odb
from openroad import Design, Tech

step, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()
level_dir = os.environ["LEVEL_DIR"]

FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|R|SL)$")


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    raise SystemExit(f"scan: no master {name}")


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"scan: no port {name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return net


# SWAP
# ASAP7's scan_replace fails, so each plain flop is rebuilt as its scan twin under the same name.
# A synchronizer's first stage stays a plain flop: no chain may start, pass or end there.
def swap():
    scan_enable = port_net("scan_en")
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        name = inst.getName()
        if "stage_first" in name:
            kept.append(name)
            continue
        size, vt = match.groups()
        master = find_master(f"SDFHx{size}_ASAP7_75t_{vt}")
        pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, name)
        for pin in ("CLK", "D", "QN"):
            if pins.get(pin):
                flop.findITerm(pin).connect(pins[pin])
        flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    print(f"scan: {swapped} flops swapped to SDFH, {len(kept)} synchronizer first stages kept")
    for name in kept:
        print(f"scan: kept {name}")


# STITCH
def clock_source(net, depth=0):
    # Walk back from a clock pin through gates and buffers to the clock port
    for term in net.getBTerms():
        return term.getName()
    if depth > 20:
        return None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        for pin in ("CLK", "A"):
            upstream = inst.findITerm(pin)
            if upstream and upstream.getNet():
                return clock_source(upstream.getNet(), depth + 1)
    return None


def snake_order(flops, strip, upright):
    # Strips across the block, walked alternately one way and back, keep each chain local.
    # The top's strips run north and south: strips across it ran over the slices from the edge
    # columns to the channel, 200 um hops with no row between for a repeater (500 ps of slew).
    def key(inst):
        x, y = inst.getLocation()
        across, along = (x, y) if upright else (y, x)
        band = across // strip
        return (band, along if band % 2 == 0 else -along)
    return sorted(flops, key=key)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def tied(net, depth=0):
    # True for a net that a tie cell drives, directly or through buffers
    inst = driver_of(net) if net else None
    if inst is None:
        return net is None or not net.getBTerms()
    name = inst.getMaster().getName()
    if name.startswith("TIE"):
        return True
    if name.startswith("BUF") and depth < 4:
        return tied(inst.findITerm("A").getNet(), depth + 1)
    return False


def free_ports(prefix, direction_input):
    # Scan ports that the RTL left open: inputs that drive nothing, outputs tied or undriven
    found = []
    for term in block.getBTerms():
        name = term.getName()
        if not name.startswith(prefix + "["):
            continue
        net = term.getNet()
        if direction_input:
            if net is None or not list(net.getITerms()):
                found.append(term)
        elif tied(net):
            found.append(term)
    return sorted(found, key=lambda term: int(term.getName().split("[")[1].rstrip("]")))


def remove_dead(net):
    # Remove the tie and buffers that drove a port and now drive nothing
    while net is not None and not net.getBTerms():
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            return
        inst = driver_of(net)
        odb.dbNet_destroy(net)
        if inst is None:
            return
        upstream = inst.findITerm("A")
        upstream = upstream.getNet() if upstream else None
        odb.dbInst_destroy(inst)
        net = upstream


def stitch():
    dbu = block.getDbUnitsPerMicron()
    domains = {}
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            clock = clock_source(inst.findITerm("CLK").getNet())
            domains.setdefault(clock, []).append(inst)
    plan = [entry.split(":") for entry in os.environ["SCAN_CHAINS"].split()]
    unplanned = set(domains) - {clock for clock, count in plan}
    if unplanned:
        raise SystemExit(f"scan: flops on clocks without chains: {sorted(map(str, unplanned))}")

    inputs = free_ports("scan_in", True)
    outputs = free_ports("scan_out", False)
    total = sum(int(count) for clock, count in plan)
    if len(inputs) < total or len(outputs) < total:
        raise SystemExit(f"scan: {total} chains need ports, {len(inputs)} inputs and {len(outputs)} outputs are free")

    limit = int(os.environ["SCAN_MAX_LENGTH"])
    report = []
    chain_number = 0
    for clock, count in plan:
        flops = snake_order(domains.get(clock, []), 10 * dbu, os.environ["LEVEL"] == "rseq_top")
        count = int(count)
        size = -(-len(flops) // count)
        for part in range(count):
            chain = flops[part * size:(part + 1) * size]
            scan_in = inputs[chain_number]
            scan_out = outputs[chain_number]
            chain_number += 1
            if len(chain) > limit:
                raise SystemExit(f"scan: chain on {clock} has {len(chain)} flops, over {limit}")
            previous = scan_in.getNet() or port_net(scan_in.getName())
            for flop in chain:
                flop.findITerm("SI").connect(previous)
                output = flop.findITerm("QN")
                if output.getNet() is None:
                    net = odb.dbNet_create(block, f"scan_net_{flop.getName()}")
                    output.connect(net)
                previous = output.getNet()

            # The chain's last flop drives the port in place of the RTL's tie
            old = scan_out.getNet()
            scan_out.disconnect()
            remove_dead(old)
            scan_out.connect(previous)
            report.append((scan_in.getName(), scan_out.getName(), clock, len(chain),
                           chain[0].getName() if chain else "", chain[-1].getName() if chain else ""))

    with open(os.path.join(level_dir, "scan_chains.txt"), "w") as file:
        file.write("scan_in scan_out clock length first last\n")
        for row in report:
            file.write(" ".join(str(item) for item in row) + "\n")
    for row in report:
        print("scan: chain {} -> {} on {}: {} flops".format(*row[:4]))


if step == "swap":
    swap()
else:
    stitch()
design.writeDb(target)
