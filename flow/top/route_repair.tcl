source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/centre_tap.tcl

read_db $build/7_cts.odb
read_corners
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUST)
foreach layer $::env(TOP_LOW_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_LOW_LAYER_ADJUST)
}
file delete -force $reports/route_congestion.rpt
global_route -verbose -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
  -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: before repair, setup WNS %.1f ps (SS, func), hold WNS %.1f ps (FF, func)" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

# CENTRE TAP ON ROUTED PARASITICS
# The new buffers are routed incrementally and legalized with the repair
# buffers in the next stage. A second full route in this session left nets
# without routes, and the estimator keeps database edits as invalid
# parasitics until a placement estimate, which repair then stops on (EST-0104).
global_route -start_incremental
balance_centre_tap route
puts "route: [join_fences] centre tap buffers joined their fences"
puts "route: [connect_supplies] centre tap buffers connected to their supplies"
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
puts [format "route: centre tap balanced, setup WNS %.1f ps (SS, func), hold WNS %.1f ps (FF, func)" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

# REPAIR ON ROUTED PARASITICS
# Setup on the functional constraints, hold on the flow's own with test_mode
# and scan_en free, as in placement.
# dont_touch on the clamps stops the resizer from buffering their enable nets
# (RSZ-3006), so they are free while repair runs.
unset_dont_touch [get_cells $::env(TOP_CLAMP_CELLS)]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# test_mode is held in every sign-off mode. Free here, it meets the clock at
# the ring clock mux, whose gating checks would take hundreds of hold buffers.
set_false_path -hold -from [get_ports test_mode]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN)
puts "route: [restore_clamps] clamps back to their own cells"
set clamps [get_cells $::env(TOP_CLAMP_CELLS)]
if {[llength $clamps] != 4688} {
  error "[llength $clamps] clamps after repair, 4688 expected"
}
set_dont_touch $clamps
puts "route: [join_fences] repair buffers joined their fences"
puts "route: [connect_supplies] repair buffers connected to their supplies"
write_db $build/8_1_repair.odb
