source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/centre_tap.tcl
source [file dirname [info script]]/route_retry.tcl

read_db $build/8_route.odb
read_corners
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# PARASITICS
# Hold was met at global route and missed once extracted (run r11: -1.3 and
# -14.1 ps at FF), so the ECO reads the routed wires. Extraction drops the
# router's patches from the database (run r15's sign-off routing check: 40,814
# minimum-area markers on M2 alone), so it runs in a session of its own, and
# this one keeps the routed database as it was read.
set script [open $build/8_3_extract.tcl w]
puts $script "read_db $build/8_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules"
puts $script "write_spef $build/8_3_eco.spef"
close $script
exec openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) $build/8_3_extract.tcl >@ stdout 2>@ stderr
file delete -force vlsu_top.totCap
read_spef -corner ss $build/8_3_eco.spef
read_spef -corner ff $build/8_3_eco.spef

# Hold is judged on the flow's own constraints, with test_mode and scan_en
# free, so that shift paths count too. test_mode is held in every sign-off mode.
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
puts [format "eco: before, setup WNS %.1f ps (SS, func), hold WNS %.1f ps, extracted" $setup_before $hold_before]

# ROUTING STATE
# Every cell that is not touched below keeps its place and its wires.
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUST)
foreach layer $::env(TOP_LOW_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_LOW_LAYER_ADJUST)
}
global_route -start_incremental
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# TILE CLOCK STAGES
# Each tile's clk pin hangs on its column's trunk beside the pad chain of the
# column's registers. On the routed wires (run r15) the tiles' pins spread over
# 47 ps at SS, against 3 ps after the tree, and the lane inputs into the early
# tiles missed setup at the tile's clock-gate enables (-30.7 ps into u_tile_0)
# while the late tiles' data inputs missed hold. Clock buffers between a
# tile's tap and its clock gate move the tile later, by the stage count that
# best balances setup into and out of the tile. A tile's hold into its inputs
# may fall to the floor below, since the hold buffers that follow mend that.
# The tap's own input net keeps its extracted wires.
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc add_clock_stages {driver_pin name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
  set driver [$block findInst [lindex [split $driver_pin /] 0]]
  set net [[$driver findITerm [lindex [split $driver_pin /] 1]] getNet]
  lassign [$driver getLocation] x y
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  for {set i 0} {$i < $count} {incr i} {
    set stage [odb::dbInst_create $block $master ${name}_$i]
    set next [odb::dbNet_create $block ${name}_${i}_net]
    $next setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $next
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set net $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

set tile_hold_floor -10.0
set tile_max_stages 4
setup_constraints
foreach corner {ss ff} {
  mean_clock_arrival clk $corner
}
set tile_stages {}
for {set g 0} {$g < 8} {incr g} {
  foreach corner {ss ff} {
    dict set stage_delay $corner [expr {([tap_arrival clk_pad_${g}_11/A $corner] - [tap_arrival clk_pad_${g}_0/A $corner]) / 11.0}]
  }
  set inputs [get_pins -of_objects [get_cells u_tile_$g] -filter "direction == input"]
  set in_setup [worst_slack_of -to $inputs -path_delay max -scenes ss]
  set out_setup [worst_slack_of -from [get_cells u_tile_$g] -path_delay max -scenes ss]
  set in_hold [worst_slack_of -to $inputs -path_delay min -scenes ff]
  set best 0
  set best_slack [expr {min($in_setup, $out_setup)}]
  for {set n 1} {$n <= $tile_max_stages} {incr n} {
    if {$in_hold - $n * [dict get $stage_delay ff] < $tile_hold_floor} {
      break
    }
    set slack [expr {min($in_setup + $n * [dict get $stage_delay ss], $out_setup - $n * [dict get $stage_delay ss])}]
    if {$slack > $best_slack} {
      set best $n
      set best_slack $slack
    }
  }
  puts [format "eco: u_tile_%d setup in %.1f, out %.1f ps (SS), hold in %.1f ps (FF), stages of %.1f and %.1f ps; %+d stages" \
    $g $in_setup $out_setup $in_hold [dict get $stage_delay ss] [dict get $stage_delay ff] $best]
  lappend tile_stages $best
}
for {set g 0} {$g < 8} {incr g} {
  add_clock_stages clk_tile_tap_$g/Y clk_tile_pad_$g [lindex $tile_stages $g]
}

# CENTRE TAP ON THE EXTRACTED WIRES
# Run r15's descriptor broadcast from the centre missed hold into slice 4 by
# 20.5 ps at FF once extracted: the centre tap led column 4's tap by 30 ps.
set centre_stages [balance_centre_tap "eco, extracted"]
puts "eco: [join_fences] clock stages joined their fences"
puts "eco: [connect_supplies] clock stages connected to their supplies"

# HOLD BUFFERS
# dont_touch on the clamps stops the resizer from buffering their enable nets
# (RSZ-3006), so they are free while repair runs. The port nets are held
# instead, so that hold buffers go behind the port buffers and no port net is
# routed again. Run r23's incremental route stopped on two memory-edge port
# nets whose port buffer's input it no longer reached (DRT-0206).
hold_constraints
unset_dont_touch [get_cells $::env(TOP_CLAMP_CELLS)]
puts "eco: [hold_port_nets 1] port nets held"
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN)
hold_port_nets 0
puts "eco: [restore_clamps] clamps back to their own cells"
set clamps [get_cells $::env(TOP_CLAMP_CELLS)]
if {[llength $clamps] != 4688} {
  error "[llength $clamps] clamps after repair, 4688 expected"
}
set_dont_touch $clamps
puts "eco: [join_fences] hold buffers joined their fences"
puts "eco: [connect_supplies] hold buffers connected to their supplies"

set hold_after [sta::worst_slack -min]
setup_constraints
set setup_after [sta::worst_slack -corner ss -max]
puts [format "eco: after the edits, setup WNS %.1f ps (SS, func), hold WNS %.1f ps, new nets unextracted" \
  $setup_after $hold_after]

# LEGALIZE
# Only new and resized cells move, so that every other cell keeps its wires.
# A flavour twin has the same footprint and pins.
proc kept_in_place {inst original} {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    return 0
  }
  lassign [dict get $original $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    return 0
  }
  set now [[$inst getMaster] getName]
  if {$now eq $master} {
    return 1
  }
  return [expr {[regexp {^(.*_ASAP7_75t)_[LR]$} $master -> stem] && [regexp {^(.*_ASAP7_75t)_[LR]$} $now -> twin] \
    && $stem eq $twin}]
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $original]}] cells added, $locked cells locked while new and resized cells were legalized"

