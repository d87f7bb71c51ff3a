set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles $::env(FLAT_TILES)
set report [open $out/report.txt w]

proc record {args} {
  puts $::report [join $args \t]
  flush $::report
}

# The timer's infinity, where no path is timed, is written as none.
proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  format %.3f [expr {$seconds * 1e12}]
}

proc finish {reason} {
  record stopped $reason
  record end
  close $::report
  exit 0
}

proc side {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

proc edges_out {pin roles} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $roles} {
        lappend found [$edge to_pin]
      }
    }
    $edges finish
  }
  return $found
}

record session $mode $corner $::env(FLAT_ROLE)

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design vlsu_top

# LINK
# Every leaf needs a Liberty view, and each tile name must be one copy of vlsu_tile.
set leaves 0
set unlinked {}
set per_tile {}
foreach inst [sta::network_leaf_instances] {
  incr leaves
  set name [get_full_name $inst]
  dict incr per_tile [side $name]
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked $name
  }
}
record link leaves $leaves
record link unlinked [llength $unlinked]
foreach name [lrange $unlinked 0 9] {
  record link unlinked_example $name
}
set extra {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq "vlsu_tile" && $name ni $tiles} {
    lappend extra $name
    record link extra $name
  }
}
foreach tile $tiles {
  set inst [get_cells -quiet $tile]
  if {$inst eq ""} {
    record tile $tile missing 0
  } else {
    set count [expr {[dict exists $per_tile $tile] ? [dict get $per_tile $tile] : 0}]
    record tile $tile [get_property $inst ref_name] $count
  }
}
record link top_leaves [expr {[dict exists $per_tile top] ? [dict get $per_tile top] : 0}]

# A broken link fails every session alike, so the rest is not timed.
set copies [lmap tile $tiles {expr {[dict exists $per_tile $tile] ? [dict get $per_tile $tile] : 0}}]
if {[llength $unlinked] || [llength $extra] || 0 in $copies || [llength [lsort -unique $copies]] != 1} {
  finish link
}

# PARASITICS
# The top's SPEF comes first: a tile's port nets then join the top's networks
# of those nets, where a later top read would replace them.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  record spef top $::env(FLAT_TOP_SPEF)
} else {
  record spef top none
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
  record spef $tile $::env(FLAT_TILE_SPEF)
}

# ANNOTATION
# Each miss is a driver and a load that its parasitics do not reach. Drivers
# without a load, such as the tree builder's dummy loads, are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set misses [open $out/unannotated.tsv w]
set counts {}
set unloaded 0
set section ""
set driver ""
set found {}
set listed {unannotated 0 partial 0}
foreach line [split $text \n] {
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    dict incr listed $section
    set driver $name
    if {$section eq "unannotated"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is not a pin"
      }
      set loads [edges_out $pin wire]
      if {![llength $loads]} {
        incr unloaded
      }
      foreach load $loads {
        dict incr counts "[side $name] [side [get_full_name $load]]"
        puts $misses "$name\t[get_full_name $load]"
      }
    }
  } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line -> load]} {
    dict incr counts "[side $driver] [side $load]"
    puts $misses "$driver\t$load"
  } else {
    error "cannot read report_parasitic_annotation: '$line'"
  }
}
close $misses
foreach section {unannotated partial} {
  if {![dict exists $found $section] || [dict get $found $section] != [dict get $listed $section]} {
    error "report_parasitic_annotation lists other $section drivers than it counts"
  }
}
set sides {}
dict for {key count} $counts {
  lassign $key from to
  set from [expr {$from eq "top" ? "top" : "tile"}]
  set to [expr {$to eq "top" ? "top" : "tile"}]
  dict incr sides "$from $to" $count
}
foreach from {top tile} {
  foreach to {top tile} {
    record annotation $from $to [expr {[dict exists $sides "$from $to"] ? [dict get $sides "$from $to"] : 0}]
  }
}
record annotation unloaded $unloaded

# Loads inside the tiles are judged in every run, those on the top's wires only
# where the top's SPEF is read.
set allowed $::env(FLAT_MISSES_ALLOWED)
set judged [expr {[dict exists $sides "tile tile"] ? [dict get $sides "tile tile"] : 0}]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set judged [tcl::mathop::+ 0 {*}[dict values $sides]]
}
if {$judged > $allowed} {
  finish annotation
}

# CONSTRAINTS
# As in sign-off: the mode's SDC files from the root, clocks propagated, and
# recovery, removal and clock gating checks on.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(FLAT_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}

