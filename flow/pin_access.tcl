source [file join [file dirname [info script]] settings.tcl]

set channel [env_or PELMO_CHANNEL $bank_channel]
set connected [env_or PELMO_TRIAL_BANKS west]
set trial_dir $build_dir/pin_access/[format "%.2f" $channel]_$connected
file mkdir $trial_dir

# trial netlist
# Each connected bank gets a slice of about the real one's size: a read register, two
# write sources merged by an AO22 on every data bit, and address and control registers.
proc write_slice {out bank} {
  set q ${bank}_read_qn
  for {set bit 0} {$bit < 128} {incr bit} {
    set next [expr {($bit + 1) % 128}]
    puts $out "  DFFHQNx1_ASAP7_75t_R ${bank}_read_$bit (.CLK(clk), .D(${bank}_rd\[$bit\]), .QN($q\[$bit\]));"
    puts $out "  DFFHQNx1_ASAP7_75t_R ${bank}_merge_a_$bit (.CLK(clk), .D($q\[$bit\]), .QN(${bank}_a\[$bit\]));"
    puts $out "  DFFHQNx1_ASAP7_75t_R ${bank}_merge_b_$bit (.CLK(clk), .D($q\[$next\]), .QN(${bank}_b\[$bit\]));"
    puts $out "  AO22x1_ASAP7_75t_R ${bank}_merge_$bit (.A1(${bank}_a\[$bit\]), .A2(${bank}_select), .B1(${bank}_b\[$bit\]), .B2(${bank}_keep), .Y(${bank}_wd\[$bit\]));"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    puts $out "  DFFHQNx1_ASAP7_75t_R ${bank}_addr_$bit (.CLK(clk), .D($q\[[expr {$bit + 8}]\]), .QN(${bank}_addr\[$bit\]));"
  }
  foreach {name bit} {ce 16 we 17 select 18 keep 19} {
    puts $out "  DFFHQNx1_ASAP7_75t_R ${bank}_${name}_reg (.CLK(clk), .D($q\[$bit\]), .QN(${bank}_$name));"
  }
  puts $out "  fakeram_256x128 $bank (.clk(clk), .ce_in(${bank}_ce), .we_in(${bank}_we), .addr_in(${bank}_addr), .wd_in(${bank}_wd), .rd_out(${bank}_rd));"
}

set out [open $trial_dir/bank_slice.v w]
puts $out "module bank_slice (input clk);"
foreach bank {west east} {
  foreach {bus width} {rd 128 wd 128 read_qn 128 a 128 b 128 addr 8} {
    puts $out "  wire \[[expr {$width - 1}]:0\] ${bank}_$bus;"
  }
  puts $out "  wire ${bank}_ce, ${bank}_we, ${bank}_select, ${bank}_keep;"
}
write_slice $out west
if {$connected eq "both"} {
  write_slice $out east
} else {
  puts $out "  fakeram_256x128 east ();"
}
puts $out "endmodule"
close $out

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_verilog $trial_dir/bank_slice.v
link_design bank_slice

# outline: the mirrored bank, its channel and the partner bank, one bank high
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set bank_width 16.72
set bank_height 84.0
set partner_x [snap_up [expr {$core_margin + $bank_width + $channel}] $macro_grid_x]
set core_width [snap_up [expr {$partner_x + $bank_width - $core_margin}] $site_width]
set core_height [snap_up [expr {$bank_height + 2 * $macro_grid_y}] $macro_grid_y]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set bank_y [expr {$core_margin + $macro_grid_y}]
place_macro -macro_name west -location [list $core_margin $bank_y] -orientation MY
place_macro -macro_name east -location [list $partner_x $bank_y] -orientation R0

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

source [file join [file dirname [info script]] pdn.tcl]

set clock_x [expr {0.012 + round(($core_margin + $bank_width + $channel / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $south_pin_layer -location [list $clock_x 0] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary

# place and route
set_thread_count $threads
set_routing_layers -signal $signal_layers
global_placement -density 0.7 -skip_io
detailed_placement
check_placement -verbose
global_route -congestion_report_file $trial_dir/congestion.rpt -verbose
detailed_route -output_drc $trial_dir/drc.rpt -verbose 0

set slice_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set slice_area [expr {$slice_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set violations [detailed_route_num_drvs]
puts [format "pin access trial: channel %.2f um, banks %s, slice cells %.1f um2, violations %d" \
  $channel $connected $slice_area $violations]
write_db $trial_dir/routed.odb
write_def $trial_dir/routed.def
