# Clock trees and repair on the built trees

# The tree builder follows the scan clock through the lane multiplexers, so shift comes in later
set shift_after_tree 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Source a part of the clock structure of this level, if it has one
proc clock_part {name} {
  set script [file join $::env(FLOW_DIR) clock $::env(FLOW_LEVEL)_$name.tcl]
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}

# Plan the level's own clock branches with every held cell free to edit
# Cells held by earlier stages (clock multiplexers, forwarded clock cells) are held again after.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
set branch_nets {}
set tree_cuts {}
clock_part plan
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
puts "cts: hand-built branches [join $branch_nets {, }]"

# Buffer the ports that meet logic, leaving the clocks, the constants and the held transmit nets
buffer_ports -inputs -outputs
detailed_placement

# Repair slew and load, the scan enable tree too
# Repair leaves nets under case analysis alone unless asked, and scan_en is held in both modes.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Size the clock gates up to drive their registers without a buffer level of their own
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne [$gate_master getName] && [string match ICG* [$master getName]]} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "cts: $sized clock gates sized to [$gate_master getName]"

# Split clock gates whose registers spread wide into copies, each beside its own share
# A gate that clocks registers across the die needs a deep tree below it, and the tree builder
# pads every other branch to match. Each copy takes the same clock, enable and test enable.
set split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set copies [expr {min($gate_copies_max, int(ceil(max($width, $height) / $gate_span)))}]
  if {$copies < 2} {
    continue
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set share [expr {int(ceil([llength $sinks] / double($copies)))}]
  for {set copy 1} {$copy < $copies} {incr copy} {
    set group [lrange $sinks [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  incr split
}
global_connect
detailed_placement
puts "cts: $split clock gates split into copies"

# Build the trees of every clock, leaving the hand-built branches alone
# The tree builder follows a clock through every path, whatever the case analysis, so the level's
# cuts (a scan clock feed) are disabled while the trees are built.
estimate_parasitics -placement
if {[llength $branch_nets]} {
  set_cts_config -skip_nets $branch_nets
}
foreach cut $tree_cuts {
  set_disable_timing [get_cells [get_full_name $cut]]
}
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none
set_dont_use $clock_buffers
foreach cut $tree_cuts {
  unset_disable_timing [get_cells [get_full_name $cut]]
}

# Drive the clock multiplexers straight from their pins
# The tree builder puts a buffer between each pin and its multiplexer, which only adds insertion
# delay, and repair refuses to take out a buffer at a port.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} {
    continue
  }
  set buffer [lindex $loads 0]
  set buffered_net [[$buffer findITerm Y] getNet]
  set buffered [lmap iterm [$buffered_net getITerms] {$iterm getInst}]
  if {[llength $buffered] != 2 || [lindex [lsearch -inline -all -not $buffered $buffer] 0] ni $held_cells} {
    continue
  }
  foreach iterm [$buffered_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $buffer} {
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $port_net
      $inst setDoNotTouch 1
    }
  }
  puts "cts: [$buffer getName] taken out between pin [$bterm getName] and its multiplexer"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
}

# Trim the level's branches on the built trees
clock_part trim

# Give the trunks double spacing, every clock net that reaches no register
# The kit's width tables allow no double width (the next width up is five tracks), and the router
# drops the spacing of a rule whose width the table lacks, so the trunks keep the least width.
create_ndr -name clock_trunk -spacing *$clock_trunk_spacing
set trunks 0
set visited [dict create]
set queue {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || $inst in $held_cells} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets at double spacing"

# Time the propagated trees at both corners, in both modes
estimate_parasitics -placement
read_shift_mode
constrain_on_tree
report_stage 4_cts_tree
clock_part match


# Repair setup and hold on the propagated trees at both corners
route_long_nets_high
hold_scan_enable_tree 1
# Size no cell down: repair otherwise shrinks the scan enable tree's buffers, which no
# mode times, past their slew limit.
repair_timing -setup -skip_size_down -setup_margin $setup_margin
# Delay cells serve hold repair alone, since setup and design repair need fewer fast buffers
unset_dont_use $hold_cells
repair_timing -hold -skip_size_down -hold_margin $hold_margin
set_dont_use $hold_cells
hold_scan_enable_tree 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
constrain_on_tree
report_stage 4_cts
save_stage 4_cts
