source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
set block [ord::get_db_block]

# wire parasitics
# The kit gives M8 and M9 no resistance, which stops grid analysis, so the extraction rules' values are set here.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# bank slice fences
# Unfenced, the placer drew each slice's merge gates toward the hub, where the read data also
# goes, and the read-merge-write crossed the die twice in one cycle. Synthesis keeps no module
# boundaries, so a slice's gates are found by tracing the netlist from its registers and macro.
proc sequential {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match SDFH* $name] || [string match DFF* $name] || [string match ICG* $name]}]
}

proc cone {seeds forward} {
  set reached [dict create]
  set front $seeds
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term isOutputSignal] != $forward} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$other isOutputSignal] == $forward || [dict exists $reached $cell] || [sequential $cell]} {
            continue
          }
          dict set reached $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $reached
}

proc loads_within {inst members} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![dict exists $members [$other getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc fence {block name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set slice_seeds [dict create]
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [string map {\\ ""} [$inst getName]] -> index]} {
    dict lappend slice_seeds $index $inst
  }
}
if {[dict size $slice_seeds] == 0} {
  error "no bank slice found by $slice_pattern"
}

set database_units [[$block getDataBase] getDbuPerMicron]
set site_units [expr {round($site_width * $database_units)}]
set row_units [expr {round($rail_pitch * $database_units)}]
set halo_units [expr {round($macro_halo * $database_units)}]
set fence_report [open $build_dir/fences.txt w]
puts $fence_report "fence cells area_um2 x0 y0 x1 y1 fill"
set bank_macros {}
set slice_members [dict create]
dict for {index seeds} [lsort -stride 2 -integer -index 0 $slice_seeds] {
  set macro {}
  set members [dict create]
  foreach inst $seeds {
    if {[[$inst getMaster] isBlock]} {
      set macro $inst
    }
    dict set members $inst 1
  }
  if {$macro eq ""} {
    error "bank slice $index has no macro"
  }
  lappend bank_macros $macro
  set ahead [cone $seeds 1]
  set behind [cone $seeds 0]
  foreach inst [dict keys $behind] {
    if {[dict exists $ahead $inst]} {
      dict set members $inst 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $behind] {
      if {![dict exists $members $inst] && [loads_within $inst $members]} {
        dict set members $inst 1
        set grown 1
      }
    }
  }
  dict unset members $macro
  set members [dict keys $members]
  foreach inst $members {
    dict set slice_members $inst 1
  }
  set area [cell_area $members]

  # fence against the pin edge, as high as the macro
  set box [$macro getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {int(ceil($area * 1e6 / $slice_fill / $height / $site_units)) * $site_units}]
  if {[$macro getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo_units}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$box xMin] - $halo_units}]
    set x0 [expr {$x1 - $width}]
  }
  if {2 * ($width + $halo_units) > round($bank_channel * $database_units)} {
    error [format "bank slice %s needs a fence %.2f um wide, more than half the %.1f um channel" \
      $index [expr {$width / double($database_units)}] $bank_channel]
  }
  fence $block slice_$index $x0 [$box yMin] $x1 [$box yMax] $members
  puts $fence_report [format "slice_%s %d %.1f %.3f %.3f %.3f %.3f %.2f" $index [llength $members] $area \
    [expr {$x0 / double($database_units)}] [expr {[$box yMin] / double($database_units)}] \
    [expr {$x1 / double($database_units)}] [expr {[$box yMax] / double($database_units)}] \
    [expr {$area * 1e6 / $width / $height}]]
}

# hub point, the middle of the hub on the seam between the bank rows
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set hub_x0 [$die xMin]
set hub_x1 [$die xMax]
set seam [$die yMax]
foreach macro $bank_macros {
  set box [$macro getBBox]
  if {[$box xMax] <= $die_centre} {
    set hub_x0 [expr {max($hub_x0, [$box xMax])}]
  } else {
    set hub_x1 [expr {min($hub_x1, [$box xMin])}]
  }
  set seam [expr {min($seam, [$box yMax])}]
}
set hub_x [expr {($hub_x0 + $hub_x1) / 2}]

