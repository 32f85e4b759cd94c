# floorplan
# The outline and pins are those of Release 1.3, taken as given and not solved again from the
# repaired netlist, whose few added registers could round to another die.
set outline_given 1
set utilization_bound 0.53
