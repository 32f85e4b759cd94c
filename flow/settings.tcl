proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# run
set design pelmo_mmp
set threads [env_or PELMO_THREADS 4]
set build_dir [env_or PELMO_FLOW_DIR build/flow]
set netlist [env_or PELMO_NETLIST build/synth/pelmo_mmp.v]
set sdc_file [env_or PELMO_SDC build/synth/pelmo_mmp.sdc]
file mkdir $build_dir

# kit
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}
set site asap7sc7p5t
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
# Die height snaps to 0.54 um so that the 3:2 width stays on the 0.054 um site grid.
set utilization 0.52
set aspect 1.5
set die_step 0.54

# The outline was frozen at RTL freeze from the synthesized area at 52%. The floorplan still
# solves it from the netlist and stops if the two disagree, so an RTL change that moves the
# area shows at once.
set frozen_die_width 324.810
set frozen_die_height 216.540
set outline_given 0
# A level that takes the outline as given holds its starting utilization under this bound in
# place of the specification's 52% within one point (none when empty).
set utilization_bound {}
set core_margin 2.16
# Macro corners snap to 0.432 um in x (site and M5 track grid) and to 2.16 um in y (row and M4
# track grid), except where a macro stacks on another one.
set macro_grid_x 0.432
set macro_grid_y 2.16
set bank_master fakeram_256x128
set snapshot_master fakeram_256x64
set regfile_master fakeregfile_64x64
set bank_index_pattern {\[([0-9]+)\\?\]}
set staging_pattern {*stag*}
# Each channel holds the fences of the two slices that face it, about 6.2 um wide each at half
# fill, with the halos and a strip between them for buffers of the hub's nets.
set bank_channel 16.0
set snapshot_channel 10.0
set macro_halo 1.08
set macro_gap 4.32
set north_band 30.0
set tap_distance 25

# pins
set north_pin_layer M5
set south_pin_layer M5
set pin_width 0.024
set pin_length 0.5
set stream_pin_pitch 0.336
set exec_pin_pitch 0.48
set south_pin_pitch 1.2

# power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# Each M7 strap lies centred under the M9 strap of its net, so M7, M8 and M9 stack at every
# M8 crossing and no via pad on M7 grows beyond the strap's own width.
set strap_m7 {width 0.544 spacing 2.256 pitch 10.8 offset 2.528}
set strap_m8 {width 1.6 spacing 1.2 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 1.2 pitch 10.8 offset 2.0}
# The register files draw 6.4 W/mm2, over twice the core's mean, so their M4 bars get M5
# straps at 2.16 um in place of the core's 5.4 um.
set regfile_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.3}
set m6_cut_pitch 0.078
set top_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement and scan
set place_density 0.62
set slice_pattern {^u_bank_crossbar\.g_bank\[([0-9]+)\]\.u_bank\.}
set slice_fill 0.5
set return_pattern {^u_exec_pipeline\.return_slot\[}
set scan_chains 16
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set sync_patterns {*rst*sync* *reset_sync*sync_first* *reset_sync*sync_second*}
# Chain ends taken from flops that no clock gate drives (see the placement script).
set scan_ends_ungated 0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# repair
# Enable inputs whose fan-out, and registers whose D nets, timing repair leaves alone, and the
# setup margin of a repair on extracted wires ahead of the last hold repair (none when empty).
set hold_held_enables {}
set hold_held_registers {}
set extracted_setup_margin {}

# level
# A level's own settings file, named by the make level, changes values above; without one
# every stage runs as released.
set level_settings [env_or PELMO_LEVEL_SETTINGS ""]
if {$level_settings ne ""} {
  source $level_settings
}
