# Fault for the floorplan check of a level that takes the outline as given: about 300 um2 of
# extra cells, which lifts the speed grade's starting utilization over its bound.
set master [[$block getDataBase] findMaster DFFHQNx3_ASAP7_75t_R]
set extra [expr {int(ceil(300.0 / ([$master getWidth] * [$master getHeight] / 1e6)))}]
for {set index 0} {$index < $extra} {incr index} {
  odb::dbInst_create $block $master grown_$index
}