# ROUTE
# The wires of every net on a new, moved or resized cell go, and the router
# routes them again.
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
puts "eco: wires of $touched nets removed for routing"
global_route -end_incremental
set freed [free_noted_nets eco]
puts "eco: [llength $freed] more nets routed again for pin access"
route_or_note eco $reports/eco_route_drc.rpt
check_antennas -report_file $reports/eco_route_antennas.txt
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set file [open $reports/eco_route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts "eco: $markers router markers after the ECO route"

# EXTRACTION OF THE ECO ROUTE
# The routed database goes to a session of its own for extraction, and this
# session keeps the router's patches.
write_db $build/8_3_eco_routed.odb
set script [open $build/8_3_extract_routed.tcl w]
puts $script "read_db $build/8_3_eco_routed.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules"
puts $script "write_spef $build/8_3_eco_routed.spef"
close $script
exec openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) $build/8_3_extract_routed.tcl >@ stdout 2>@ stderr
file delete -force vlsu_top.totCap
read_spef -corner ss $build/8_3_eco_routed.spef
read_spef -corner ff $build/8_3_eco_routed.spef
setup_constraints
set setup_routed [sta::worst_slack -corner ss -max]
hold_constraints
set hold_routed [sta::worst_slack -min]
puts [format "eco: routed and extracted, setup WNS %.1f ps (SS, func), hold WNS %.1f ps" $setup_routed $hold_routed]