# Sign-off's top run reads each tile as a macro, which sdc.tcl leaves out of
# the mean clock arrival. Its procs call sta::all_registers, and Tcl resolves
# that name in ::clock_arrival::sta ahead of ::sta, so this proc gives them the
# top's own registers alone while every other caller still sees all of them.
namespace eval ::clock_arrival::sta {
  proc all_registers {args} {
    lmap item [::sta::all_registers {*}$args] {
      if {[::side [get_full_name $item]] ne "top"} {
        continue
      }
      set item
    }
  }
}

cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
cd $out
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT BUDGET REFERENCE
# The register that each clock's port budgets count from, its latency and the
# mean over the registers it stands for, measured as sign-off records them.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] name pins means
  set latency [lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] 1]
  record reference $clock $label [ps $latency] [ps [lindex $means 1]] [dict size $pins]
}
namespace delete ::clock_arrival::sta

# SLACK
foreach {side word} {max setup min hold} {
  record slack $word [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
}

# REGISTERS AND THEIR CLOCKS
set registers [all_registers -clock_pins]
set counts {top {0 0} tile {0 0}}
set arrivals [open $out/clock_arrival.tsv w]
foreach pin $registers {
  set name [get_full_name $pin]
  set level [expr {[side $name] eq "top" ? "top" : "tile"}]
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  lassign [dict get $counts $level] all unclocked
  incr all
  if {![llength $clocks]} {
    incr unclocked
  } else {
    puts $arrivals [join [list $name [side $name] [join $clocks ,] \
      [format %.3f [get_property $pin arrival_min_rise]] [format %.3f [get_property $pin arrival_max_rise]]] \t]
  }
  dict set counts $level [list $all $unclocked]
}
close $arrivals
dict for {level pair} $counts {
  record registers $level {*}$pair
}

# CLOCK NETWORK
# Every pin that a clock reaches through wires and cell arcs, from its source
# to the register clock pins: ports, buffers, gates, muxes and sinks.
set network [open $out/clock_network.tsv w]
set seen {}
set queue {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend queue $pin
    dict set seen $pin 1
  }
}
set count 0
while {[llength $queue]} {
  set next {}
  foreach pin $queue {
    incr count
    set inst [$pin instance]
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property $inst ref_name]}]
    puts $network [join [list [get_full_name $pin] [side [get_full_name $pin]] $cell \
      [get_property $pin direction] [format %.3f [get_property $pin slew_max]]] \t]
    foreach to [edges_out $pin {wire combinational}] {
      if {![dict exists $seen $to] && [sta::is_clock $to]} {
        dict set seen $to 1
        lappend next $to
      }
    }
  }
  set queue $next
}
close $network
record clocks $count

# CROSSING PATHS
# Setup is read at the slow corner and hold at the fast one. Every path that
# passes a tile's input or output pin counts, the clock pin aside.
set side [expr {$::env(FLAT_ROLE) eq "slow" ? "max" : "min"}]
set word [expr {$side eq "max" ? "setup" : "hold"}]
set inputs {}
set outputs {}
foreach tile $tiles {
  foreach pin [get_pins -quiet $tile/*] {
    if {[get_full_name $pin] eq "$tile/clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
}
set options {-format full_clock_expanded -digits 1}
sta::parse_report_path_options report_checks options full 0
foreach {direction pins} [list top_to_tile $inputs tile_to_top $outputs] {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count $::env(FLAT_PATHS) \
    -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
  set ranked [lrange $ranked 0 [expr {$::env(FLAT_PATHS) - 1}]]
  foreach pair $ranked {
    lassign $pair slack end
    record cross $direction $word [ps $slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }
  if {![llength $ranked]} {
    record cross $direction $word none
  }
  sta::redirect_file_begin $out/${direction}_$word.rpt
  sta::report_path_ends [lmap pair [lrange $ranked 0 2] {lindex $pair 1}]
  sta::redirect_file_end
}

# HOLD INSIDE THE TILES
# The worst hold of every endpoint whose worst path starts and ends in one
# copy, for the comparison with the tile's own run.
if {$side eq "min"} {
  set inside [open $out/inside_hold.tsv w]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set to [get_full_name [get_property $end endpoint]]
    set from [get_full_name [get_property $end startpoint]]
    set tile [side $to]
    if {$tile ne "top" && [side $from] eq $tile} {
      set prefix [string length $tile/]
      puts $inside [join [list $tile [string range $to $prefix end] [string range $from $prefix end] [ps [$end slack]]] \t]
    }
  }
  close $inside
}

# EFFECTIVE CONSTRAINTS
# Written in ns, as sign-off writes its own, for the comparison of derates and uncertainty.
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 $out/effective.sdc

record end
close $report
