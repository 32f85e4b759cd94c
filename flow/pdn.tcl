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
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run horizontally, so M6 joins the M9 straps by stacked vias through M7 and M8.
# The wider cut pitch keeps the V6 to V8 arrays within their spacing rules.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $top_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# macro pins
# The macros' supply pins are M4 bars across their width, joined from the M5 straps above.
define_pdn_grid -name macros -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

if {$standalone} {
  write_db $build_dir/pdn.odb
}
