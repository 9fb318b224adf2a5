# Stage set-up with the slow and fast corners

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/$::env(FLOW_LEVEL).tcl
source $::env(FLOW_SETTINGS)/$::env(FLOW_LEVEL)_backend.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set stage_start [clock seconds]

# Read the views, each corner with its own libraries
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(FLOW_MACRO_LEFS)] ? $::env(FLOW_MACRO_LEFS) : ""}] {
  read_lef $lef
}
foreach corner $corners {
  set libs [concat [set ${corner}_libs] $clock_libs($corner)]
  set variable FLOW_[string toupper $corner]_MACRO_LIBS
  if {[info exists ::env($variable)]} {
    lappend libs {*}$::env($variable)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  set libs_of($corner) $libs
}

# Open the previous stage, with the clock cells' own threshold flavor
read_db $::env(FLOW_INPUT_DB)
if {[[ord::get_db] findMaster $clock_root_buffer] eq "NULL"} {
  read_lef -library $clock_lef
}
source $rc_script
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat $dont_use_cells *_ASAP7_75t_$clock_vt]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Apply the level's repair settings, where the tools give it some
if {[info exists ::env(FLOW_REPAIR_HOOK)] && $::env(FLOW_REPAIR_HOOK) ne ""} {
  source $::env(FLOW_REPAIR_HOOK)
}

# Time the functional mode on the corners, and scan shift on scenes of its own
# Shift puts every lane flop on one clock through different trees, so its hold is repaired with
# the functional mode's.
if {![info exists sdc_file]} {
  set sdc_file $::env(FLOW_SDC)
}
set shift_sdc_file [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : ""}]
read_sdc -mode func $sdc_file
set scenes $corners
proc read_shift_mode {} {
  if {$::shift_sdc_file eq "" || "shift_[lindex $::corners 0]" in $::scenes} {
    return
  }
  read_sdc -mode shift $::shift_sdc_file
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty $::libs_of($corner)
    lappend ::scenes shift_$corner
  }
  set_mode func
}
if {![info exists shift_after_tree]} {
  read_shift_mode
}

# Read the constraints again on the built tree
# Port budgets then count from the mean arrival of each clock, which needs the parasitics in place.
proc constrain_on_tree {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  set_mode func
  set_propagated_clock [all_clocks]
  if {"shift_[lindex $::corners 0]" in $::scenes} {
    read_sdc -mode shift $::shift_sdc_file
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
  }
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "saved $name after [expr {[clock seconds] - $::stage_start}] s"
}
