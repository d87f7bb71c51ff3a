source [file dirname [info script]]/tile_setup.tcl
source [file dirname [info script]]/tile_report.tcl
source [file dirname [info script]]/tile_eco.tcl

read_db $build/7_leaf.odb
foreach lef $::env(TILE_ECO_LEFS) {
  read_lef -library $lef
}
tile_read_eco_libs
set ::clock_tree_built 1
tile_timing_setup
set reports $build/reports

read_spef -corner ss $build/7_leaf.spef
read_spef -corner ff $build/7_leaf.spef
tile_summary $reports/eco_before_summary.txt

# VT SWAP
# Only the flavour of a cell changes. Its footprint and pins stay, so the
# routed wires serve as they are and the fill is placed afterwards. The swap
# is done here on the database, because repair_timing crashes in swapMaster
# (signal 11) on a routed tile with SPEF read. Every logic cell on a path
# below the margin takes the fastest flavour, pass by pass.
set db [ord::get_db]
set suffix _$::env(TILE_ECO_TAG)
set swapped 0
set originals [dict create]
for {set pass 1} {$pass <= $::env(TILE_ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(TILE_ECO_SETUP_MARGIN)]
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      dict set cells [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set count 0
  foreach inst [dict keys $cells] {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
      continue
    }
    set twin [$db findMaster $stem$suffix]
    if {$twin eq "NULL"} {
      continue
    }
    dict set originals $inst $master
    $inst swapMaster $twin
    incr count
  }
  incr swapped $count
  puts [format "eco: pass %d, %d endpoints under the margin, %d cells swapped, WNS %.1f ps" \
    $pass [llength $ends] $count [sta::worst_slack -corner ss -max]]
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped cells swapped"

# SLEW
# The driver of every pin near the slew limit at SS takes the fastest flavour
# too, which drives harder from the same footprint. Extraction after fill
# reads some long nets up to 15% slower than this routed SPEF (run r08).
set_max_transition [expr {320.0 * (100 - $::env(TILE_ECO_SLEW_PCT)) / 100}] [current_design]
set slew_file $reports/eco_slew_before.txt
report_check_types -max_slew -violators > $slew_file
set file [open $slew_file]
set drivers [dict create]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
  }
}
close $file
set count 0
# Flops take part here: a scan flop's QN drives the next flop's SI, which can
# stand far away on the chain.
foreach inst [dict keys $drivers] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster $stem$suffix]
  if {$twin ne "NULL"} {
    if {![dict exists $originals $inst]} {
      dict set originals $inst $master
    }
    $inst swapMaster $twin
    incr count
  }
}
puts "eco: [dict size $drivers] drivers of pins within $::env(TILE_ECO_SLEW_PCT)% of the slew limit, $count swapped"
incr swapped $count

# A faster cell can break hold on a path that shares it, and the route stage
# can leave a few picoseconds of hold behind (run r12: -2.6 ps). Swapped cells
# on a path that misses hold go back to their own flavour, and the path's LVT
# cells take RVT, which is slower from the same footprint. The misses were
# scan hops from one flop's QN straight to the next flop's SI, so the
# launching flop counts too.
for {set pass 1} {$pass <= $::env(TILE_ECO_PASSES)} {incr pass} {
  if {[sta::worst_slack -corner ff -min] >= 0} {
    break
  }
  set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  set reverted 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[dict exists $originals $inst]} {
        $inst swapMaster [dict get $originals $inst]
        dict unset originals $inst
        incr reverted
      } elseif {![string match ICG* [$master getName]] && [regexp {^(.*_ASAP7_75t)_L$} [$master getName] -> stem]} {
        set slower [$db findMaster ${stem}_R]
        if {$slower ne "NULL"} {
          $inst swapMaster $slower
          incr reverted
        }
      }
    }
  }
  puts [format "eco: hold pass %d, %d endpoints under 0 ps, %d cells made slower" $pass [llength $ends] $reverted]
  if {$reverted == 0} {
    break
  }
}
# EDGE HOLD
# The swaps speed up the flow-control inputs' hold branches too (run r20:
# lane_ld_ready[2] into lane_ld_valid[2] fell from 23.5 to 0.8 ps at FF). A
# swapped cell on such a branch under the edge target goes back to its own
# flavour unless setup through it then falls under the margin.
proc worst_through {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}
set restored 0
set kept_fast 0
foreach port $::env(TILE_EDGE_PORTS) {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -scenes ff -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$::env(TILE_EDGE_HOLD_TARGET) - 0.05}]]
  set outputs {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        lappend outputs [get_full_name $pin]
      }
    }
  }
  foreach name [lsort -unique $outputs] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $originals $inst]} {
      continue
    }
    set fast [$inst getMaster]
    $inst swapMaster [dict get $originals $inst]
    if {[worst_through $pin] < $::env(TILE_ECO_SETUP_MARGIN)} {
      $inst swapMaster $fast
      incr kept_fast
    } else {
      dict unset originals $inst
      incr restored
    }
  }
}
puts "eco: $restored cells on the inputs' short hold branches back to their own flavour, $kept_fast kept for setup"

set hold [sta::worst_slack -corner ff -min]
if {$hold < 0} {
  error [format "eco: hold at FF is %.1f ps after the swap" $hold]
}

# REPORTS
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/eco_setup_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/eco_hold_paths.txt
tile_summary $reports/eco_summary.txt

write_db $build/7_eco.odb
tile_check_slvt
