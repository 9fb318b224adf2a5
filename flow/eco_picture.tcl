# Picture of the ECO'd top's used spares, highlighted over its cells in the part of the die that holds them

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/$::env(FLOW_LEVEL).tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# The used spares, one name a line, each highlighted and listed
gui::clear_highlights -1
set handle [open $::env(ECO_USED_LIST)]
set names [split [string trim [read $handle]] \n]
close $handle
set count 0
set boxes {}
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no used spare $name in $::env(FLOW_DEF)"
  }
  select -type Inst -name $name -highlight 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr count
}
puts "picture: $count used spares highlighted"

# The part of the die that holds the used spares, with 15 um round it
set dbu [$block getDbUnitsPerMicron]
set margin [expr {15 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
puts "picture: area [join $area { }] um"

# The area and each used spare's box in um, for the markers that make draws over the picture
set handle [open $::env(FLOW_IMAGE).boxes w]
puts $handle "area [join $area { }]"
foreach item $boxes {
  lassign $item name x0 y0 x1 y1
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $handle
save_image -area $area -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] [file normalize $::env(FLOW_IMAGE)]
