source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as at sign-off: setup at the slow corner and hold at the fast one.
set corner [env_or PELMO_CORNER slow]
set mode [env_or PELMO_MODE func]
set report_dir [env_or PELMO_REPORT_DIR $build_dir]
set corner_checks {slow {SS max setup} fast {FF min hold}}
if {![dict exists $corner_checks $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_checks $corner] corner_tag path_delay check
file mkdir $report_dir

read_db $build_dir/final.odb
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}

# The parasitics are read ahead of the constraints, so that the port budgets find their
# reference register on extracted wires, and again after them, because a port load that is set
# after the parasitics is timed wrongly until they are read anew.
read_spef $build_dir/pelmo_mmp.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/pelmo_mmp.spef
set_thread_count $threads
set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]
set budget [at_mean_arrival clk]
set reference [expr {[llength $budget] > 2 ? [get_full_name [lindex $budget end]] : "none"}]

proc worst_paths {count args} {
  set paths [find_timing_paths {*}$args -path_delay $::path_delay -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  return [lrange $paths 0 [expr {$count - 1}]]
}

proc pin_point {pin} {
  if {[get_property $pin is_port]} {
    set term [sta::sta_to_db_port $pin]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Wire delay is the sum of the arcs that end at an input pin or an output port, and the span
# is the Manhattan length of those arcs, pin to pin.
proc path_detail {path} {
  set previous {}
  set wire 0.0
  set span 0.0
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set location [pin_point $pin]
    if {[llength $previous] > 0} {
      lassign $previous last_arrival last_location
      set is_load [expr {[get_property $pin is_port] || [get_property $pin direction] eq "input"}]
      if {$is_load} {
        set wire [expr {$wire + $arrival - $last_arrival}]
        set span [expr {$span + abs([lindex $location 0] - [lindex $last_location 0]) \
          + abs([lindex $location 1] - [lindex $last_location 1])}]
      } else {
        incr stages
      }
    } else {
      set start_arrival $arrival
    }
    set previous [list $arrival $location]
  }
  set start [get_property $path startpoint]
  set launch "-"
  if {![get_property $start is_port]} {
    set clock_pin [get_pins -of_objects [$start instance] -filter is_register_clock]
    set launch [format %.1f [get_property [lindex $clock_pin 0] arrival_${::path_delay}_rise]]
  }
  set capture [expr {[$path target_clk_delay] * 1e12}]
  return [format "%s %s %.1f %s %.1f %.1f %.1f %d %.1f %.1f" [get_full_name $start] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $launch \
    $start_arrival [expr {$arrival - $start_arrival}] $wire $stages [expr {$span / $::units}] \
    $capture]
}

# registers and macros by fence
set slice_pattern {^slice_([0-9]+)$}
set return_fence return_mux
set slice_names [dict create]
set hub_names {}
set banks [dict create]
set bank_pattern [env_or PELMO_BANK_PATTERN *]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set group [$inst getGroup]
  if {$master eq $bank_master} {
    if {[string match $bank_pattern $name] && [regexp $bank_index_pattern $name -> index]} {
      dict set banks $index $inst
    }
  } elseif {[[$inst getMaster] isBlock] || ![regexp {^(SDFH|DFF|ICG)} $master]} {
    continue
  } elseif {$group ne "NULL" && [regexp $slice_pattern [$group getName] -> index]} {
    dict lappend slice_names $index $name
  } else {
    lappend hub_names $name
  }
}
if {[dict size $banks] == 0} {
  error "no $bank_master instance matches the bank pattern $bank_pattern"
}
set hub_cells [get_cells $hub_names]

# Scan inputs are left out as path ends, because the chains hop between hub and fences wherever
# stitching by location led them, and such a hop is no request or return path.
proc data_inputs {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}
set hub_inputs [data_inputs $hub_cells]

# crossbar point, the middle of the return multiplexer's fence
set return_group [$block findGroup $return_fence]
if {$return_group eq "NULL"} {
  error "no fence group $return_fence"
}
set fence_box [lindex [[$return_group getRegion] getBoundaries] 0]
set hub_x [expr {([$fence_box xMin] + [$fence_box xMax]) / 2.0}]
set hub_y [expr {([$fence_box yMin] + [$fence_box yMax]) / 2.0}]

# bank paths
# Request paths start at a hub register and end in the bank's fence or at its macro. Return
# paths start at the macro and end at a hub register, and merge paths start at the macro and end
# in its own fence or at the macro itself. The distance runs along x and y from the crossbar
# point to the middle of the macro's signal pins.
set missing {}
if {$mode eq "func"} {
  set table [open $report_dir/bank_paths_$corner.txt w]
  set detail [open $report_dir/bank_paths_$corner.paths w]
  set full [open $report_dir/bank_paths_$corner.rpt w]
  puts $table [format "crossbar point %.3f %.3f um, middle of fence %s" [expr {$hub_x / $units}] \
    [expr {$hub_y / $units}] $return_fence]
  puts $table "corner $corner_tag, $check, mode $mode, port budgets from $reference"
  puts $table "bank orient pin_x pin_y distance_um request_slack_ps return_slack_ps merge_slack_ps"
  puts $detail [concat "bank group start end slack_ps launch_clock_ps start_arrival_ps" \
    "data_delay_ps wire_delay_ps stages span_um capture_clock_ps"]
  foreach index [lsort -integer [dict keys $banks]] {
    set macro [dict get $banks $index]
    if {![dict exists $slice_names $index]} {
      lappend missing "bank $index without registers in a fence slice_$index"
      continue
    }
    set xs {}
    set ys {}
    foreach term [$macro getITerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set distance [expr {(abs($pin_x - $hub_x) + abs($pin_y - $hub_y)) / $units}]

    set bank_cell [get_cells [$macro getName]]
    set slice_cells [get_cells [concat [dict get $slice_names $index] [list [$macro getName]]]]
    set slice_inputs [data_inputs $slice_cells]
    set slacks {}
    foreach {label from to} [list request $hub_cells $slice_inputs return $bank_cell $hub_inputs \
                               merge $bank_cell $slice_inputs] {
      set path [lindex [worst_paths 1 -from $from -to $to] 0]
      if {$path eq ""} {
        lappend missing "bank $index $label"
        lappend slacks none
        continue
      }
      lappend slacks [format %.1f [get_property $path slack]]
      puts $detail "$index $label [path_detail $path]"
      with_output_to_variable text {
        report_checks -path_delay $path_delay -through [get_property $path startpoint] \
          -to [get_property $path endpoint] -format full_clock_expanded
      }
      puts $full "bank $index $label\n$text"
    }
    puts $table [format "%d %s %.1f %.1f %.1f %s" $index [$macro getOrient] \
      [expr {$pin_x / $units}] [expr {$pin_y / $units}] $distance [join $slacks " "]]
  }
  close $table
  close $detail
  close $full
}

# worst paths and their classes
# The first rule that matches gives the class. The issue stage of the execution pipeline is
# where its hazard checks against the later stages end.
set issue_stage [lmap name {stage_valid issue_request read_pointer buffer_count u_issue_gate} {
  string cat u_exec_pipeline. $name
}]
set class_rules [list \
  scan "starts at scan_in* or scan_en, ends at scan_out*, or ends at the SI or SE pin of a scan\
    flop or clock gate" \
  port "starts at an input port or ends at an output port" \
  macro "starts or ends at a pin of a macro" \
  {bank slice} "starts and ends at registers of one slice_* fence" \
  {return multiplexer} "passes a cell of the $return_fence fence" \
  {protection forwarding} "starts or ends at an instance named u_protection.*, or ends at one named\
    [join [lmap name $issue_stage {string cat $name *}] {, }]" \
  scheduler "starts or ends at an instance named u_commit_scheduler.*" \
  other "any other path"]

proc fence_of {instance} {
  set group [[sta::sta_to_db_inst $instance] getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {($start_port && ([string match scan_in* $start_name] || $start_name eq "scan_en"))
      || ($end_port && [string match scan_out* $end_name])
      || (!$end_port && [get_property $end lib_pin_name] in {SI SE}
          && [regexp {^(SDFH|ICG)} [get_property [$end instance] ref_name]])} {
    return scan
  }
  if {$start_port || $end_port} {
    return port
  }
  set start_cell [$start instance]
  set end_cell [$end instance]
  # The timer's is_macro property is 0 on the SRAMs here, so the database's master decides.
  foreach cell [list $start_cell $end_cell] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      return macro
    }
  }
  set start_fence [fence_of $start_cell]
  if {[regexp $::slice_pattern $start_fence] && $start_fence eq [fence_of $end_cell]} {
    return "bank slice"
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [fence_of [$pin instance]] eq $::return_fence} {
      return "return multiplexer"
    }
  }
  set launching [get_full_name $start_cell]
  set capturing [get_full_name $end_cell]
  foreach {class start_prefixes end_prefixes} [list \
    {protection forwarding} {u_protection.} [concat u_protection. $::issue_stage] \
    scheduler {u_commit_scheduler.} {u_commit_scheduler.}] {
    foreach prefix $start_prefixes {
      if {[string first $prefix $launching] == 0} {
        return $class
      }
    }
    foreach prefix $end_prefixes {
      if {[string first $prefix $capturing] == 0} {
        return $class
      }
    }
  }
  return other
}

set worst [worst_paths 5]
set listing [open $report_dir/worst_paths_${mode}_$corner.txt w]
puts $listing "five worst $check paths, mode $mode ($sdc_file), corner $corner_tag,\
  port budgets from $reference"
puts $listing "class rules, first match:"
foreach {class rule} $class_rules {
  puts $listing "  $class: $rule"
}
puts $listing "rank slack_ps class start end"
set rank 0
foreach path $worst {
  incr rank
  puts $listing [format "%d %.1f {%s} %s %s" $rank [get_property $path slack] [path_class $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$rank < 5} {
  lappend missing "$rank worst $check paths in mode $mode"
}
close $listing

if {[llength $missing] > 0} {
  error "bank report incomplete: [join $missing {, }]"
}
