source [file dirname [info script]]/tile_setup.tcl
source [file dirname [info script]]/tile_report.tcl

read_db $build/7_1_global_route.odb
set ::clock_tree_built 1
tile_timing_setup
set_wire_rc -clock -layer M5
set reports $build/reports
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports $::env(TILE_EDGE_PORTS)

proc worst {side scene args} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}

# {endpoint {min hold max setup pin object}} for every endpoint that the port reaches
proc port_endpoints {port} {
  set found [dict create]
  foreach {side scene} {min ff max ss} {
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $scene \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $end endpoint]
      dict set found [get_full_name $pin] $side [get_property $end slack]
      dict set found [get_full_name $pin] pin $pin
    }
  }
  return $found
}

proc estimate_net {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "edge: net $name is not found in the timing network"
  }
  est::estimate_parasitic_net $net
}

proc whole_tile {} {
  return [list [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] \
    [sta::worst_slack -corner ss -min] [sta::total_negative_slack -corner ss -max]]
}

# TARGETS
# Every hold path of a port reaches the target at FF. A path may not fall
# below the setup guard or the port's own worst setup.
set before [dict create]
set targets [dict create]
set floors [dict create]
foreach port $ports {
  set ends [port_endpoints $port]
  dict set before $port $ends
  set lowest 1e6
  set tightest 1e6
  dict for {end slacks} $ends {
    set lowest [expr {min($lowest, [dict get $slacks min])}]
    set tightest [expr {min($tightest, [dict get $slacks max])}]
  }
  dict set targets $port $::env(TILE_EDGE_HOLD_TARGET)
  dict set floors $port [expr {max($tightest, $::env(TILE_EDGE_SETUP_GUARD))}]
  puts [format "edge: %s, %d endpoints, worst hold %.1f ps at FF, target %.1f ps" $port [dict size $ends] \
    $lowest [dict get $targets $port]]
}
set tile_before [whole_tile]
set own_setup [dict create]
dict for {port ends} $before {
  dict for {end slacks} $ends {
    if {![dict exists $own_setup $end]} {
      dict set own_setup $end [worst max ss -to [dict get $slacks pin]]
    }
  }
}

# ROUTING STATE
global_route -start_incremental
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

set touched [dict create]

# DELAY CHAINS
# A chain of buffers goes in front of one load pin on each hold path that
# misses its target, at the pin nearest the port whose paths keep the floor.
# The net of that pin must have setup to spare too, because its extracted
# parasitics give way to an estimate, so a net driven by the port itself
# never takes a chain. The clock gates' enables, which hold the port's
# tightest setup, are never on such a branch.
set master [[ord::get_db] findMaster $::env(TILE_EDGE_BUFFER)]
set cell_ff $::env(TILE_EDGE_CELL_FF_PS)
set cell_ss $::env(TILE_EDGE_CELL_SS_PS)
set chains [dict create]
set pins [dict create]
set added 0
set short_paths 0

proc chain_pin {port end gap} {
  set path [lindex [find_timing_paths -from [get_ports $port] -to $end -path_delay min -scenes ff \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set cells [expr {int(ceil($gap / $::cell_ff))}]
  # Each search frees the paths of the one before, so the pins are read first.
  set loads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] >= 0} {
      lappend loads $pin
    }
  }
  # A pin that already has a chain, or is about to get one, serves first.
  set chosen [concat [dict keys $::wanted] [dict keys $::chains]]
  set ordered [concat [lmap pin $loads {expr {[get_full_name $pin] in $chosen ? $pin : [continue]}}] $loads]
  foreach pin $ordered {
    if {[worst max ss -through $pin] - $cells * $::cell_ss < [dict get $::floors $port]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || [worst max ss -through $drivers] < $::env(TILE_EDGE_NET_GUARD)} {
      continue
    }
    return [list $pin $cells]
  }
  return {}
}

for {set pass 1} {$pass <= $::env(TILE_EDGE_PASSES)} {incr pass} {
  set wanted [dict create]
  set short_paths 0
  foreach port $ports {
    set target [dict get $targets $port]
    set short {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay min -scenes ff -group_path_count 10000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$target - 0.05}]] {
      lappend short [get_property $end endpoint] [get_property $end slack]
    }
    foreach {endpoint slack} $short {
      set choice [chain_pin $port $endpoint [expr {$target - $slack}]]
      if {$choice eq ""} {
        puts "edge: no pin with setup to spare on the hold path from $port to [get_full_name $endpoint]"
        incr short_paths
        continue
      }
      lassign $choice pin cells
      set name [get_full_name $pin]
      dict set pins $name $pin
      if {![dict exists $wanted $name] || [dict get $wanted $name] < $cells} {
        dict set wanted $name $cells
      }
    }
  }
  if {[dict size $wanted] == 0} {
    break
  }
  dict for {pin cells} $wanted {
    set iterm [sta::sta_to_db_pin [dict get $pins $pin]]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $cells} {incr i} {
      set net [$iterm getNet]
      dict set touched [$net getName] 1
      set name edge_hold_$added
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set touched [$output getName] 1
      dict lappend chains $pin $name
      incr added
    }
  }
  foreach name [dict keys $touched] {
    estimate_net $name
  }
  puts [format "edge: pass %d, %d pins, %d buffers in all" $pass [dict size $wanted] $added]
}

# LEGALIZE
# Every old cell is locked, so that only the new buffers move. Only the cells
# locked here are placed again: the taps stay locked (run r21's taps were
# freed here and moved in the next legalization, 36 cells then lay over 30 um
# from a tap).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set locked [llength $locked]
global_connect
check_placement -verbose
set moved 0.0
dict for {pin names} $chains {
  lassign [[[sta::sta_to_db_pin [dict get $pins $pin]] getInst] getLocation] x0 y0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set moved [expr {max($moved, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
}
puts [format "edge: %d buffers legalized with %d cells locked, farthest %.2f um from its load" $added $locked $moved]
foreach name [dict keys $touched] {
  estimate_net $name
}
set tile_after [whole_tile]

# REPORTS
set file [open $reports/edge_endpoints.txt w]
puts $file [join {port endpoint hold_ff_before hold_ff_after setup_ss_before setup_ss_after own_setup_before own_setup_after} \t]
dict for {port ends} $before {
  set now [port_endpoints $port]
  dict for {end slacks} $ends {
    set after [expr {[dict exists $now $end] ? [dict get $now $end] : {min 1e6 max 1e6}}]
    if {![dict exists $after min]} {
      dict set after min 1e6
    }
    puts $file [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $port $end [dict get $slacks min] \
      [dict get $after min] [dict get $slacks max] [dict get $after max] [dict get $own_setup $end] \
      [worst max ss -to [dict get $slacks pin]]]
  }
}
close $file

set file [open $reports/edge_chains.txt w]
dict for {pin names} $chains {
  puts $file [format "%s\t%d\t%s" $pin [llength $names] [join $names ,]]
}
close $file

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/route_congestion_edge.rpt
estimate_parasitics -global_routing
set tile_routed [whole_tile]

set file [open $reports/edge_summary.txt w]
puts $file "buffers $added ($::env(TILE_EDGE_BUFFER)) at [dict size $chains] pins, $short_paths hold paths with no pin to spare"
foreach label {before placed routed} figures [list $tile_before $tile_after $tile_routed] {
  lassign $figures setup hold hold_ss tns
  puts $file [format "%s: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), %.1f ps (SS), setup TNS %.1f ps" \
    $label $setup $hold $hold_ss $tns]
}
close $file
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/edge_setup_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/edge_hold_paths.txt
write_db $build/7_edge.odb
