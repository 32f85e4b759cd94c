# timing repair around held nets
# A level may hold some nets out of timing repair: the fan-out of an enable input up to its
# registers, and the D nets of the registers that it enables. The hold buffers of the data
# inputs that share those D pins then go on the data branch, off the enable's setup path.
# Setup repair is held off them too, since it also adds hold buffers where it slows a path.
proc held_nets {block} {
  set held [dict create]
  foreach port_name $::hold_held_enables {
    set front [list [[$block findBTerm $port_name] getNet]]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {$net eq "NULL" || [dict exists $held $net]} {
          continue
        }
        dict set held $net 1
        foreach term [$net getITerms] {
          set inst [$term getInst]
          if {![$term isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  foreach inst [$block getInsts] {
    foreach pattern $::hold_held_registers {
      if {[string match $pattern [$inst getName]]} {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          dict set held [$data getNet] 1
        }
      }
    }
  }
  return [dict keys $held]
}

proc repair_timing_held {args} {
  set held [held_nets [ord::get_db_block]]
  foreach net $held {
    $net setDoNotTouch 1
  }
  if {[llength $held] > 0} {
    puts "nets held out of timing repair: [llength $held]"
  }
  repair_timing {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
}
