# CENTRE TAP BALANCE
# The centre's tap stands behind a chain of clock buffers inside the centre
# fence, in place of a column's trunk and pad stages. Its short hops time
# differently from the strip's long trunk wires: in run r14 the centre tap
# came 22 ps ahead of the column taps at FF on placement estimates and 54 ps
# ahead on the final global routes, and the descriptor broadcast from the centre then
# missed hold into slice 3 by 20.9 ps. Each call adds buffers ahead of the
# tap so that its arrival best meets the column taps' mean at SS and at FF
# together.

proc tap_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    error "no clk arrival at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Straight stages ahead of the centre tap, nearest first, for the delay of a
# stage: the zigzag stages stand for the trunk's wires.
proc centre_chain {} {
  set depth [llength [get_cells clk_trunk_centre_*]]
  set straight_from [expr {$depth - $::env(TOP_CLOCK_PAD_STAGES)}]
  set chain {}
  set pin [get_pins clk_tap_centre/A]
  while {1} {
    set driver [get_pins -of_objects [$pin net] -filter "direction == output"]
    set name [get_full_name [$driver instance]]
    if {[regexp {^clk_trunk_centre_(\d+)$} $name -> index] && $index >= $straight_from} {
    } elseif {![string match clk_centre_pad* $name]} {
      break
    }
    lappend chain $name
    set pin [get_pins $name/A]
  }
  return $chain
}

proc balance_centre_tap {label} {
  set corners {ss ff}
  # The first query after a change returns no arrivals until timing is updated.
  foreach corner $corners {
    mean_clock_arrival clk $corner
  }
  set chain [centre_chain]
  if {[llength $chain] < 2} {
    error "centre tap: [llength $chain] straight stages ahead of the tap"
  }
  set first [lindex $chain end]
  foreach corner $corners {
    set centre [tap_arrival clk_tap_centre/A $corner]
    set columns [lmap g {0 1 2 3 4 5 6 7} {tap_arrival clk_tap_$g/A $corner}]
    set mean [expr {[tcl::mathop::+ {*}$columns] / 8.0}]
    dict set gap $corner [expr {$mean - $centre}]
    dict set stage $corner [expr {($centre - [tap_arrival $first/A $corner]) / [llength $chain]}]
  }
  # Stages to add for the least worse corner error. A late centre tap is
  # reported and left as it is.
  set best 0
  set best_error inf
  for {set n 0} {$n <= 40} {incr n} {
    set error 0
    foreach corner $corners {
      set error [expr {max($error, abs([dict get $gap $corner] - $n * [dict get $stage $corner]))}]
    }
    if {$error < $best_error} {
      set best $n
      set best_error $error
    }
  }
  puts [format "%s: centre tap %+.1f ps (SS) and %+.1f ps (FF) on the column taps' mean, stages of %.1f and %.1f ps; %+d stages" \
    $label [expr {-[dict get $gap ss]}] [expr {-[dict get $gap ff]}] [dict get $stage ss] [dict get $stage ff] $best]
  # Edited in the database: insert_buffer crashed in the legalizer during
  # incremental global routing.
  set block [ord::get_db_block]
  if {$best > 0} {
    set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
    set tap [$block findInst clk_tap_centre]
    lassign [$tap getLocation] x y
    for {set i 0} {$i < $best} {incr i} {
      set index 0
      while {[$block findInst clk_centre_pad_$index] ne "NULL"} {
        incr index
      }
      set name clk_centre_pad_$index
      set stage [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set input [$tap findITerm A]
      set upstream [$input getNet]
      $input disconnect
      [$stage findITerm A] connect $upstream
      [$stage findITerm Y] connect $net
      $input connect $net
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
    }
  }
  return $best
}
