proc fail {message} {
  puts "ERROR $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# FILES
# The view itself is read by compare_views.py, but a missing one stops the
# session here rather than after the timing.
set corner $::env(VIEWS_CORNER)
need_file $::env(VIEWS_LIB)
set odb [need_file $::env(VIEWS_ODB)]
set spef [need_file [file rootname $odb].spef]
set libs $::env(VIEWS_LIBS)
foreach lib $libs {
  need_file $lib
}
set out $::env(VIEWS_OUT)
file mkdir [file dirname $out]

# TILE ALONE
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
source $::env(VIEWS_PLATFORM)/setRC.tcl

# CONSTRAINTS AS THE VIEW SESSION READS THEM
# set_driving_cell and the port budgets go, the derates stay. The budgets are
# replaced below by input delays of 0.
set source [open [need_file $::env(VIEWS_SDC)]]
set copy_path [file rootname $out].sdc
set copy [open $copy_path w]
set command ""
set dropped 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(set_driving_cell|budget|set_input_delay|set_output_delay)\M} $command]} {
    incr dropped
  } else {
    puts -nonewline $copy $command
  }
  set command ""
}
close $source
close $copy
if {$command ne ""} {
  fail "$::env(VIEWS_SDC) ends inside a command"
}
puts "views $corner: $dropped driver and budget commands left out of $::env(VIEWS_SDC)"

# The routed tile brings its tree, so sdc.tcl propagates clk.
set ::clock_tree_built 1
read_sdc $copy_path
read_spef $spef

# CLK SLEW FROM THE TOP'S GATE
# The first row of ICGx1_ASAP7_75t_R's GCLK tables at the clk net's load, the
# figure that abstract_lib.tcl gives clk. A different slew moves every check by
# a few picoseconds.
proc gate_slew {text table load} {
  set cell [string first "cell (ICGx1_ASAP7_75t_R)" $text]
  set pin [string first "pin (GCLK)" $text $cell]
  set start [string first $table $text $pin]
  if {$cell < 0 || $pin < 0 || $start < 0
      || ![regexp -start $start {index_2 \("([^"]+)"\)[^"]*"([^"]+)"} $text -> loads row]} {
    fail "no $table of ICGx1_ASAP7_75t_R GCLK"
  }
  set loads [split [string map {" " ""} $loads] ,]
  set row [split [string map {" " ""} $row] ,]
  set i 0
  while {$i < [llength $loads] - 2 && $load > [lindex $loads $i+1]} {
    incr i
  }
  lassign [lrange $loads $i $i+1] x0 x1
  lassign [lrange $row $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set library [lsearch -inline -glob $libs *SEQ_RVT_*]
if {$library eq ""} {
  fail "no SEQ_RVT library among the $corner libraries"
}
set file [open $library]
set text [read $file]
close $file
set load [sta::capacitance_sta_ui [[get_nets clk] capacitance [sta::cmd_scene] max]]
set rise [gate_slew $text rise_transition $load]
set fall [gate_slew $text fall_transition $load]
unset text
set_input_transition -rise $rise [get_ports clk]
set_input_transition -fall $fall [get_ports clk]
puts [format "views %s: clk slew %.1f ps rise, %.1f ps fall at %.2f fF" $corner $rise $fall $load]

# CHECKS AT EACH DATA SLEW
set_clock_uncertainty 0 [get_clocks clk]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set period [get_property [get_clocks clk] period]
# A port without paths reads a slack of 0, not INF, at its first query, so
# every port is read once at a slew outside the list and the figures dropped.
set_input_transition 1000 $inputs
foreach port $inputs {
  get_property $port slack_max_rise
}
set file [open $out.tmp w]
puts $file [join {port clock clock_edge slew setup_rise setup_fall hold_rise hold_fall} \t]
foreach slew $::env(VIEWS_SLEWS) {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set row [list [get_full_name $port] clk rise $slew]
    foreach {side edge} {max rise max fall min rise min fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack]} {
        fail "slack_${side}_$edge of [get_full_name $port] is '$slack'"
      }
      if {abs($slack) > 1e6} {
        lappend row none
      } elseif {$side eq "max"} {
        lappend row [format %.4f [expr {$period - $slack}]]
      } else {
        lappend row [format %.4f [expr {-$slack}]]
      }
    }
    puts $file [join $row \t]
  }
}
close $file
file rename -force $out.tmp $out
puts "views $corner: [llength $inputs] inputs at slews $::env(VIEWS_SLEWS) ps into $out"
