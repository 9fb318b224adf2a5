# Picture of the patched region

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/$::env(FLOW_LEVEL).tcl

# Read the views and the patched design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# Find the new cells and the box around them
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "eco_*" $name] || [string match "u_top_regs.instance_block*" $name]} {
    lappend names $name
    set box [$inst getBBox]
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend xs $x
      lappend ys $y
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {8 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
puts "picture: [llength $names] new cells in $area um"

# Highlight them over the cells, without supply nets and fill
gui::clear_highlights -1
foreach name $names {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(FLOW_IMAGE)
