source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}
proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
set cell_area [env_or PELMO_CELL_AREA $cell_area]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Solve (aspect * h - 2m) * (h - 2m) = core area for the die height h, so that the die keeps 3:2
# and the core, one margin inside it, carries the utilization.
set margin2 [expr {2 * $core_margin}]
set b_term [expr {$margin2 * ($aspect + 1)}]
set die_height [expr {($b_term + sqrt($b_term ** 2 - 4 * $aspect * ($margin2 ** 2 - $core_target))) / (2 * $aspect)}]
set die_height [expr {round($die_height / $die_step) * $die_step}]
set die_width [expr {$aspect * $die_height}]
if {$outline_given} {
  set die_width $frozen_die_width
  set die_height $frozen_die_height
} elseif {abs($die_width - $frozen_die_width) > 0.001 || abs($die_height - $frozen_die_height) > 0.001} {
  error [format "outline %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_die_width $frozen_die_height]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# bank index
# Bank k is the macro of generate index k, the first bracketed number of its instance name.
set banks [macros_of $bank_master]
set bank_count [llength $banks]
set bank_by_index [dict create]
foreach inst $banks {
  if {![regexp $bank_index_pattern [$inst getName] -> index]} {
    error "bank [$inst getName] has no generate index"
  }
  dict set bank_by_index $index $inst
}
for {set k 0} {$k < $bank_count} {incr k} {
  if {![dict exists $bank_by_index $k]} {
    error "no bank of index $k among $bank_count banks"
  }
}

# bank field geometry
set bank_master_obj [[$block getDataBase] findMaster $bank_master]
set bank_width [expr {[$bank_master_obj getWidth] / 1e3}]
set bank_height [expr {[$bank_master_obj getHeight] / 1e3}]
set pair_count [expr {($bank_count + 3) / 4}]
set west_pairs [expr {($pair_count + 1) / 2}]
set east_pairs [expr {$pair_count - $west_pairs}]
set right_column [snap_up [expr {$bank_width + $bank_channel}] $macro_grid_x]
set pair_pitch [snap_up [expr {$right_column + $bank_width}] $macro_grid_x]
set west_x0 [snap_up $core_x0 $macro_grid_x]
set east_x0 [snap_down [expr {$core_x1 - ($east_pairs - 1) * $pair_pitch - $right_column - $bank_width}] $macro_grid_x]
set field_y0 [snap_up $core_y0 $macro_grid_y]
set bank_seam 8.64
set field_top [expr {$field_y0 + 2 * $bank_height + $bank_seam}]
if {$field_top > $core_y1 - $north_band} {
  error [format "bank field top %.2f leaves less than the %.1f um north band" $field_top $north_band]
}

# banks
# Pair p holds banks 4p to 4p+3: the left column is mirrored (MY) so that both columns' pins face
# the channel between them, and each column holds two banks one above the other.
set bank_table {}
dict for {index inst} $bank_by_index {
  set pair [expr {$index / 4}]
  set column [expr {($index % 4) / 2}]
  set row [expr {$index % 2}]
  if {$pair < $west_pairs} {
    set x [expr {$west_x0 + $pair * $pair_pitch}]
  } else {
    set x [expr {$east_x0 + ($pair - $west_pairs) * $pair_pitch}]
  }
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  set x [expr {$x + $column * $right_column}]
  set y [expr {$field_y0 + $row * ($bank_height + $bank_seam)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lappend bank_table [list $index $x $y $orient]
}
set west_x1 [expr {$west_x0 + ($west_pairs - 1) * $pair_pitch + $right_column + $bank_width}]
set hub_x0 $west_x1
set hub_x1 $east_x0
set hub_centre [expr {($hub_x0 + $hub_x1) / 2}]

# protection macros
# The snapshot macros stand as one mirrored pair two high against the east bank field, pins
# facing their own channel, and the counter and limit files face the hub centre from its west side.
set snapshots [macros_of $snapshot_master]
set regfiles [macros_of $regfile_master]
set staging {}
set protection {}
foreach inst $regfiles {
  if {[string match $staging_pattern [$inst getName]]} {
    lappend staging $inst
  } else {
    lappend protection $inst
  }
}
if {[llength $snapshots] != 4 || [llength $staging] != 2 || [llength $protection] != 2} {
  error "expected 4 snapshot, 2 staging and 2 protection macros, found [llength $snapshots], [llength $staging] and [llength $protection]"
}
set snapshot_master_obj [[$block getDataBase] findMaster $snapshot_master]
set snapshot_width [expr {[$snapshot_master_obj getWidth] / 1e3}]
set snapshot_height [expr {[$snapshot_master_obj getHeight] / 1e3}]
set regfile_master_obj [[$block getDataBase] findMaster $regfile_master]
set regfile_width [expr {[$regfile_master_obj getWidth] / 1e3}]
set regfile_height [expr {[$regfile_master_obj getHeight] / 1e3}]

set snapshot_right [snap_down [expr {$hub_x1 - $macro_gap - $snapshot_width}] $macro_grid_x]
set snapshot_left [snap_down [expr {$snapshot_right - $snapshot_channel - $snapshot_width}] $macro_grid_x]
set snapshot_gap 2.16
set snapshot_y0 [snap_down [expr {$field_top - 2 * $snapshot_height - $snapshot_gap}] $macro_grid_y]
foreach inst $snapshots index {0 1 2 3} {
  set x [expr {$index < 2 ? $snapshot_left : $snapshot_right}]
  set orient [expr {$index < 2 ? "MY" : "R0"}]
  set y [expr {$snapshot_y0 + ($index % 2) * ($snapshot_height + $snapshot_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
set regfile_x [snap_down [expr {$snapshot_left - $macro_gap - $regfile_width}] $macro_grid_x]
set regfile_y [snap_down [expr {$field_top - 2 * $regfile_height - $macro_gap}] $macro_grid_y]
foreach inst $protection index {0 1} {
  set y [snap_up [expr {$regfile_y + $index * ($regfile_height + $macro_halo)}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $regfile_x $y] -orientation R0
}

# staging macros
# The two staging files stand at the west side of the hub below the quote pins, mirrored so that
# their pins face the ingress logic.
set staging_x [snap_up [expr {$hub_x0 + $macro_gap}] $macro_grid_x]
foreach inst $staging index {0 1} {
  set y [snap_up [expr {$regfile_y + $index * ($regfile_height + $macro_halo)}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $staging_x $y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps
# The halo removes rows in the slivers between macros, and every remaining row segment gets
# end taps, so that short rows beside the macros stay within the tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc track_x {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc spread_pins {pins x0 x1 y layer max_pitch} {
  set count [llength $pins]
  set pitch [expr {min($max_pitch, floor(($x1 - $x0) / $count / 0.048) * 0.048)}]
  if {$pitch < 0.096} {
    error "[lindex $pins 0]: $count pins do not fit in [expr {$x1 - $x0}] um"
  }
  set start [expr {($x0 + $x1) / 2 - ($count - 1) * $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list [track_x $start] $y] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

set quote_pins [concat quote_tvalid quote_tlast quote_tready [bus quote_tdata 256]]
set exec_pins [concat exec_req_valid exec_req_ready [bus exec_req_data 64] exec_grant_valid [bus exec_grant_data 32]]
set book_pins [concat book_tvalid book_tlast book_tready [bus book_tdata 256]]
set trip_pins [concat trip_valid trip_ready [bus trip_data 64]]

set exec_half [expr {[llength $exec_pins] * $exec_pin_pitch / 2}]
set exec_x0 [expr {$hub_centre - $exec_half}]
set exec_x1 [expr {$hub_centre + $exec_half}]
set trip_x0 [expr {$core_x1 - [llength $trip_pins] * $stream_pin_pitch}]
spread_pins $quote_pins $core_x0 [expr {$exec_x0 - $macro_gap}] $die_height $north_pin_layer 0.48
spread_pins $exec_pins $exec_x0 $exec_x1 $die_height $north_pin_layer $exec_pin_pitch
spread_pins $book_pins [expr {$exec_x1 + $macro_gap}] [expr {$trip_x0 - $macro_gap}] $die_height $north_pin_layer 0.48
spread_pins $trip_pins $trip_x0 $core_x1 $die_height $north_pin_layer $stream_pin_pitch

# Each chain starts and ends at its own sixteenth of the south edge, where the placement-based
# stitch begins and closes its loop.
set die_centre [expr {$die_width / 2}]
set chain_span [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $chain_span}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [expr {$x - $south_pin_pitch}] [expr {$x + $south_pin_pitch}] 0 $south_pin_layer $south_pin_pitch
}
foreach pin {rst_n tick clk scan_en} offset {-2 -1 0 1} {
  place_pin -pin_name $pin -layer $south_pin_layer \
    -location [list [track_x [expr {$die_centre + $offset * $south_pin_pitch}]] 0] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

# floorplan table
set report [open $build_dir/floorplan.txt w]
puts $report [format "die %.3f %.3f core %.3f %.3f %.3f %.3f" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "area cells %.1f macros %.1f" $cell_area $macro_area]
puts $report [format "hub %.3f %.3f centre %.3f field_top %.3f" $hub_x0 $hub_x1 $hub_centre $field_top]
foreach row [lsort -integer -index 0 $bank_table] {
  puts $report "bank $row"
}
close $report

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
