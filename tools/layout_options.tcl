# options that only laypnr takes, read by the clock tree and finishing scripts

# The tree builder spends skew on timing unless a limit bounds it, and aims its leaves at the
# slew given here.
if {[info exists clock_skew]} {
  set clock_tree_options [list -max_skew $clock_skew -max_sink_slew $clock_slew]
}

# Extraction refuses a layout with shorts (RCX-0577). A layout that the router left with
# violations is still extracted for its timing estimate.
set extract_options -allow_connection_faults

# Design repair leaves the loads of a port under case analysis unbuffered (RSZ-9702), and
# scan_en, held by case analysis in both modes, reached its 15,937 scan flops with slews of
# up to 545 ps at the slow corner.
set repair_design_options -case_ports
