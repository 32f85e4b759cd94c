source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $build_dir/route.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set routed_cells [cell_names $block]

# extracted parasitics
set extract_options {}
set repair_design_options {}
if {[info exists ::env(PELMO_LAYOUT_OPTIONS)]} {
  source $::env(PELMO_LAYOUT_OPTIONS)
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_worst_slack -max
report_worst_slack -min

# slew and hold on extracted wires
# Wires that the router led round the full M6 beside the hub can come out longer than on the
# global routes, and hold was repaired there with a small margin. Misses of either are mended
# here, and only the new and resized cells move. A margin of 3 ps pads mostly the scan hops from
# QN straight into the next SI, which are the worst hold paths at the fast corner. It adds about
# 900 buffers that route clean since the seam between the bank rows; a margin of 8 ps took
# 2,967 buffers for the same worst slack.
set hold_margin 3
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
# The timer gives a net under case analysis no real slew (109 ps at the slow corner on a scan
# enable pin that reads 486 ps without it), so scan_en is freed for design repair alone.
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_design_options
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/routed.spef
if {$extracted_setup_margin ne ""} {
  repair_timing_held -setup -setup_margin $extracted_setup_margin
}
repair_timing_held -hold -hold_margin $hold_margin

# port hold margin
# Input ports meet hold at the fast corner by a few ps, and those ps rest on the neighbour's
# driver and wire, so their paths are padded to a margin of their own. Paths that start at a
# register or a macro are held out of this pass only, and the exception is taken back after it.
set port_hold_margin 12
set internal_starts [concat [all_registers] [get_cells -filter "ref_name =~ fake*"]]
set_false_path -hold -from $internal_starts
repair_timing_held -hold -hold_margin $port_hold_margin
unset_path_exceptions -hold -from $internal_starts
report_worst_slack -min
puts "repair cells joined to fences: [join_fences $block $routed_cells]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# route the new cells
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

write_db $build_dir/eco.odb
