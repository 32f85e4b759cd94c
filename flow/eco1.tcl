source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] fences.tcl]

# ECO 1 on the signed-off layout of Release 1.3
# Status bit 2 of a grant (exec_grant_data[18]) is also set when the checked maker's trip flag
# is set, which turns status 1 into 5. The netlist already selects tripped[check_maker] on its
# own net ahead of the refusal gate, so one AO21 cell serves: its output is the old next state
# of the status bit, ORed with that flag while no reset is applied.
set frozen_dir [env_or PELMO_FROZEN_DIR build/flow]
read_db $frozen_dir/final.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# status register and its next-state gate
set status_flop [get_cells {u_exec_pipeline.exec_grant_data[18]*}]
if {[llength $status_flop] != 1} {
  error "expected one register for exec_grant_data\[18\], found [llength $status_flop]"
}
set status_d [get_pins -of_objects $status_flop -filter "lib_pin_name == D"]
set old_net [get_nets -of_objects $status_d]
set next_gate [get_cells -of_objects [get_pins -of_objects $old_net -filter "direction == output"]]

proc start_registers {pin} {
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    lappend names [regsub {\[\d+\].*|\$.*} [get_full_name $start] {}]
  }
  return [lsort -unique $names]
}

proc only_pin {pins what} {
  if {[llength $pins] != 1} {
    error "expected one $what, found [llength $pins]"
  }
  return [lindex $pins 0]
}

# The refusal input starts at both flag arrays, the reset input at the reset synchronizer.
set refusal_pins {}
set reset_pins {}
foreach pin [get_pins -of_objects $next_gate -filter "direction == input"] {
  set starts [start_registers $pin]
  if {"u_protection.enabled" in $starts && "u_protection.tripped" in $starts} {
    lappend refusal_pins $pin
  } elseif {[lsearch -glob $starts u_reset_sync.*] >= 0} {
    lappend reset_pins $pin
  }
}
set refusal_net [get_nets -of_objects [only_pin $refusal_pins "refusal input"]]
set reset_net [get_nets -of_objects [only_pin $reset_pins "reset input"]]

# Of the refusal gate's inputs, the selected trip flag is the one that starts at the trip
# flags and the maker register alone.
set refusal_gate [get_cells -of_objects [get_pins -of_objects $refusal_net -filter "direction == output"]]
set trip_pins {}
foreach pin [get_pins -of_objects $refusal_gate -filter "direction == input"] {
  set starts [start_registers $pin]
  if {$starts eq [lsort {u_exec_pipeline.check_request_maker u_protection.tripped}]} {
    lappend trip_pins $pin
  }
}
set trip_net [get_nets -of_objects [only_pin $trip_pins "selected trip flag"]]
puts "status register [get_full_name $status_flop], next state [get_full_name $old_net]"
puts "selected trip flag [get_full_name $trip_net], reset gate [get_full_name $reset_net]"

# timing before the change
set report_dir $build_dir/reports
file mkdir $report_dir
read_spef -corner slow $frozen_dir/pelmo_mmp.spef
read_spef -corner fast $frozen_dir/pelmo_mmp.spef
proc status_path_report {file} {
  global status_d
  set channel [open $file w]
  foreach {corner side} {slow max fast min} {
    with_output_to_variable path {
      report_checks -to $status_d -scene $corner -path_delay $side -format full_clock_expanded
    }
    puts $channel $path
  }
  foreach {corner side} {slow max fast min} {
    with_output_to_variable slack {
      report_checks -scene $corner -path_delay $side -format slack_only
    }
    if {![regexp {\nclk +(-?[0-9.]+)} $slack -> worst]} {
      error "no slack of clock clk in: $slack"
    }
    puts $channel "block $corner $side: $worst"
  }
  close $channel
}
status_path_report $report_dir/status_path_before.rpt

