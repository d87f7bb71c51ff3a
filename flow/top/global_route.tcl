source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/centre_tap.tcl

read_db $build/8_1_repair.odb
read_corners
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $build/reports

# LEGALIZE
detailed_placement

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUST)
foreach layer $::env(TOP_LOW_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_LOW_LAYER_ADJUST)
}
global_route -verbose -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
  -congestion_report_file $reports/route_congestion_repair.rpt

# CENTRE TAP ON THE FINAL GLOBAL ROUTES
# These routes can put hops of the centre's chain on other layers than the
# first global route did (run r14: its zigzag stages 18 ps faster at SS), so
# the tap is balanced again, as in the repair stage.
estimate_parasitics -global_routing
global_route -start_incremental
set centre_stages [balance_centre_tap "route, final global route"]
join_fences
connect_supplies
detailed_placement
global_route -end_incremental
estimate_parasitics -placement

# ANTENNAS
# The kit's LEF has no antenna rules, so both find nothing today.
repair_antennas
check_antennas -report_file $reports/global_route_antennas.txt

# REPORTS
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/global_route_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
set summary [open $reports/global_route_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, global route, func)" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (FF, global route, func)" \
  [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]
puts $summary "centre tap: $centre_stages stages added on the final global routes"
close $summary

write_db $build/8_1_global_route.odb

# LEGALITY
# check_placement stops on a vector range check while the groups exist (the
# tile row holds no rows), so they are dropped once the database is written,
# having been checked, and nothing is written after.
set block [ord::get_db_block]
set outside 0
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
}
if {$outside > 0} {
  error "route: $outside cells outside their regions"
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
check_placement -verbose
puts "route: placement legal, every cell inside its region"
