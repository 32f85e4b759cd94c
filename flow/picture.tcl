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
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
