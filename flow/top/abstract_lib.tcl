source [file dirname [info script]]/setup.tcl

set corner $::env(TOP_CORNER)
read_db $::env(TOP_TILE_ODB)
read_corner_libs $corner
source $::env(TOP_PLATFORM)/setRC.tcl

# TILE CONSTRAINTS WITHOUT DRIVERS OR BUDGETS
# write_timing_model would count the driving cell into every input arc, which
# the top's own driver then counts again. The copy leaves set_driving_cell out.
# It leaves the port budgets out too: write_timing_model sets them aside anyway,
# and a budget with a reference pin can't be replaced by the checks' input
# delays below.
set source [open $::env(TOP_TILE_SDC)]
set copy [open $build/tile/vlsu_tile_$corner.sdc w]
set command ""
set dropped 0
set budgets 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
  } elseif {[regexp {^\s*(budget|set_input_delay|set_output_delay)\M} $command]} {
    incr budgets
  } else {
    puts -nonewline $copy $command
  }
  set command ""
}
close $source
close $copy
puts "views: $dropped set_driving_cell and $budgets budget commands left out"

# PARASITICS AND CLOCKS
# A routed tile brings its own SPEF and its tree, so its clock is propagated and
# every arc includes the insertion delay. A placed one is estimated, with an
# ideal clock.
set spef [file rootname $::env(TOP_TILE_ODB)].spef
set ::clock_tree_built [file exists $spef]
read_sdc $build/tile/vlsu_tile_$corner.sdc
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CLOCK SLEW FROM THE TOP'S GATE
# The top drives each tile's clk from an ICGx1_ASAP7_75t_R gate, and its slew
# (about 58 ps at FF) adds about 10 ps to the tile's first clock buffer. The
# slew is read from the gate's GCLK tables at the clk net's load. The first row
# serves, as the output slew hardly moves with the gate's input slew. A placed
# tile has no tree yet and an ideal clock, so its clk keeps no slew.
proc gate_slew {text table load} {
  set pin [string first "pin (GCLK)" $text [string first "cell (ICGx1_ASAP7_75t_R)" $text]]
  regexp -start [string first $table $text $pin] {index_2 \("([^"]+)"\)[^"]*"([^"]+)"} $text -> loads row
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

if {$::clock_tree_built} {
  set library [open [lsearch -inline -glob $::env(TOP_LIBS_$corner) *SEQ_RVT_*]]
  set text [read $library]
  close $library
  set load [sta::capacitance_sta_ui [[get_nets clk] capacitance [sta::cmd_scene] max]]
  set rise [gate_slew $text rise_transition $load]
  set fall [gate_slew $text fall_transition $load]
  unset text
  set_input_transition -rise $rise [get_ports clk]
  set_input_transition -fall $fall [get_ports clk]
  puts [format "views: clk slew %.1f ps rise, %.1f ps fall at %.2f fF" $rise $fall $load]
}

write_timing_model -library_name vlsu_tile_$corner -cell_name vlsu_tile $build/tile/vlsu_tile_${corner}_model.lib

# DERATED CHECKS AT THE INPUTS
# write_timing_model sets the 5% derates aside, so its setup and hold values miss
# them on the tile's clock tree and first stages. Each input's checks are
# measured again with the derates, at a range of input slews, and go into the
# view as tables over the pin's transition. The top derates the view's
# clock-to-output arcs itself, so those stay as written.
set_clock_uncertainty 0 [get_clocks clk]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set period [get_property [get_clocks clk] period]
set slews {0 10 20 40 80 160} ;# ps, up to the top's slowest data slew at SS
set setup {}
set hold {}
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      dict lappend setup $name,$edge [expr {$period - [get_property $port slack_max_$edge]}]
      dict lappend hold $name,$edge [expr {-[get_property $port slack_min_$edge]}]
    }
  }
}

# VIEW WITH THE DERATED CHECKS
set model [open $build/tile/vlsu_tile_${corner}_model.lib]
set view [open $build/tile/vlsu_tile_$corner.lib.tmp w]
set template 0
set pin ""
set check ""
set shifts {setup {} hold {}}
while {[gets $model line] >= 0} {
  if {!$template && [regexp {^\s*cell \(} $line]} {
    puts $view "  lu_table_template(input_transition) \{"
    puts $view "    variable_1 : constrained_pin_transition;"
    puts $view "    index_1(\"[join $slews {, }]\");"
    puts $view "  \}"
    set template 1
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  }
  regexp {timing_type : (setup|hold)_rising;} $line -> check
  if {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    gets $model line
    regexp {values\("([^"]+)"\)} $line -> scalar
    set values [dict get [set $check] $pin,$edge]
    dict lappend shifts $check [expr {[lindex $values 0] - $scalar}]
    puts $view "$indent${edge}_constraint(input_transition) \{"
    puts $view "$indent  index_1(\"[join $slews {, }]\");"
    puts $view "$indent  values(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
    continue
  }
  puts $view $line
}
close $model
close $view

foreach check {setup hold} {
  set values [lsort -real [dict get $shifts $check]]
  puts [format "views: %s %d checks, derates add %.1f to %.1f ps (median %.1f) at slew 0" $check [llength $values] \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}
