# Each path through a used spare of the ECO'd top, timed on the top's own sign-off extraction
#
# Opens the ECO's final database, reads sign-off's SPEF of the ECO'd top into every scene (every
# net extracted, none estimated), and writes the worst setup and hold path through each input of
# each used spare, clock pins included, at every scene, with the worst slack of each scene.

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]
source [file join [file dirname [info script]] eco_parasitics.tcl]
eco_read_parasitics $::env(ECO_SPEF_DIR)

set handle [open $::env(ECO_USED_LIST)]
set used [split [string trim [read $handle]] \n]
close $handle
if {![llength $used]} {
  error "eco spare paths: no used spare in $::env(ECO_USED_LIST)"
}

proc worst_through {pin delay scene} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(ECO_SPARE_PATHS) w]
puts $out "# worst path through each input of a used spare, on sign-off's extraction of the ECO'd top, written by flow/eco_spare_paths.tcl"
puts $out "spare\tpin\tscene\tsetup_ps\thold_ps"
foreach scene $scenes {
  set worst_setup ""
  set worst_hold ""
  foreach name $used {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "eco spare paths: no cell $name"
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set setup [worst_through $pin max $scene]
      set hold [worst_through $pin min $scene]
      if {$setup eq "" && $hold eq ""} {
        continue
      }
      puts $out [join [list $name [get_property $pin lib_pin_name] $scene $setup $hold] \t]
      if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
      if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
    }
  }
  puts [format "eco spare paths: %s worst setup %s ps, worst hold %s ps through a used spare; worst of the scene setup %.1f ps, hold %.1f ps" \
    $scene $worst_setup $worst_hold [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $out
