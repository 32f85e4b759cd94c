source [file join [file dirname [info script]] settings.tcl]

set stage [env_or PELMO_CHECK_STAGE place]
set def_file [env_or PELMO_CHECK_DEF $build_dir/$stage.def]
set edit_script [env_or PELMO_CHECK_EDIT ""]

# targets of the specification
set target_utilization 0.52
set utilization_tolerance 0.01
set target_aspect 1.5
set target_chains 16
set target_top_signal M7
set target_supply {M8 M9}
set north_prefixes {quote_ exec_req_ exec_grant_ book_ trip_}
set south_ports {clk rst_n tick scan_en}
set macro_orientations {R0 R180 MX MY}

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {![file exists $def_file]} {
  result input 0 "$def_file is missing"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
if {$edit_script ne ""} {
  source $edit_script
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / 1e3}]
set die_height [expr {[$die dy] / 1e3}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] == 0} {
  result macros 0 "no macros in $def_file"
}

# outline
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - $target_aspect) < 0.005 && $die_width > $die_height}] \
  [format "die %.3f x %.3f um, aspect %.4f, long edge north" $die_width $die_height $aspect]

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
if {$stage eq "floorplan" && $utilization_bound ne ""} {
  result utilization [expr {$utilization <= $utilization_bound}] \
    [format "%.2f%% of the core, at most %.1f%% in the given outline" [expr {100 * $utilization}] [expr {100 * $utilization_bound}]]
} elseif {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core, target %.0f%% within one point" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "NOTE utilization           %.2f%% of the core after placement" [expr {100 * $utilization}]]
}

# macros
set bad_orientation {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {[lsearch -exact $macro_orientations $orient] < 0} {
    lappend bad_orientation "[$inst getName] $orient"
  }
  if {[[$inst getMaster] getName] eq $bank_master && [lsearch -exact {R0 MY} $orient] < 0} {
    lappend bad_orientation "[$inst getName] $orient (bank pins off the M4 tracks)"
  }
}
result macro_orientation [expr {[llength $bad_orientation] == 0}] \
  [expr {[llength $bad_orientation] ? [join $bad_orientation {, }] : "[llength $macros] macros in R0, R180, MX or MY"}]

# keep-outs
# Macros must lie in the core without overlap, and no cell may enter a macro's halo.
set halo [expr {round($macro_halo * 1000)}]
set keepout_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend keepout_faults "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {[$other getId] > [$inst getId]} {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend keepout_faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set placed_cells 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  incr placed_cells
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend keepout_faults "[$inst getName] in the halo of $name"
      break
    }
  }
}
result keep_outs [expr {[llength $keepout_faults] == 0}] \
  [expr {[llength $keepout_faults] ? "[llength $keepout_faults] faults, first [lindex $keepout_faults 0]" : "$placed_cells placed cells clear of the [format %.2f $macro_halo] um macro halos"}]

