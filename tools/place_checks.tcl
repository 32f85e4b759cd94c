check_run {placement power_grid clocked}
source flow/place.tcl

# unconstrained endpoints
# The reset synchronizer's first stage reads rst_n, which set_max_delay bounds without a clock,
# so the timer lists it as unconstrained. An end that only rst_n reaches is taken as bounded.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set unbounded {}
foreach line [split $report \n] {
  if {![string match "  *" $line]} {
    continue
  }
  set end [string trim $line]
  if {[string first / $end] < 0} {
    set object [get_ports $end]
  } else {
    set object [get_pins $end]
  }
  set starts [lsort -unique [lmap start [get_fanin -to $object -startpoints_only] {get_full_name $start}]]
  with_output_to_variable path {
    report_checks -from [get_ports rst_n] -to $object -path_delay max
  }
  if {$starts ne "rst_n" || ![string match "*max_delay*" $path]} {
    lappend unbounded $end
  }
}
if {[llength $unbounded] > 0} {
  error "[llength $unbounded] unconstrained endpoints, such as [lrange $unbounded 0 4]"
}
