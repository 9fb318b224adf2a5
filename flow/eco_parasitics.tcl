# ECO timing on sign-off's parasitics

# Wire values that sign-off's extraction gives the top, per um, and per cut
# Fitted over the 26,297 routed nets longer than 5 um of release 1.3.1's top: the total resistance
# of each net in sign-off's SS.spef against its length on each layer and its cuts (0.7 ohm rms), and
# its ground and coupling capacitance against its lengths alone (2.0 fF rms). A cut's value also
# holds the metal that lands on it, so it lies about 0.5 ohm over the cut resistance that sign-off
# sets. Sign-off has one set of RC rules for every corner, so the values serve all of them.
# The router's own extraction reads the same wires about 2% lower in resistance, also with
# sign-off's process corner and cut resistances, so its figures are not fitted here.
set eco_layer_rc {
  M2 {0.02973 0.1777}
  M3 {0.03129 0.1393}
  M4 {0.01805 0.1533}
  M5 {0.01900 0.1520}
  M6 {0.01189 0.2005}
  M7 {0.01251 0.1787}
}
set eco_cut_resistance {
  V1 0.01766
  V2 0.01775
  V3 0.01766
  V4 0.01219
  V5 0.01214
  V6 0.00857
}

# Read sign-off's extraction of the start database into every scene, and set the wire values
# Each scene reads the file of its corner by name: shift scenes are scenes of their own, and a file
# read for the slow corner alone leaves shift_slow with no parasitics. The constraints are read
# again afterwards, because port budgets count from clock arrivals on these parasitics.
proc eco_read_parasitics {spef_dir} {
  set stems {slow SS fast FF typical TT}
  set design [[ord::get_db_block] getName]
  set ::eco_spef_files [dict create]
  foreach scene $::scenes {
    set corner [lindex [split $scene _] end]
    if {![dict exists $stems $corner]} {
      error "eco: scene $scene has no sign-off corner"
    }
    set file [file join $spef_dir [dict get $stems $corner].spef]
    if {![file isfile $file]} {
      error "eco: no sign-off extraction $file for scene $scene"
    }
    set handle [open $file]
    set header [read $handle 4096]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> named] || $named ne $design} {
      error "eco: $file is not an extraction of $design"
    }
    dict set ::eco_spef_files $scene $file
  }
  dict for {scene file} $::eco_spef_files {
    read_spef -corner $scene $file
    puts "eco: $scene reads $file"
  }
  eco_check_annotation

  # Set the wires that the ECO adds to sign-off's values
  dict for {layer values} $::eco_layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  dict for {cut resistance} $::eco_cut_resistance {
    set_layer_rc -via $cut -resistance $resistance
  }
  foreach {kind layer} [list -signal $::signal_wire_layer -clock $::clock_wire_layer] {
    lassign [dict get $::eco_layer_rc $layer] resistance capacitance
    set_wire_rc $kind -resistance $resistance -capacitance $capacitance
  }
  constrain_on_tree
}

# Stop on a driver with loads that has no parasitics, or parasitics of only some of its pins
# Sign-off's file of another database, or of this one before an edit, would leave such nets timed
# with no wire. Drivers without loads (unused ports and outputs, spare cells) are left out.
proc eco_check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set drivers 0
  set bare {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found (\d+) } $name]} {
      continue
    }
    incr drivers
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "eco: the annotation report names $name, which the database lacks"
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "eco: [llength $bare] nets with loads lack parasitics in part or whole, first [lrange $bare 0 4]"
  }
  puts "eco: every net with loads has parasitics ($drivers drivers without loads have none)"
}