# pin edges and order
proc port_edge {port die} {
  set boxes [$port getBBox]
  if {[$boxes yMax] == [$die yMax]} {
    return north
  }
  if {[$boxes yMin] == [$die yMin]} {
    return south
  }
  if {[$boxes xMin] == [$die xMin]} {
    return west
  }
  if {[$boxes xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set edge_faults {}
set bus_positions [dict create]
set interface_spans [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [port_edge $port $die]
  set wanted south
  foreach prefix $north_prefixes {
    if {[string match $prefix* $name]} {
      set wanted north
      dict lappend interface_spans $prefix [expr {[[$port getBBox] xMin] / 1e3}]
    }
  }
  if {$edge ne $wanted} {
    lappend edge_faults "$name on the $edge edge"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set bus_positions $bus $bit [[$port getBBox] xMin]
  }
}
result pin_edges [expr {[llength $edge_faults] == 0}] \
  [expr {[llength $edge_faults] ? [join [lrange $edge_faults 0 4] {, }] : "data ports north, clock, reset, tick and scan south"}]

set order_faults {}
dict for {bus bits} $bus_positions {
  set previous -1
  foreach bit [lsort -integer [dict keys $bits]] {
    set x [dict get $bits $bit]
    if {$x <= $previous} {
      lappend order_faults "$bus\[$bit\]"
    }
    set previous $x
  }
}
set interface_order {}
foreach prefix $north_prefixes {
  if {[dict exists $interface_spans $prefix]} {
    set xs [lsort -real [dict get $interface_spans $prefix]]
    lappend interface_order [list $prefix [lindex $xs 0] [lindex $xs end]]
  }
}
for {set index 1} {$index < [llength $interface_order]} {incr index} {
  lassign [lindex $interface_order [expr {$index - 1}]] west_name west_start west_end
  lassign [lindex $interface_order $index] east_name east_start east_end
  if {$east_start <= $west_end} {
    lappend order_faults "$east_name* not east of $west_name*"
  }
}
set clock_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2e3}]
if {abs($clock_x - $die_width / 2) > $south_pin_pitch} {
  lappend order_faults [format "clk at %.3f um, not at the centre %.3f um" $clock_x [expr {$die_width / 2}]]
}
result pin_order [expr {[llength $order_faults] == 0}] \
  [expr {[llength $order_faults] ? [join [lrange $order_faults 0 4] {, }] : "[dict size $bus_positions] buses in bit order west to east, interfaces in order, clk at the centre"}]

# routing layers
proc layer_level {tech name} {
  return [[$tech findLayer $name] getRoutingLevel]
}
set layer_faults {}
set top_level [layer_level $tech $target_top_signal]
foreach range [list $signal_layers $clock_layers] {
  set upper [lindex [split $range -] end]
  if {[layer_level $tech $upper] > $top_level} {
    lappend layer_faults "flow routes signals up to $upper"
  }
}
if {[lsort $supply_layers] ne [lsort $target_supply]} {
  lappend layer_faults "flow supply layers $supply_layers"
}
set supply_pin_layers {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$port getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [[$box getTechLayer] getName]
        if {[lsearch -exact $target_supply [[$box getTechLayer] getName]] < 0} {
          lappend layer_faults "[$port getName] pin on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        lappend layer_faults "[$port getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
# the supply pins come with the power grid, after the floorplan
if {$stage ne "floorplan"} {
  foreach supply {VDD VSS} {
    set port [$block findBTerm $supply]
    if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
      lappend layer_faults "no $supply pins"
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {, }] : "signals M1 to $target_top_signal, supply [join $target_supply { and }], supply pins on [expr {[llength $supply_pin_layers] ? [join $supply_pin_layers { and }] : {none yet}}]"}]

# scan chains
# A chain is followed from scan_in[i] through buffers and inverters to the next scan input pin,
# and must close on scan_out[i] after visiting each of its flops once.
proc next_links {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage eq "place"} {
  set scan_flops [dict create]
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chain_faults {}
  set chains_closed 0
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
      set links [next_links $net]
      set flops [lsearch -all -inline -index 0 $links flop]
      set ports [lsearch -all -inline -index 0 $links port]
      if {[llength $flops] == 0 && [llength $ports] == 1} {
        set end [lindex $ports 0 1]
        if {$end eq "scan_out\[$chain\]"} {
          incr chains_closed
        } else {
          lappend chain_faults "chain $chain ends on $end"
        }
        break
      }
      if {[llength $flops] != 1} {
        lappend chain_faults "chain $chain forks or stops after $length flops ([llength $flops] scan inputs follow)"
        break
      }
      set flop [lindex $flops 0 1]
      set name [$flop getName]
      if {[dict get $scan_flops $name] != 0} {
        lappend chain_faults "chain $chain loops at $name"
        break
      }
      dict set scan_flops $name [expr {$chain + 1}]
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain stops at $name"
        break
      }
    }
    lappend lengths $length
  }
  set orphans 0
  dict for {name chain} $scan_flops {
    if {$chain == 0} {
      incr orphans
    }
  }
  if {$orphans > 0} {
    lappend chain_faults "$orphans scan flops on no chain"
  }
  if {$scan_chains != $target_chains} {
    lappend chain_faults "flow builds $scan_chains chains"
  }
  result scan_chains [expr {[llength $chain_faults] == 0 && $chains_closed == $target_chains}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {, }] : "$chains_closed chains closed, [dict size $scan_flops] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"}]
}

if {$failures > 0} {
  puts "floorplan check: $failures failed ($stage, $def_file)"
  exit 1
}
puts "floorplan check: all passed ($stage, $def_file)"
