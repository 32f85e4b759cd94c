source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $build_dir/cts.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set placed_cells [cell_names $block]

# global route
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing_held -setup -setup_margin $setup_margin
repair_timing_held -hold -hold_margin $hold_margin
puts "repair cells joined to fences: [join_fences $block $placed_cells]"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
set timing_report $build_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_tns -min >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build_dir/groute.odb

# antennas
# The kit's technology LEF states no antenna rules and its library has no diode, so the check
# is kept for the record and any finding stops the run.
set antenna_violations [check_antennas -report_file $build_dir/antenna_groute.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on the global routes"
}

# detailed route
# Signals stay within the routing layers of the settings; M8 and M9 carry only the supply straps.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/antenna_route.rpt]
puts "antenna violations after detailed routing: $antenna_violations"

write_db $build_dir/route.odb
