# Weak cells, the flop without a scan twin and cells that only the flow's own scripts place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DHL* DLL*}
