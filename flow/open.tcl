# Stage set-up

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/$::env(FLOW_LEVEL).tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set macro_lefs [expr {[info exists ::env(FLOW_MACRO_LEFS)] ? $::env(FLOW_MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(FLOW_MACRO_LIBS)] ? $::env(FLOW_MACRO_LIBS) : ""}]

# Read the views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# Open the previous stage
if {[info exists ::env(FLOW_INPUT_DB)] && $::env(FLOW_INPUT_DB) ne ""} {
  read_db $::env(FLOW_INPUT_DB)
  read_sdc $::env(FLOW_SDC)
  source $rc_script
  if {[info exists signal_wire_layer]} {
    set_wire_rc -signal -layer $signal_wire_layer
  }
  set_dont_use $dont_use_cells
  # Apply the level's repair settings, where the tools give it some
  if {[info exists ::env(FLOW_REPAIR_HOOK)] && $::env(FLOW_REPAIR_HOOK) ne ""} {
    source $::env(FLOW_REPAIR_HOOK)
  }
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "saved $name"
}