# return multiplexer fence
# Unfenced, the multiplexer's gates stood beside the banks, and its select, a register in the
# hub, crossed the die and came back in one cycle. Fenced on the hub point, only the read data
# crosses.
set return_ends {}
foreach inst [$block getInsts] {
  if {[regexp $return_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend return_ends $inst
  }
}
if {[llength $return_ends] == 0} {
  error "no return register found by $return_pattern"
}
set from_banks [cone $bank_macros 1]
set return_members {}
foreach inst [dict keys [cone $return_ends 0]] {
  if {[dict exists $from_banks $inst] && ![dict exists $slice_members $inst]} {
    lappend return_members $inst
  }
}
set area [cell_area $return_members]
set side [expr {sqrt($area / $slice_fill) * $database_units}]
set x0 [expr {round(($hub_x - $side / 2) / $site_units) * $site_units}]
set x1 [expr {$x0 + int(ceil($side / $site_units)) * $site_units}]
set y0 [expr {round(($seam - $side / 2) / $row_units) * $row_units}]
set y1 [expr {$y0 + int(ceil($side / $row_units)) * $row_units}]
fence $block return_mux $x0 $y0 $x1 $y1 $return_members
puts $fence_report [format "return_mux %d %.1f %.3f %.3f %.3f %.3f %.2f" [llength $return_members] $area \
  [expr {$x0 / double($database_units)}] [expr {$y0 / double($database_units)}] \
  [expr {$x1 / double($database_units)}] [expr {$y1 / double($database_units)}] \
  [expr {$area * 1e6 / ($x1 - $x0) / ($y1 - $y0)}]]
close $fence_report

# Buffers that placement and repair put inside a fence join its group, since they drive the
# group's own nets, and legalization would otherwise push them out of the fence. Cells of the
# netlist stay as they were grouped.
set netlist_cells [dict create]
foreach inst [$block getInsts] {
  dict set netlist_cells $inst 1
}

proc join_fences {block netlist_cells} {
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $netlist_cells $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# The gates that take a fenced group's inputs are held while the timing-driven placer buffers.
# Left free, it hung the whole fan-out of a walk register bit behind an inverter of one slice,
# fenced at the west edge, so that the bit reached the east banks by way of the west one.
set receivers {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[sequential $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$term isInputSignal]} {
        continue
      }
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getGroup] ne $group} {
          set outside 1
        }
      }
      if {$outside} {
        lappend receivers [$inst getName]
        break
      }
    }
  }
}
set_dont_touch [get_cells $receivers]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_cells $receivers]
puts "fence inputs held during placement: [llength $receivers]"

# scan chains
# Chain i takes the i-th sixteenth of the scan flops in x, runs up the west half of that strip
# from scan_in[i] and down its east half to scan_out[i]. The chains invert, since the scan flops
# have only QN.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# A chain's two ends are port registers, held within 5% of the period of the mean clock arrival.
# A level may take them from flops that no clock gate drives, nearest the south edge, since a
# gated branch's extracted delay can stray from the tree's mean by more than that.
proc ungated_flop {entries} {
  foreach entry $entries {
    set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
    set gated 0
    foreach term [$clock_net getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      return [lindex $entry 0]
    }
  }
  return [lindex $entries 0 0]
}