# Estimate the wires of new and changed nets, and keep sign-off's parasitics on every other net
# The estimate replaces the parasitics of every net, so sign-off's files are read again, and the
# estimates of the named nets after them. A changed net must be named, because sign-off's file
# holds it without its new pins, and its global route made again first (global_route
# -end_incremental), or it is estimated short. The estimates of each scene stay in the folder.
proc eco_estimate_new_wires {nets folder} {
  if {![info exists ::eco_spef_files]} {
    error "eco: eco_read_parasitics must come first"
  }
  file mkdir $folder
  set wanted [dict create]
  foreach name $nets {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "eco: no net $name to estimate"
    }
    dict set wanted $name 1
  }
  estimate_parasitics -global_routing -spef_file [file join $folder estimate.spef]
  dict for {scene file} $::eco_spef_files {
    read_spef -corner $scene $file
  }

  # Read the estimates of the named nets alone, with the whole name map
  foreach scene [dict keys $::eco_spef_files] {
    set estimate [file join $folder estimate_$scene.spef]
    set subset [file join $folder estimate_${scene}_eco.spef]
    if {![file isfile $estimate]} {
      error "eco: the estimate wrote no $estimate"
    }
    set in [open $estimate]
    set out [open $subset w]
    set names [dict create]
    set keep 1
    set kept 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
        set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
        set keep [dict exists $wanted $name]
        incr kept $keep
      } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
        dict set names $key $name
      }
      if {$keep} {
        puts $out $line
      }
      if {[string match {\*END*} $line]} {
        set keep 0
      }
    }
    close $in
    close $out
    if {$kept != [dict size $wanted]} {
      error "eco: $estimate holds $kept of the [dict size $wanted] nets to estimate"
    }
    if {$kept} {
      read_spef -corner $scene $subset
    }
    puts "eco: $scene keeps sign-off's parasitics and reads estimates of $kept nets"
  }
  eco_check_annotation
  constrain_on_tree
}

# Run a script with scan_en free in every mode, then read the constraints again
# The router's timer gives a cell whose input is held by case analysis no output slew, so on the
# scan enable tree, which both modes hold, it reads each wire's own part of the slew alone (16% to
# 64% of sign-off's figure at the ten worst nets of release 1.3.1). Slew does not depend on the
# held value, so slews of the tree are read, and repaired, with the case analysis lifted.
proc eco_with_scan_enable_free {script} {
  set modes func
  if {"shift_[lindex $::corners 0]" in $::scenes} {
    lappend modes shift
  }
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  catch {uplevel 1 $script} result options
  constrain_on_tree
  return -options $options $result
}

# Worst slew at one pin in one scene, in ps
proc eco_pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "eco: cannot read the slew of [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# Write worst slacks, worst slews and the scan enable tree's slews, for the agreement check
proc eco_write_agreement {file} {
  set stems {slow SS fast FF typical TT}
  set out [open $file w]
  puts $out "# Timing of the ECO set-up, written by flow/eco_parasitics.tcl"
  puts $out "design\t[[ord::get_db_block] getName]"
  foreach scene $::scenes {
    set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    set stem [dict get $stems [lindex [split $scene _] end]]
    puts $out [format "slack\t%s\t%s\tsetup\t%.3f" $mode $stem [worst_slack -max -scene $scene]]
    puts $out [format "slack\t%s\t%s\thold\t%.3f" $mode $stem [worst_slack -min -scene $scene]]
  }
  eco_with_scan_enable_free {
    foreach corner $::corners {
      set stem [dict get $stems $corner]
      with_output_to_variable text {report_check_types -max_slew -scenes $corner -digits 3 -no_line_splits}
      if {![regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text -> pin slew]} {
        close $out
        error "eco: cannot read the worst slew at $corner: $text"
      }
      puts $out [format "worst_slew\t%s\t%s\t%.3f" $stem $pin $slew]

      # Follow the tree from the port through its buffers
      set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
      set count 0
      while {[llength $queue]} {
        set queue [lassign $queue net]
        set worst -1
        set worst_pin ""
        foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} [$net getName]]]] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set slew [eco_pin_slew $pin $corner]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
        }
        if {$worst_pin ne ""} {
          puts $out [format "slew\t%s\t%s\t%s\t%.3f" $stem [$net getName] $worst_pin $worst]
          incr count
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      puts "eco: $count scan enable nets at $corner"
    }
  }
  close $out
  puts "eco: agreement figures written to $file"
}
