# Eastern slices 4 um east and northern slices 4 um south, u_slice_2 turned to R0 and the first
# VOQ macro to R0 in place, and plane0_valid moved to the south edge
dbu = block.getDbUnitsPerMicron()


def move(name, dx, dy):
    inst = block.findInst(name)
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + dx * dbu, y + dy * dbu)
    inst.setPlacementStatus("FIRM")


def turn(inst, orient):
    outline = inst.getBBox()
    left, bottom = outline.xMin(), outline.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    x, y = inst.getLocation()
    inst.setLocation(x + left - inst.getBBox().xMin(), y + bottom - inst.getBBox().yMin())
    inst.setPlacementStatus("FIRM")


for name in ("u_slice_1", "u_slice_3"):
    move(name, 4, 0)
for name in ("u_slice_0", "u_slice_1"):
    move(name, 0, -4)
turn(block.findInst("u_slice_2"), "R0")
queues = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"),
                key=lambda inst: inst.getName())
turn(queues[0], "R0")

term = block.findBTerm("plane0_valid")
layer = block.getTech().findLayer("M5")
for pin in term.getBPins():
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(term)
x = block.getDieArea().xMin() + 100 * dbu
odb.dbBox.create(pin, layer, x, block.getDieArea().yMin(), x + layer.getWidth(), block.getDieArea().yMin() + 300)
pin.setPlacementStatus("FIRM")
