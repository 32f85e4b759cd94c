# timing corners
# The kit has one set of wire rules, so the slow corner (SS cells) and the fast corner (FF
# cells) share it. The macros have one typical view, read at both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# wire parasitics
# The kit gives M8 and M9 no resistance, which stops grid analysis, so the extraction rules'
# values are set here. Clock wires are estimated at M5's resistance, where they are routed,
# and not at the platform's clock default of 51 ohm/um.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer M5
