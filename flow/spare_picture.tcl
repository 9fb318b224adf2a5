# Picture of the spare clusters

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/$::env(FLOW_LEVEL).tcl

# Read the views and the final design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(FLOW_MACRO_LEFS)]} {
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# Highlight the spares over the cells, without wires and fill
gui::clear_highlights -1
set count 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 0
    incr count
  }
}
puts "picture: $count spare cells highlighted"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] [file normalize $::env(FLOW_IMAGE)]
