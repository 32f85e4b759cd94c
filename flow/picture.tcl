source [file join [file dirname [info script]] settings.tcl]

set def_file [env_or PELMO_PICTURE_DEF $build_dir/place.def]
set image [env_or PELMO_PICTURE $build_dir/place.png]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# supply nets hidden, since the rails and straps would cover the cells at this scale
set hidden {Nets/Power Nets/Ground}

set shown {}

# The cell view leaves out wires, fill, taps, fences and names, so that at a small size the
# macros, the hub's cells and the pin field still stand apart. Cells smaller than a pixel are
# skipped unless the detailed view is on.
set view [env_or PELMO_PICTURE_VIEW wires]
if {$view eq "cells"} {
  lappend hidden {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} \
    {Shape Types/Special Routing/Segments} {Shape Types/Special Routing/Vias} \
    {Instances/Physical/Fill cell} {Instances/Physical/Welltap} {Instances/Physical/Endcap} \
    {Misc/Regions} {Misc/Instances/Names}
  lappend shown {Misc/Detailed view}
} elseif {$view ne "wires"} {
  error "unknown picture view $view (wires or cells)"
}

set display_options {}
foreach control $hidden {
  lappend display_options -display_option [list $control false]
}
foreach control $shown {
  lappend display_options -display_option [list $control true]
}
set width [env_or PELMO_PICTURE_WIDTH ""]
if {$width ne ""} {
  set size [list -width $width]
} else {
  set size [list -resolution 0.25]
}
save_image {*}$size {*}$display_options $image