# FLAVOURS ON THE ROUTED WIRES
# LVT and RVT twins share footprint and pins, so a swap needs no new wires. On
# run r16's routed ECO the last misses were a few picoseconds each: setup into
# u_tile_4 and out to mem_st_mask, one slew pin, and hold from the centre into
# slice 4 after the route. A cell on a setup miss or driving a slew miss goes
# from RVT to LVT while hold through it keeps the guard, and a cell on a hold
# miss goes from LVT to RVT while setup through it keeps the guard. Hold counts
# at both corners, on the flow's own constraints.
proc worst_through {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc output_pins {ends} {
  set pins [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

proc swappable {pin from to} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
    return NULL
  }
  if {![regexp "^(.*_ASAP7_75t)_$from\$" [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}_$to]
}

set setup_margin 2.0
set hold_guard 10.0
set faster 0
for {set pass 1} {$pass <= $::env(TOP_ECO_PASSES)} {incr pass} {
  setup_constraints
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set end_count [llength $ends]
  set pins [output_pins $ends]
  set ends {}
  report_check_types -max_slew -violators -digits 1 > $reports/eco_slew.rpt
  set file [open $reports/eco_slew.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} {
      if {[catch {get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"} drivers]} {
        puts "eco: no driver found for the slew pin $name"
        continue
      }
      lappend pins {*}$drivers
    }
  }
  close $file
  hold_constraints
  set count 0
  foreach pin $pins {
    set master [swappable $pin R L]
    if {$master eq "NULL" || [worst_through $pin min] < $hold_guard} {
      continue
    }
    [sta::sta_to_db_inst [$pin instance]] swapMaster $master
    incr count
  }
  incr faster $count
  puts [format "eco: setup pass %d, %d endpoints under %.1f ps, %d cells made faster" $pass $end_count $setup_margin $count]
  if {$count == 0} {
    break
  }
}

set margin $::env(TOP_ECO_HOLD_MARGIN)
set guard $::env(TOP_ECO_SETUP_GUARD)
set slower 0
set kept [dict create]
hold_constraints
for {set pass 1} {$pass <= $::env(TOP_ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set end_count [llength $ends]
  set pins [output_pins $ends]
  set ends {}
  set count 0
  foreach pin $pins {
    set master [swappable $pin L R]
    if {$master eq "NULL"} {
      continue
    }
    if {[worst_through $pin max] < $guard} {
      dict set kept [get_full_name [$pin instance]] 1
      continue
    }
    [sta::sta_to_db_inst [$pin instance]] swapMaster $master
    incr count
  }
  incr slower $count
  puts [format "eco: hold pass %d, %d endpoints under %s ps, %d cells made slower, hold WNS %.1f ps" \
    $pass $end_count $margin $count [sta::worst_slack -min]]
  if {$count == 0} {
    break
  }
}
set hold_final [sta::worst_slack -min]
setup_constraints
set setup_final [sta::worst_slack -corner ss -max]
puts "eco: $faster cells made faster, $slower made slower, [dict size $kept] left for their setup slack under $guard ps"
puts [format "eco: final, setup WNS %.1f ps (SS, func), hold WNS %.1f ps, extracted" $setup_final $hold_final]

# REPORTS
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/eco_setup.rpt
hold_constraints
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco_hold.rpt
set summary [open $reports/eco_summary.txt w]
puts $summary [format "before: setup WNS %.1f ps (SS, func), hold WNS %.1f ps, extracted" $setup_before $hold_before]
puts $summary "clock stages: [join $tile_stages { }] at u_tile_0 to u_tile_7, $centre_stages at the centre tap"
puts $summary [format "edits: setup WNS %.1f ps (SS, func), hold WNS %.1f ps, new nets unextracted" $setup_after $hold_after]
puts $summary "router markers after the ECO route: $markers"
puts $summary [format "routed: setup WNS %.1f ps (SS, func), hold WNS %.1f ps, extracted" $setup_routed $hold_routed]
puts $summary [format "final: setup WNS %.1f ps (SS, func), hold WNS %.1f ps, extracted, %d cells RVT to LVT, %d LVT to RVT" \
  $setup_final $hold_final $faster $slower]
close $summary

write_db $build/8_eco.odb
