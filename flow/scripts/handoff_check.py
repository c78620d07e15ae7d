import mmap
import re
import sys
from pathlib import Path

# CORNERS
# Nominal voltage and temperature that the kit's Liberty gives each corner
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}

# The revision's own hold uncertainty and data transition limit in its functional SDC
REVISIONS = {"a0": (5, 140), "b0": (10, 100)}

failures = []


def fail(path, reason):
    failures.append(f"{path}: {reason}")


def contains(path, pattern):
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return re.search(pattern, data) is not None


def file_names(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in ("func", "shift")]
    return names


def clock_to_output(text):
    # Mean of the first load point of every rising_edge arc's cell_rise table
    values = []
    for arc in re.finditer(r"timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\(\"([-0-9.]+)", text):
        values.append(float(arc.group(1)))
    return sum(values) / len(values) if values else None


def check_liberty(path, level, corner):
    text = path.read_text()
    voltage, temperature = CORNERS[corner]
    if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
        fail(path, f"library is not {level}_{corner}")
    if not re.search(rf'^\s*cell \("?{level}"?\)', text, re.M):
        fail(path, f"no cell {level}")
    found = re.search(r"nom_voltage\s*:\s*([-0-9.]+);", text)
    if not found or abs(float(found.group(1)) - voltage) > 1e-6:
        fail(path, f"nominal voltage {found.group(1) if found else 'missing'}, where {corner} is {voltage} V")
    found = re.search(r"nom_temperature\s*:\s*([-0-9.]+);", text)
    if not found or abs(float(found.group(1)) - temperature) > 1e-6:
        fail(path, f"nominal temperature {found.group(1) if found else 'missing'}, where {corner} is {temperature} C")
    delay = clock_to_output(text)
    if delay is None:
        fail(path, "no clock-to-output arc")
    return delay


def check_part(folder, revision, level):
    missing = False
    for name in file_names(level):
        path = folder / name
        if not path.exists():
            fail(path, "missing")
            missing = True
        elif path.stat().st_size == 0:
            fail(path, "empty")
            missing = True
    if missing:
        return

    # Views name the level
    if not contains(folder / f"{level}.lef", rb"(?m)^MACRO " + level.encode() + rb"\s*$"):
        fail(folder / f"{level}.lef", f"no MACRO {level}")
    if not contains(folder / f"{level}.gds", level.encode()):
        fail(folder / f"{level}.gds", f"no structure {level}")
    for name in (f"{level}.v", f"{level}_pg.v"):
        if not contains(folder / name, rb"(?m)^module " + level.encode() + rb"\s*\("):
            fail(folder / name, f"no module {level}")
    if contains(folder / f"{level}.v", rb"\.VDD\("):
        fail(folder / f"{level}.v", "has supply connections")
    if not contains(folder / f"{level}_pg.v", rb"\.VDD\("):
        fail(folder / f"{level}_pg.v", "has no supply connections")
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.spef"
        if not contains(path, rb'(?m)^\*DESIGN "' + level.encode() + rb'"'):
            fail(path, f"design is not {level}")

    # Each corner's Liberty is that corner, and slower corners give a later clock-to-output
    delays = {corner: check_liberty(folder / f"{level}_{corner}.lib", level, corner) for corner in CORNERS}
    if None not in delays.values():
        print(f"handoff: {revision}/{level} clock-to-output " + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items()))
        if not delays["slow"] > delays["typical"]:
            fail(folder / f"{level}_typical.lib", f"clock-to-output {delays['typical']:.1f} ps is not under the slow view's {delays['slow']:.1f} ps")
        if not delays["typical"] > delays["fast"]:
            fail(folder / f"{level}_fast.lib", f"clock-to-output {delays['fast']:.1f} ps is not under the typical view's {delays['typical']:.1f} ps")

    # The SDC is the revision's own
    hold, transition = REVISIONS[revision]
    for mode in ("func", "shift"):
        path = folder / f"{level}_{mode}.sdc"
        text = path.read_text()
        found = re.search(r"^set_clock_uncertainty -hold ([0-9.]+)", text, re.M)
        if not found or float(found.group(1)) != hold:
            fail(path, f"hold uncertainty {found.group(1) if found else 'missing'}, where {revision} has {hold} ps")
        found = re.search(r"^set_max_transition ([0-9.]+) \[current_design\]", text, re.M)
        if not found or float(found.group(1)) != transition:
            fail(path, f"data transition {found.group(1) if found else 'missing'}, where {revision} has {transition} ps")


handoff = Path(sys.argv[1])
parts = sys.argv[2:]
if not parts:
    print("FAIL handoff: no parts named")
    sys.exit(1)
for part in parts:
    revision, level = part.split("/")
    if revision not in REVISIONS or level not in ("rseq_slice", "rseq_top"):
        print(f"FAIL handoff: unknown part {part}")
        sys.exit(1)
    check_part(handoff / revision / level, revision, level)

for failure in failures:
    print(f"FAIL handoff: {failure}")
if failures:
    sys.exit(1)
print(f"PASS handoff: {len(parts) * len(file_names('level'))} files in {', '.join(parts)}")
