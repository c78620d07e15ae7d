source $platform/setRC.tcl
# The platform's clock wire of 51 ohm/um is far above the M5 that the tree is routed on
set_wire_rc -clock -layer M5