# place the new cell on fillers next to the status register
# The layout is filled, so the cell goes where a run of fillers of its own width and threshold
# voltage lies, and only those fillers are removed. No other cell moves.
set cell_width [expr {round(0.324 / $site_width)}]
set flop_box [[$block findInst [get_full_name $status_flop]] getBBox]
set target_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
set target_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
set search [expr {20 * [$block getDbUnitsPerMicron]}]
set fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $target_x) < $search && abs($y - $target_y) < $search} {
    lappend fillers [list $y $x $inst]
  }
}
set fillers [lsort -integer -index 0 [lsort -integer -index 1 $fillers]]
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set best {}
set best_distance {}
for {set first 0} {$first < [llength $fillers]} {incr first} {
  lassign [lindex $fillers $first] y x inst
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set run {}
  set end $x
  for {set next $first} {$next < [llength $fillers]} {incr next} {
    lassign [lindex $fillers $next] next_y next_x next_inst
    if {$next_y != $y || $next_x != $end
        || [lindex [split [[$next_inst getMaster] getName] _] end] ne $vt} {
      break
    }
    lappend run $next_inst
    set end [[$next_inst getBBox] xMax]
    if {$end - $x >= $cell_width * $site_dbu} {
      break
    }
  }
  if {$end - $x != $cell_width * $site_dbu} {
    continue
  }
  set distance [expr {abs($x + ($end - $x) / 2 - $target_x) + abs($y - $target_y)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best [list $x $y $vt [$inst getOrient] $run]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no run of fillers as wide as the new cell within 20 um of the status register"
}
lassign $best cell_x cell_y cell_vt cell_orient removed
foreach inst $removed {
  puts "filler removed: [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# netlist edit
global_route -start_incremental
set cell_name eco1_trip_status
set new_net eco1_trip_status_next
make_instance $cell_name AO21x1_ASAP7_75t_$cell_vt
make_net $new_net
disconnect_pin [get_full_name $old_net] $status_d
connect_pin $new_net $status_d
connect_pin [get_full_name $trip_net] $cell_name/A1
connect_pin [get_full_name $reset_net] $cell_name/A2
connect_pin [get_full_name $old_net] $cell_name/B
connect_pin $new_net $cell_name/Y
set new_inst [$block findInst $cell_name]
$new_inst setOrient $cell_orient
$new_inst setLocation $cell_x $cell_y
$new_inst setPlacementStatus PLACED
join_fences $block [dict remove [cell_names $block] $cell_name]
global_connect
puts "placed $cell_name ([[$new_inst getMaster] getName]) at [$new_inst getLocation] $cell_orient"

# route the touched nets again
set touched [list [get_full_name $old_net] [get_full_name $trip_net] [get_full_name $reset_net] $new_net]
proc tear_up {block name} {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name $touched {
  tear_up $block $name
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $build_dir/eco1_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1]

# A pin without an access point stops the router (DRT-1231), also on nets that were not
# touched. Those nets lose their wires as well and the route is run once more.
if {[catch {detailed_route {*}$route_options} message]} {
  puts "detailed route stopped: $message"
  set stopped {}
  foreach name [regexp -all -inline {net ([^ ,]+)} $message] {
    if {![string match "net *" $name] && [$block findNet $name] ne "NULL"} {
      lappend stopped $name
    }
  }
  if {[llength $stopped] == 0} {
    error "detailed route stopped, and no net is named: $message"
  }
  foreach name [lsort -unique $stopped] {
    puts "wires torn up: $name"
    tear_up $block $name
  }
  detailed_route {*}$route_options
}

# fill the rest of the gaps with the frozen flow's fill cells
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $build_dir/antenna_final.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
puts "antenna violations: $antenna_violations"

# database, layout and netlist ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $build_dir/pelmo_mmp.v
write_sdc $build_dir/pelmo_mmp.sdc

# parasitics and timing after the change
set extract_options {}
if {[info exists ::env(PELMO_LAYOUT_OPTIONS)]} {
  source $::env(PELMO_LAYOUT_OPTIONS)
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $build_dir/pelmo_mmp.spef
read_spef -corner slow $build_dir/pelmo_mmp.spef
read_spef -corner fast $build_dir/pelmo_mmp.spef
status_path_report $report_dir/status_path_after.rpt
puts [exec cat $report_dir/status_path_after.rpt | grep -E "slack|^block"]
