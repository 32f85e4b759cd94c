source [file join [file dirname [info script]] settings.tcl]

set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  read_db $build_dir/scan.odb
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so every via above M6 gets
# an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $top_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# register files
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width [dict get $regfile_strap_m5 width] \
  -spacing [dict get $regfile_strap_m5 spacing] -pitch [dict get $regfile_strap_m5 pitch] \
  -offset [dict get $regfile_strap_m5 offset]
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# other macros
# The macros' supply pins are M4 bars across their width, joined from the M5 straps above.
define_pdn_grid -name macros -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

if {$standalone} {
  write_db $build_dir/pdn.odb
}
