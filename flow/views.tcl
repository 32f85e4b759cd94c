source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since with several loaded every view takes the slow corner's
# clock-to-output and hides hold at the next level.
set corner [env_or PELMO_CORNER slow]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner"
}
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[dict get $corner_tags $corner]_] $lib]
}
read_spef $build_dir/pelmo_mmp.spef

# The view is written without the neighbour's driving cell, which would otherwise count into
# every input arc.
set source [open $sdc_file]
set constraints [split [read $source] \n]
close $source
set view_sdc $view_dir/func_$corner.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -glob $constraints {set_driving_cell *}] \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pelmo_mmp_$corner $view_dir/pelmo_mmp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pelmo_mmp.lef
}
