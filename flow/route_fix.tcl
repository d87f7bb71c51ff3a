source [file dirname [info script]]/tile_setup.tcl
source [file dirname [info script]]/tile_report.tcl

read_db $build/7_edge.odb
set ::clock_tree_built 1
tile_timing_setup
set_wire_rc -clock -layer M5
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
tile_summary $reports/fix_before_summary.txt

# The taps must stay where the floorplan put them through every legalization.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    error "fix: tap [$inst getName] is [$inst getPlacementStatus], so legalization could move it"
  }
}

proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  set count [sta::max_slew_violation_count]
  set_max_transition 320 [current_design]
  return $count
}

proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# SLEW
# Long scan-in and port-register nets came out of detailed routing up to 10%
# slower than global routing estimated them, after the route stage's repair
# had left 19 pins over 320 ps (run r20: 8 over sign-off's limit). Repair and
# the incremental route that places its buffers go round until no pin is over
# the margin.
set slew_limit [expr {320.0 * (100 - $::env(TILE_FIX_SLEW_PCT)) / 100}]
set slew_rounds {}
set cells_before [llength [$block getInsts]]
for {set round 1} {$round <= $::env(TILE_FIX_ROUNDS)} {incr round} {
  set count [slew_violators $slew_limit]
  lappend slew_rounds $count
  puts [format "fix: round %d, %d pins over %.0f ps at SS" $round $count $slew_limit]
  if {$count == 0} {
    break
  }
  repair_design -slew_margin $::env(TILE_FIX_SLEW_PCT)
  reroute
}
set slew_after [slew_violators $slew_limit]
set slew_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "fix: %d pins over %.0f ps after repair, %d cells added" $slew_after $slew_limit $slew_cells]

# CLOCK PINS
# Sign-off limits clock-pin slew to 60 ps at TT. On run r20's leaves that was
# about 65 ps at SS extracted and 59 ps at SS on global-route estimates
# (u_st_link.spill_end[4]: 60.1, 64.9 and 59.1 ps). Sinks over the setting move
# to a new leaf buffer at their centre, driven from the old leaf. Where the old
# leaf is a buffer, the leaf stage moves the new buffer's input to the net above
# once the tile is routed (leaf_eco.tcl).
proc clock_sinks_over {limit} {
  set found [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $found
}
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set clock_before [worst_clock_slew]
set clock_buffers 0
dict for {net pins} [clock_sinks_over $::env(TILE_FIX_CLOCK_SLEW_PS)] {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set master [get_property [$driver instance] ref_name]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + double($px) / $dbu / [llength $pins]}]
    set y [expr {$y + double($py) / $dbu / [llength $pins]}]
  }
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name fix_clock_$clock_buffers \
    -net_name fix_clock_${clock_buffers}_net
  # insert_buffer may add a number to the names
  set leaf [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $leaf setSigType CLOCK
  puts [format "fix: a %s at (%.1f, %.1f) um drives %d sinks of %s" $master $x $y [llength $pins] $net]
  incr clock_buffers
}
if {$clock_buffers > 0} {
  reroute
}
set clock_after [worst_clock_slew]
puts [format "fix: worst clock-pin slew %.1f ps before, %.1f ps after at SS, %d leaf buffers" \
  $clock_before $clock_after $clock_buffers]

# HOLD
# Slew repair rebuffers long scan-in nets and can take their hold buffers
# with it: the route stage's last slew repair left QN-to-SI hops at -9.0 ps
# after its hold repair had reached +15 ps, and the ECO's flavour swaps could
# not close the last one after routing (runs r20 and r21: -0.4 ps from an
# SDFHx2_R). The flow-control inputs' hold stays with the edge stage.
set hold_before [sta::worst_slack -corner ff -min]
set_false_path -hold -from [get_ports $::env(TILE_EDGE_PORTS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -setup_margin $::env(TILE_SETUP_MARGIN) \
  -max_buffer_percent $::env(TILE_HOLD_BUFFER_PCT)
unset_path_exceptions -hold -from [get_ports $::env(TILE_EDGE_PORTS)]
reroute
set hold_after [sta::worst_slack -corner ff -min]
set slew_final [slew_violators $slew_limit]
puts [format "fix: hold WNS %.1f ps before, %.1f ps after repair at FF; %d pins over %.0f ps" \
  $hold_before $hold_after $slew_final $slew_limit]

global_connect
check_placement -verbose

# REPORTS
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/fix_setup_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/fix_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/fix_electrical.txt
tile_summary $reports/fix_after_summary.txt
set file [open $reports/fix_summary.txt w]
puts $file [format "slew: pins over %.0f ps at SS by round: %s; %d after; %d cells added" $slew_limit \
  [join $slew_rounds ", "] $slew_after $slew_cells]
puts $file [format "hold: WNS %.1f ps before, %.1f ps after repair at FF; slew: %d pins over %.0f ps at the end" \
  $hold_before $hold_after $slew_final $slew_limit]
puts $file [format "clock pins: worst %.1f ps before, %.1f ps after at SS; %d leaf buffers for sinks over %s ps" \
  $clock_before $clock_after $clock_buffers $::env(TILE_FIX_CLOCK_SLEW_PS)]
close $file
foreach label {before after} {
  set file [open $reports/fix_${label}_summary.txt]
  puts "fix: $label, [join [split [string trim [read $file]] \n] {, }]"
  close $file
}
write_db $build/7_fix.odb
