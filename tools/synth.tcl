lassign $argv out_dir num_banks threads file_list sdc

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set_thread_count $threads

# slow corner, three thresholds, macros last
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cell choice
# Every flop must have a scan twin (SDFH) for the swap after the floorplan, and clock gates
# come only from the clock_gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers as written, so that equivalence pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
read_rtl -top pelmo_mmp -parameter NUM_BANKS=$num_banks $files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/pelmo_mmp.v
write_register_record $out_dir/registers.tsv

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

set registers [all_registers]
set macros [get_cells -filter "is_macro"]
set flops [delete_from_list $registers $macros]
report_checks -from [all_inputs] -to $flops > $out_dir/path_input.txt
report_checks -from $flops -to [all_outputs] > $out_dir/path_output.txt
report_checks -from $flops -to $flops > $out_dir/path_register.txt
report_checks -from $macros > $out_dir/path_macro_out.txt
report_checks -to $macros > $out_dir/path_macro_in.txt

# threshold mix
set counts {L 0 R 0 SL 0}
set standard 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
    incr standard
  }
}
set report [open $out_dir/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $standard}]]
}
close $report

# the specification's limit on SLVT cells
set share [expr {100.0 * [dict get $counts SL] / $standard}]
if {$share > 35.0} {
  error [format "SLVT cells are %.1f%% of the netlist, over 35%%" $share]
}
