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

global_placement -timing_driven -density $place_density -skip_io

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

set chain_report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $scan_flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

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

# bank paths
# Distances run from the hub point, at the hub's centre on the seam between the bank rows, to the
# middle of each bank's pin edge. Request paths end on a bank's inputs, and return paths pass its
# read data outputs.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp $bank_index_pattern [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
set hub_x0 [[$block getDieArea] xMin]
set hub_x1 [[$block getDieArea] xMax]
set seam [[$block getDieArea] yMax]
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  if {[$box xMax] <= $die_centre} {
    set hub_x0 [expr {max($hub_x0, [$box xMax])}]
  } else {
    set hub_x1 [expr {min($hub_x1, [$box xMin])}]
  }
  set seam [expr {min($seam, [$box yMax])}]
}
set hub_x [expr {($hub_x0 + $hub_x1) / 2}]
set bank_report [open $build_dir/bank_paths.txt w]
puts $bank_report [format "hub point %.1f %.1f um" [expr {$hub_x / 1e3}] [expr {$seam / 1e3}]]
puts $bank_report "bank orient pin_x pin_y distance_um request_slack_ps return_slack_ps"
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($pin_x - $hub_x) + abs($pin_y - $seam)) / 1e3}]
  set cell [get_cells [$inst getName]]
  set request [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] -path_delay max]
  set return [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max]
  puts $bank_report [format "%d %s %.1f %.1f %.1f %.1f %.1f" $index [$inst getOrient] [expr {$pin_x / 1e3}] \
    [expr {$pin_y / 1e3}] $distance [get_property $request slack] [get_property $return slack]]
}
close $bank_report

write_db $build_dir/place.odb
write_def $build_dir/place.def
