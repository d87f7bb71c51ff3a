source [file dirname [info script]]/setup.tcl

read_db $build/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical*" visible false

# The whole routed die, and the strip over the middle tiles.
save_image -area [list 0 0 $width $height] -width 2400 [file normalize $build/reports/route.png]
set middle [expr {$width / 2.0}]
save_image -area [list [expr {$middle - 120}] 0 [expr {$middle + 120}] $height] -width 1600 \
  [file normalize $build/reports/route_centre.png]
foreach image {route.png route_centre.png} {
  if {![file exists $build/reports/$image]} {
    error "$image was not written"
  }
}
