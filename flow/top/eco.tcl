source [file dirname [info script]]/setup.tcl

read_db $build/8_route.odb
read_corners
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# test_mode is held in every sign-off mode (as in placement and routing).
set_false_path -hold -from [get_ports test_mode]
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
set setup_before [sta::worst_slack -corner ss -max]
set hold_before [sta::worst_slack -corner ff -min]
puts [format "eco: before, setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), flow constraints" $setup_before $hold_before]

# HOLD BY FLAVOUR
# An LVT cell on a path that misses hold takes the RVT cell of the same
# footprint, which is slower, so the routed wires serve as they are. A cell
# whose worst setup path at SS has less than the guard stays as it is. The
# launching flop counts too: on a direct scan hop it is the only cell.
proc setup_slack {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -scenes ss]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}

set margin $::env(TOP_ECO_HOLD_MARGIN)
set guard $::env(TOP_ECO_SETUP_GUARD)
set swapped 0
set kept [dict create]
for {set pass 1} {$pass <= $::env(TOP_ECO_PASSES)} {incr pass} {
  # Pins first: a timing update during the swaps invalidates the paths.
  set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  set end_count [llength $ends]
  set candidates [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      dict set candidates [get_full_name $pin] $pin
    }
  }
  set ends {}
  set count 0
  foreach pin [dict values $candidates] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t)_L$} [$master getName] -> stem]} {
      continue
    }
    set slower [$db findMaster ${stem}_R]
    if {$slower eq "NULL"} {
      continue
    }
    if {[setup_slack $pin] < $guard} {
      dict set kept [$inst getName] 1
      continue
    }
    $inst swapMaster $slower
    incr count
  }
  incr swapped $count
  puts [format "eco: hold pass %d, %d endpoints under %s ps, %d cells made slower, hold WNS %.1f ps" \
    $pass $end_count $margin $count [sta::worst_slack -corner ff -min]]
  if {$count == 0} {
    break
  }
}
set setup_after [sta::worst_slack -corner ss -max]
set hold_after [sta::worst_slack -corner ff -min]
puts "eco: $swapped cells made slower, [dict size $kept] left for their setup slack under $guard ps"
puts [format "eco: after, setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), flow constraints" $setup_after $hold_after]

# REPORTS
report_checks -corner ff -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/eco_hold.rpt
set summary [open $reports/eco_summary.txt w]
puts $summary [format "before: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), extracted, flow constraints" \
  $setup_before $hold_before]
puts $summary [format "after: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), %d cells LVT to RVT" \
  $setup_after $hold_after $swapped]
close $summary

write_db $build/8_eco.odb
