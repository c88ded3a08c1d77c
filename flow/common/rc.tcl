# Wire parasitics for placement estimates

source $platform_dir/setRC.tcl

# The platform's clock wire (51 ohm/um) is far off; the tree is built on M5.
set_wire_rc -clock -layer M5
