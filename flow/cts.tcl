source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $build_dir/place.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $sdc_file
set block [ord::get_db_block]

set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set placed_cells [cell_names $block]

proc latency {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

# dead drivers
# Scan stitching leaves the tie buffers that drove the scan outputs in the synthesized netlist,
# on nets that still carry the ports' names. Written to DEF and read back, such a net joins its
# port, and the tie then drives the chain's last flop output. Buffers, inverters and ties that
# drive nothing are therefore removed, the ties behind them in a second pass.
set removed 1
while {$removed > 0} {
  set dead {}
  foreach net [$block getNets] {
    set terms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength $terms] != 1} {
      continue
    }
    set driver [[lindex $terms 0] getInst]
    if {[[lindex $terms 0] isOutputSignal] && [regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      lappend dead $driver $net
    }
  }
  foreach {driver net} $dead {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set removed [expr {[llength $dead] / 2}]
  puts "dead drivers removed: $removed"
}

# port buffers
# Every port that switches meets a buffer of its own, so that the neighbour sees one known load
# and drive. Inputs under case analysis (scan_en) are passed over by this command.
buffer_ports

# macro clock pins
# The macros leave the flop tree, which would balance them with the flops, and get an early
# tree of their own once the flop tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isClocked] && [$term getNet] ne "NULL"} {
      lappend macro_clocks [list [$inst getName] [[$term getMTerm] getName]]
      $term disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# flop tree
# LVT buffers only, so that the SLVT share stays with the data paths. The slew aim is the
# sign-off limit at the typical corner, met here at the slow one. The router's own options for
# the skew and slew limits come from the tool folder. Without a bound on the span of a leaf
# cluster, the leaf of the crossbar's walk register spread its five flops over the die and
# their clock pins came to 78 ps of slew at the typical corner.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 40
set clock_slew 60
set clock_tree_options {}
set repair_design_options {}
if {[info exists ::env(PELMO_LAYOUT_OPTIONS)]} {
  source $::env(PELMO_LAYOUT_OPTIONS)
}
set cluster_diameter 40
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -sink_clustering_max_diameter $cluster_diameter {*}$clock_tree_options
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# macro tree
# The macro clock pins hang on a tree of their own, fed from the clock port beside the flop
# tree's root. Delay cells ahead of its root then put the pins the planned offset ahead of the
# flop mean at the slow corner, one more while the mean lies over half a cell's delay (9 ps)
# beyond the offset.
set macro_clock_offset 60
set macro_delay_cell BUFx4f_ASAP7_75t_L
set database [$block getDataBase]
set root_net [[$block findBTerm clk] getNet]
set root_driver [lindex [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}] 0]
lassign [$root_driver getLocation] root_x root_y
set macro_root [odb::dbInst_create $block [$database findMaster $clock_root_cell] macro_clock_root]
$macro_root setLocation $root_x $root_y
$macro_root setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_root findITerm Y] connect $macro_net
[$macro_root findITerm A] connect $root_net
foreach entry $macro_clocks {
  lassign $entry name pin_name
  [[$block findInst $name] findITerm $pin_name] connect $macro_net
}
clock_tree_synthesis -clk_nets macro_clock -root_buf $clock_root_cell -buf_list $clock_cells \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc macro_offsets {macro_clocks corner} {
  set mean [mean_clock_arrival clk $corner]
  return [lmap entry $macro_clocks {expr {[latency [get_pins [join $entry /]] $corner] - $mean}}]
}
set offsets [macro_offsets $macro_clocks slow]
puts [format "macro tree alone: offsets %.1f to %.1f ps at slow" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

set delay_master [$database findMaster $macro_delay_cell]
set delays 0
while {[tcl::mathop::+ {*}$offsets] / [llength $offsets] < -$macro_clock_offset - 9 && $delays < 12} {
  incr delays
  set delay [odb::dbInst_create $block $delay_master macro_clock_delay_$delays]
  $delay setLocation $root_x [expr {$root_y + 2160 * $delays}]
  $delay setPlacementStatus PLACED
  set link [odb::dbNet_create $block macro_clock_link_$delays]
  $link setSigType CLOCK
  set input [$macro_root findITerm A]
  set upstream [$input getNet]
  $input disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $link
  $input connect $link
  estimate_parasitics -placement
  set offsets [macro_offsets $macro_clocks slow]
}
puts [format "macro tree with %d delay cells: offsets %.1f to %.1f ps at slow" $delays \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
set macro_report [open $build_dir/cts_macros.txt w]
puts $macro_report "macro pin offset_ps"
foreach entry $macro_clocks offset $offsets {
  puts $macro_report [format "%s %s %.1f" {*}$entry $offset]
}
close $macro_report
global_connect

# constraints again
# The port budgets count from the propagated mean arrival once the tree is built.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
puts "tree cells joined to fences: [join_fences $block $placed_cells]"
detailed_placement
estimate_parasitics -placement
# The timer gives a net under case analysis no real slew (109 ps at the slow corner on a scan
# enable pin that reads 486 ps without it), so scan_en is freed for design repair alone.
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_design_options
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cts_setup_margin 10
set hold_margin 5
repair_timing_held -setup -setup_margin $cts_setup_margin
repair_timing_held -hold -hold_margin $hold_margin
puts "repair cells joined to fences: [join_fences $block $placed_cells]"
detailed_placement
check_placement -verbose

# reports
# Flops are the register clock pins that sign-off counts for the mean, without macros and
# clock gates. Port registers are the flops that a port reaches or that reach a port.
set macro_cells [dict create]
foreach entry $macro_clocks {
  dict set macro_cells [string map {\\ ""} [lindex $entry 0]] 1
}
set flop_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![dict exists $macro_cells $name] && ![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    dict set flop_pins $name $pin
  }
}
set port_cells [concat \
  [get_fanout -from [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "rst_n" ? [continue] : $port}}] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_pins [dict create]
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {[dict exists $flop_pins $name]} {
    dict set port_pins $name [dict get $flop_pins $name]
  }
}
set flop_pins [dict values $flop_pins]
set port_pins [dict values $port_pins]

estimate_parasitics -placement
set clock_report [open $build_dir/cts_clock.txt w]
puts $clock_report "corner flops mean_ps min_ps max_ps skew_ps port_registers port_spread_ps macro_offset_min_ps macro_offset_max_ps"
foreach corner {slow fast} {
  set times [lmap pin $flop_pins {latency $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_spread [tcl::mathfunc::max {*}[lmap pin $port_pins {expr {abs([latency $pin $corner] - $mean)}}]]
  set offsets [lmap entry $macro_clocks {expr {[latency [get_pins [join $entry /]] $corner] - $mean}}]
  puts $clock_report [format "%s %d %.1f %.1f %.1f %.1f %d %.1f %.1f %.1f" $corner [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $port_pins] $port_spread \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $clock_report

set timing_report $build_dir/cts_timing.rpt
report_clock_skew > $timing_report
report_clock_latency >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_tns -min >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area

write_db $build_dir/cts.odb