set chain_report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $scan_flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  if {$scan_ends_ungated} {
    set up [concat [lsearch -all -inline -exact -index 0 $up [ungated_flop $up]] \
      [lsearch -all -inline -not -exact -index 0 $up [ungated_flop $up]]]
    set tail [ungated_flop [lreverse $down]]
    set down [concat [lsearch -all -inline -not -exact -index 0 $down $tail] \
      [lsearch -all -inline -exact -index 0 $down $tail]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry [concat $up $down] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The synthesized netlist ties each scan output low; the tie cell goes with its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts $chain_report "chain $chain flops [llength $strip] first [[lindex $up 0 0] getName] last [[lindex $down end 0] getName]"
}
close $chain_report
global_connect

# repair and legalize
estimate_parasitics -placement
repair_design
puts "repair buffers joined to fences: [join_fences $block $netlist_cells]"
detailed_placement

estimate_parasitics -placement
repair_timing -setup
puts "timing buffers joined to fences: [join_fences $block $netlist_cells]"
detailed_placement
check_placement -verbose

# slow corner timing
estimate_parasitics -placement
set timing_report $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $timing_report
report_checks -path_delay min -group_path_count 3 >> $timing_report
report_wns >> $timing_report
report_tns >> $timing_report
report_design_area >> $timing_report
report_wns
report_tns
report_design_area

# path groups
# Every register and macro outside the fences belongs to the hub. The return multiplexer's
# fence holds gates only, so its paths count with the hub.
proc worst_slack {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return "none"
  }
  set path [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack]
  if {[llength $path] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

set hub_names {}
set slice_names [dict create]
set bank_names [dict create]
set other_macro_names {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp $bank_index_pattern $name -> index
    dict set bank_names $index $name
  } elseif {[[$inst getMaster] isBlock]} {
    lappend other_macro_names $name
  } elseif {$group ne "NULL" && [regexp {^slice_([0-9]+)$} [$group getName] -> index]} {
    dict lappend slice_names $index $name
  } else {
    lappend hub_names $name
  }
}
set hub_cells [get_cells $hub_names]
set slice_cells [get_cells [concat {*}[dict values $slice_names] [dict values $bank_names]]]
set bank_cells [get_cells [dict values $bank_names]]
set other_macros [get_cells $other_macro_names]
set macro_inputs [get_pins -of_objects $other_macros -filter "direction == input"]

set group_report [open $build_dir/path_groups.txt w]
puts $group_report "group worst_slack_ps"
foreach {label from to} [list \
  hub_registers $hub_cells $hub_cells \
  hub_to_bank $hub_cells $slice_cells \
  bank_to_hub $bank_cells $hub_cells \
  inside_slices $slice_cells $slice_cells \
  inputs [all_inputs] [concat $hub_cells $slice_cells $other_macros] \
  outputs [concat $hub_cells $slice_cells $other_macros] [all_outputs] \
  macro_inputs $hub_cells $macro_inputs \
  macro_outputs $other_macros [concat $hub_cells $other_macros]] {
  puts $group_report "$label [worst_slack $from $to]"
}
close $group_report

# bank paths
# Distances run from the hub point to the middle of each bank's pin edge. Request paths start in
# the hub and end in the bank's slice or macro, return paths start at the bank's read data and end
# in the hub, and merge paths run from the read data back into the same slice.
set bank_report [open $build_dir/bank_paths.txt w]
puts $bank_report [format "hub point %.1f %.1f um" [expr {$hub_x / 1e3}] [expr {$seam / 1e3}]]
puts $bank_report "bank orient pin_x pin_y distance_um request_slack_ps return_slack_ps merge_slack_ps"
dict for {index name} [lsort -stride 2 -integer -index 0 $bank_names] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($pin_x - $hub_x) + abs($pin_y - $seam)) / 1e3}]
  set bank [get_cells $name]
  set slice [get_cells [concat [dict get $slice_names $index] [list $name]]]
  puts $bank_report [format "%d %s %.1f %.1f %.1f %s %s %s" $index [$inst getOrient] [expr {$pin_x / 1e3}] \
    [expr {$pin_y / 1e3}] $distance [worst_slack $hub_cells $slice] [worst_slack $bank $hub_cells] \
    [worst_slack $bank $slice]]
}
close $bank_report

write_db $build_dir/place.odb
write_def $build_dir/place.def
