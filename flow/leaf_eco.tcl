source [file dirname [info script]]/tile_setup.tcl

read_db $build/7_route.odb
set reports $build/reports
set block [ord::get_db_block]

# CLOCK LEAVES FROM THE NET ABOVE
# The fix stage hangs each new clock leaf below the old one. Where the old leaf
# is a buffer, its sinks are then one buffer deeper than the rest of the tree:
# run r24's u_st_gather.skid_valid[0] and [1] took the clock 61 ps late at SS,
# over sign-off's port skew limit of 47.15 ps. Here the new leaf's input moves
# to the old leaf's input net. Done in the fix stage instead (run r26), the same
# move left 5 router markers that 32 iterations of the whole tile did not clear;
# on the routed tile only the two nets of each move lose their wires.
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {![string match fix_clock_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set below [$input getNet]
  set old ""
  foreach iterm [$below getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
    }
  }
  if {$old eq "" || ![string match BUF* [[$old getMaster] getName]]} {
    continue
  }
  set above [[$old findITerm A] getNet]
  $input disconnect
  $input connect $above
  dict set touched [$below getName] $below
  dict set touched [$above getName] $above
  lappend moved [$inst getName]
  puts "leaf: [$inst getName] from [$below getName] to [$above getName]"
}
if {[llength $moved] == 0} {
  error "leaf: no clock leaf of the fix stage hangs below a buffer"
}

# ROUTE
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $build/7_leaf_edit.odb

# The router can stop on a pin of an untouched net that it finds without an
# access point (DRT-1231; first try of this stage: a scan-enable leaf's SE pin
# 86 um from any moved leaf). That net loses its wires too, and the route runs
# again in a new session: a second route in the same session kept the first
# one's 273 markers to the end.
set freed {}
for {set try 1} {$try <= 10} {incr try} {
  set script [open $build/7_leaf_route.tcl w]
  puts $script "source [file normalize [file dirname [info script]]]/tile_setup.tcl"
  puts $script "read_db $build/7_leaf_edit.odb"
  puts $script "set block \[ord::get_db_block\]"
  foreach name $freed {
    puts $script "odb::dbWire_destroy \[\[\$block findNet [list $name]\] getWire\]"
  }
  puts $script "set_routing_layers -signal \$::env(TILE_SIGNAL_LAYERS) -clock \$::env(TILE_CLOCK_LAYERS)"
  puts $script "file delete -force $reports/leaf_drc.rpt"
  puts $script "detailed_route -output_drc $reports/leaf_drc.rpt -droute_end_iter \$::env(TILE_DETAIL_ROUTE_ITERATIONS) -verbose 1"
  puts $script "check_antennas -report_file $reports/leaf_antennas.txt"
  puts $script "if {!\[design_is_routed\]} { error {leaf: some nets are not routed} }"
  puts $script "write_db $build/7_leaf.odb"
  close $script
  set log $build/logs/7_2_leaf_route_$try.log
  file delete -force $build/7_leaf.odb
  if {![catch {exec openroad -no_init -no_splash -exit -threads $::env(TILE_THREADS) $build/7_leaf_route.tcl >& $log}]} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error "leaf: the route stopped, see $log"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    error "leaf: no access point on $inst_name/$pin_name, whose net has no wires left to free"
  }
  dict set touched [$net getName] $net
  lappend freed [$net getName]
  puts "leaf: try $try stopped on $inst_name/$pin_name, [$net getName] loses its wires"
}
if {$try > 10} {
  error "leaf: the route stopped in 10 tries"
}
file delete -force $build/7_leaf_edit.odb
puts "leaf: [llength $moved] leaves moved, [dict size $touched] nets routed again, [llength $freed] of them for pin access"
