source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/eco.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $threads

# fill
# Every gap in the rows is filled, as the kit's rules ask. The placer takes the fill cell of
# each threshold voltage so that the implant layers stay continuous beside LVT and SLVT cells.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# final checks
set antenna_violations [check_antennas -report_file $build_dir/antenna_final.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
puts "antenna violations: $antenna_violations"

# database, layout and netlist
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $build_dir/pelmo_mmp.v
write_sdc $build_dir/pelmo_mmp.sdc

# parasitics
# Violations that the router left stand in route_drc.rpt; the tool folder's options may let
# such a layout be extracted for its timing estimate.
set extract_options {}
if {[info exists ::env(PELMO_LAYOUT_OPTIONS)]} {
  source $::env(PELMO_LAYOUT_OPTIONS)
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/pelmo_mmp.spef
read_spef $build_dir/pelmo_mmp.spef

# timing of the extracted layout
set timing_report $build_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
set summary [open $build_dir/final_slack.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    with_output_to_variable path {
      report_checks -path_delay $side -scene $corner -format slack_only
    }
    puts $summary "$corner $side: [string trim $path]"
    puts "$corner $side: [string trim $path]"
  }
}
close $summary
report_tns >> $timing_report
report_tns -min >> $timing_report
report_clock_skew >> $timing_report
report_design_area >> $timing_report
report_tns
report_tns -min
report_design_area
