source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_retry.tcl

read_db $build/8_eco.odb
read_corners
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# PARASITICS
# Extraction drops the router's patches, so it runs in a session of its own.
set script [open $build/8_4_extract.tcl w]
puts $script "read_db $build/8_eco.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules"
puts $script "write_spef $build/8_4_hold.spef"
close $script
exec openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) $build/8_4_extract.tcl >@ stdout 2>@ stderr
file delete -force vlsu_top.totCap
read_spef -corner ss $build/8_4_hold.spef
read_spef -corner ff $build/8_4_hold.spef

proc hold_constraints {} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -hold -from [get_ports test_mode]
}

proc setup_constraints {} {
  read_sdc $::env(TOP_SDC_FUNC)
  set_propagated_clock [all_clocks]
}

setup_constraints
set setup_before [sta::worst_slack -corner ss -max]
hold_constraints
set hold_before [sta::worst_slack -min]
set ends_before [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
puts [format "hold: before, setup WNS %.1f ps (SS, func), hold WNS %.1f ps at %d endpoints, extracted" \
  $setup_before $hold_before $ends_before]

# ROUTING STATE
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUST)
foreach layer $::env(TOP_LOW_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_LOW_LAYER_ADJUST)
}
global_route -start_incremental
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# HOLD BUFFERS
# Every other net is extracted here, so the margin covers the new nets alone.
# Run r17's ECO buffers, placed against a 3 ps margin on estimated wires, came
# out up to 4.3 ps short once routed.
# The port nets keep their routes, as in the ECO.
hold_constraints
unset_dont_touch [get_cells $::env(TOP_CLAMP_CELLS)]
puts "hold: [hold_port_nets 1] port nets held"
repair_timing -hold -hold_margin $::env(TOP_HOLD_TOUCH_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN)
hold_port_nets 0
puts "hold: [restore_clamps] clamps back to their own cells"
set clamps [get_cells $::env(TOP_CLAMP_CELLS)]
if {[llength $clamps] != 4688} {
  error "[llength $clamps] clamps after repair, 4688 expected"
}
set_dont_touch $clamps
puts "hold: [join_fences] hold buffers joined their fences"
puts "hold: [connect_supplies] hold buffers connected to their supplies"
set hold_after [sta::worst_slack -min]
setup_constraints
set setup_after [sta::worst_slack -corner ss -max]
puts [format "hold: after repair, setup WNS %.1f ps (SS, func), hold WNS %.1f ps, new nets unextracted" \
  $setup_after $hold_after]

# LEGALIZE
# Only new and resized cells move, so that every other cell keeps its wires.
proc kept_in_place {inst original} {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    return 0
  }
  lassign [dict get $original $name] master location orient
  return [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location \
    && [$inst getOrient] eq $orient}]
}

set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [kept_in_place $inst $original]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $original]}]
puts "hold: $added cells added, $locked cells locked while the new cells were legalized"

# ROUTE
set touched 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {[kept_in_place $inst $original]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "hold: wires of $touched nets removed for routing"
global_route -end_incremental
# With nothing added or moved, the ECO's route and its extraction stand.
set rerouted [expr {$added > 0 || $touched > 0}]
if {$rerouted} {
  set freed [free_noted_nets hold]
  puts "hold: [llength $freed] more nets routed again for pin access"
  route_or_note hold $reports/hold_route_drc.rpt
  check_antennas -report_file $reports/hold_route_antennas.txt
  if {![design_is_routed]} {
    error "hold: some nets are not routed"
  }
  set markers 0
  if {[file exists $reports/hold_route_drc.rpt]} {
    set file [open $reports/hold_route_drc.rpt]
    set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
  }
  puts "hold: $markers router markers after the route"
  write_db $build/8_hold.tmp.odb

  # EXTRACTION OF THE NEW ROUTE
  set script [open $build/8_4_extract_routed.tcl w]
  puts $script "read_db $build/8_hold.tmp.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules"
  puts $script "write_spef $build/8_4_hold_routed.spef"
  close $script
  exec openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) $build/8_4_extract_routed.tcl >@ stdout 2>@ stderr
  file delete -force vlsu_top.totCap
  read_spef -corner ss $build/8_4_hold_routed.spef
  read_spef -corner ff $build/8_4_hold_routed.spef
  setup_constraints
  set setup_final [sta::worst_slack -corner ss -max]
  hold_constraints
  set hold_final [sta::worst_slack -min]
  set ends_final [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "hold: routed and extracted, setup WNS %.1f ps (SS, func), hold WNS %.1f ps at %d endpoints" \
    $setup_final $hold_final $ends_final]
} else {
  puts "hold: no cell added or moved, the ECO's route is kept"
  set markers 0
  write_db $build/8_hold.tmp.odb
  set setup_final $setup_before
  set hold_final $hold_before
  set ends_final $ends_before
}

# REPORTS
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/hold_touch.rpt
setup_constraints
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/hold_touch_setup.rpt
set summary [open $reports/hold_summary.txt w]
puts $summary [format "before: setup WNS %.1f ps (SS, func), hold WNS %.1f ps at %d endpoints, extracted" \
  $setup_before $hold_before $ends_before]
puts $summary [format "repair: %d cells added, setup WNS %.1f ps, hold WNS %.1f ps, new nets unextracted" \
  $added $setup_after $hold_after]
puts $summary [expr {$rerouted ? "router markers after the route: $markers" : "route: kept, nothing added or moved"}]
puts $summary [format "routed: setup WNS %.1f ps (SS, func), hold WNS %.1f ps at %d endpoints, extracted" \
  $setup_final $hold_final $ends_final]
close $summary
