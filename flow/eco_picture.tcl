# Picture of the ECO'd top with the used spares highlighted over its cells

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
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "picture: no used spare $name in $::env(FLOW_DEF)"
  }
  select -type Inst -name $name -highlight 0
  incr count
}
puts "picture: $count used spares highlighted"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] [file normalize $::env(FLOW_IMAGE)]
