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
