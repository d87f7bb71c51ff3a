source [file dirname [info script]]/setup.tcl

read_db $build/6_3_trees.odb
read_corners
top_timing_setup $::env(TOP_SDC_FUNC)
set block [ord::get_db_block]

# REPAIR
# Setup is repaired on the functional constraints, hold on the flow's own,
# which leave test_mode and scan_en free, so that shift paths get hold repair.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
read_sdc $::env(TOP_SDC)
# test_mode is held in every sign-off mode. Free here, it meets the clock at
# the ring clock mux, whose gating checks would take hundreds of hold buffers.
set_false_path -hold -from [get_ports test_mode]
# The tiles' clk pins lead the top's registers only once the tree is built. With
# ideal clocks a tile's arcs count from its pin, so its outputs read up to 44 ps
# early at FF and 4,067 lane outputs took 7,709 buffers (run r19's first
# placement). Paths into and out of the tiles get their hold repair on the tree.
set tiles [get_cells u_tile_*]
set_false_path -hold -from $tiles
set_false_path -hold -to [get_pins -of_objects $tiles -filter "direction == input"]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

# CLAMPS
puts "place: [restore_clamps] clamps back to their own cells"
set clamps [get_cells $::env(TOP_CLAMP_CELLS)]
if {[llength $clamps] != 4688} {
  error "[llength $clamps] clamps after repair, 4688 expected"
}
set_dont_touch $clamps

# DETAILED PLACEMENT
puts "place: [join_fences] new cells joined their fences"
puts "place: [connect_supplies] new cells connected to their supplies"
detailed_placement
optimize_mirroring

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUST)
foreach layer $::env(TOP_LOW_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_LOW_LAYER_ADJUST)
}
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# REPORTS
# Setup is read at SS and hold at FF.
set reports $build/reports
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Utilization of the strip: cells over the rows above the tile row.
set strip_bottom [[lindex [[$block findRegion clamps_0] getBoundaries] 0] yMin]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set cells 0
set cell_area 0
set strip_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
    set strip_area [expr {$strip_area + $area}]
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "cells %d (%.0f um2), without taps" $cells [expr {$cell_area / $dbu2}]]
puts $summary [format "strip utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $strip_area / $row_area}] \
  [expr {$strip_area / $dbu2}] [expr {$row_area / $dbu2}]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, global route)" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (FF, global route)" \
  [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]

# Sign-off's func mode holds test_mode and scan_en at 0.
read_sdc $::env(TOP_SDC_FUNC)
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_setup_func.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_func.rpt
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, global route, func)" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (FF, global route, func)" \
  [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]
close $summary

write_db $build/6_place.tmp.odb
