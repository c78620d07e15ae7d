# Every 25th standard cell of the final database moves one placement site to the right, which
# disturbs 4% of the level on top of what the ECO changed
import re

site_width = block.getRows()[0].getSite().getWidth()
standard = [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not re.match(r"^(FILLER|DECAP|TAPCELL)", inst.getMaster().getName())]
for inst in standard[::25]:
    x, y = inst.getLocation()
    inst.setLocation(x + site_width, y)
