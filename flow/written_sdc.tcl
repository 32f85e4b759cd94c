source [file join [file dirname [info script]] settings.tcl]

# A mode's constraints are read on the final database with its extracted wires, so that each
# port budget is resolved against the register whose arrival is nearest the mean, as sign-off
# finds it, and written out with every reference resolved. One mode a session, since a second
# SDC would add to the first.
read_db $build_dir/final.odb
source [file join [file dirname [info script]] corners.tcl]
read_spef $build_dir/pelmo_mmp.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc $::env(PELMO_WRITTEN_SDC)

# One register serves both corners here, where sign-off takes the nearest at each, so the
# written budgets differ from sign-off's by the register's distance from each corner's mean.
set reference [lindex [at_mean_arrival clk] 3]
foreach corner {slow fast} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $reference
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $reference] ($corner)"
  }
  puts [format "reference register %s: %+.1f ps from the mean arrival at %s" [get_full_name $reference] \
    [expr {($early + $late) / 2 - [mean_clock_arrival clk $corner]}] $corner]
}
