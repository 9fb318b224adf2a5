# Abstract views of a routed level, one corner a session

# Read constraints without driving cells
# A driving cell on the clock ports would count into every arc of the timing model.
set view_corner $::env(FLOW_CORNERS)
file mkdir $::env(FLOW_RESULTS)/abstract
set sdc_file $::env(FLOW_RESULTS)/abstract/views.$view_corner.sdc
set source_sdc [open $::env(FLOW_SDC)]
set lines [split [read $source_sdc] "\n"]
close $source_sdc
set view_sdc [open $sdc_file w]
puts $view_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $view_sdc

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Time the extracted layout at this corner alone
# With both corners in one session the fast view takes the slow clock-to-output. FLOW_VIEW_SPEF
# names another extraction of the same layout, such as the sign-off command's.
read_spef [expr {[info exists ::env(FLOW_VIEW_SPEF)] ? $::env(FLOW_VIEW_SPEF) : "$results/6_final.spef"}]
constrain_on_tree

# Apply the level's timing settings for its views, where the tools give it some
if {[info exists ::env(FLOW_VIEWS_HOOK)] && $::env(FLOW_VIEWS_HOOK) ne ""} {
  source $::env(FLOW_VIEWS_HOOK)
}

# Write the timing model, and the outline with pins and blockages once
set suffix [dict get {slow ss fast ff typical tt} $view_corner]
write_timing_model -corner $view_corner -library_name ${top_module}_$suffix -cell_name $top_module \
  $results/abstract/${top_module}_$suffix.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/$top_module.lef
}
puts "views: $top_module at $view_corner written"
