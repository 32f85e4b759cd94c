source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set database [$block getDataBase]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]

# flop swap
# The scan flops have more pins than the plain ones, so each flop is rebuilt under its own name
# and its clock, data and output nets are joined again. Synchronizer stages stay plain flops
# because a scan path into them would cross from the reset pin's domain.
set swapped 0
set kept {}
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_flop_map $master_name]} {
    lappend unmapped "$name ($master_name)"
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$database findMaster [dict get $scan_flop_map $master_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $unmapped] > 0} {
  error "flops without a scan equivalent: [join [lrange $unmapped 0 19] {, }]"
}
if {[llength $kept] == 0} {
  error "no reset synchronizer flops found by $sync_patterns"
}
puts "scan swap: $swapped flops replaced, [llength $kept] kept out: [join $kept {, }]"

write_db $build_dir/scan.odb
