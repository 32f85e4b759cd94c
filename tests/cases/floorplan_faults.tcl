# Faults for the floorplan check, applied to a good placed design after it is read.
# The check must report each of them: a bank turned by 90 degrees, two data bits swapped,
# a data pin on the south edge, a cell in a macro halo and a broken scan chain.

proc move_pin {block name dx dy} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    set turned $inst
    break
  }
}

set low [[lindex [[$block findBTerm {quote_tdata[0]}] getBPins] 0] getBBox]
set high [[lindex [[$block findBTerm {quote_tdata[1]}] getBPins] 0] getBBox]
set step [expr {[$high xMin] - [$low xMin]}]
move_pin $block {quote_tdata[0]} $step 0
move_pin $block {quote_tdata[1]} [expr {-$step}] 0

set grant [[lindex [[$block findBTerm exec_grant_valid] getBPins] 0] getBBox]
move_pin $block exec_grant_valid 0 [expr {[[$block getDieArea] yMin] - [$grant yMin]}]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$turned getBBox]
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}

set link [[[$block findBTerm {scan_in[3]}] getNet] getITerms]
foreach iterm $link {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
