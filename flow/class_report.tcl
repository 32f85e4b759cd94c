source [file join [file dirname [info script]] settings.tcl]

# Worst setup slack of each path class at the slow corner in functional mode, on the placed
# database with ideal clocks or on the final one with its extracted wires. Bank request, return
# and merge paths stand in the bank tables.
set stage [env_or PELMO_STAGE place]
read_db $build_dir/$stage.odb
foreach lib $slow_libs {
  read_liberty $lib
}
if {$stage eq "final"} {
  read_spef $build_dir/pelmo_mmp.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $build_dir/pelmo_mmp.spef
} else {
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set_thread_count $threads

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set scan_ports [get_ports {scan_in[*] scan_out[*] scan_en}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en} && ![string match scan_in* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set scheduler [get_cells u_commit_scheduler.*]
set protection [get_cells u_protection.*]
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set grant_status [get_cells {u_exec_pipeline.exec_grant_data\[18\]*}]

set report [open $build_dir/class_slack_$stage.txt w]
puts $report "class worst_slack_ps start end ($stage, SS, func)"
foreach {label args} [list \
  all {} \
  scheduler_out [list -from $scheduler] \
  scheduler_in [list -to $scheduler] \
  protection_out [list -from $protection] \
  protection_in [list -to $protection] \
  port_inputs [list -from $data_inputs] \
  port_outputs [list -to $data_outputs] \
  scan_inputs [list -from [get_ports {scan_in[*]}]] \
  scan_outputs [list -to [get_ports {scan_out[*]}]] \
  scan_hops [list -to $scan_inputs] \
  grant_status [list -to $grant_status]] {
  puts $report "$label [worst {*}$args]"
}
close $report
