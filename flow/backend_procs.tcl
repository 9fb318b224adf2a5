# Queries and figures shared by the stages after placement

# Tell a register by its Liberty cell
proc is_register {inst} {
  set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]}]
}

# Tell buffers and inverters by their Liberty cell
proc is_repeater {inst} {
  set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

# Find the register that captures an input port, through repeaters
proc input_register {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        return $inst
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# Find the register that drives an output port, through repeaters
proc output_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return NULL
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# List the ports of a bus, such as rx_data
proc bus_ports {bus} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend ports [list $bit [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Clock arrivals at register pins, early and late, as {pin early late}
proc clock_arrivals {clock corner pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [list [get_full_name $pin] $early $late]
    }
  }
  return $found
}

# Arrival at a pin after a rising clock edge, midway between early and late and between rise and
# fall of the pin, in ps
proc middle_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set times {}
  foreach line [split $text "\n"] {
    if {[string match "($clock ^)*" $line]} {
      foreach {match early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
        lappend times $early $late
      }
    }
  }
  if {![llength $times]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Print latest, earliest and spread of a set of clock arrivals
proc arrival_figures {label arrivals} {
  if {![llength $arrivals]} {
    return "$label: no register"
  }
  set early [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set late [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]]
  set middles [lmap entry $arrivals {expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}}]
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  return [format "%s: %d registers, insertion %.1f to %.1f ps, spread %.1f ps" $label [llength $arrivals] $early $late $spread]
}

# Data against the forwarded clock at each transmit pin, in ps from their own edges
# The launch clock is expanded in the report, so its one network delay is the forwarded clock's.
proc transmit_matching {corner path_delay} {
  set launch_edge [expr {$path_delay eq "min" ? 888.8 : 0.0}]
  set gaps {}
  foreach port [bus_ports tx_data] {
    with_output_to_variable text {
      report_checks -to [get_ports $port] -path_delay $path_delay -scenes $corner -format full_clock -digits 2
    }
    set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text]
    if {[llength $delays] != 2 || ![regexp {([-0-9.]+)\s+data arrival time} $text -> data_arrival]} {
      continue
    }
    lappend gaps [expr {$data_arrival - $launch_edge - [lindex $delays 1]}]
  }
  return $gaps
}

# Timing figures of a stage at both corners, into the log and a report
proc report_stage {name} {
  set lines {}
  foreach scene $::scenes {
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner $::corners {
      foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        set pins [all_registers -clock $clock_name -clock_pins]
        if {![llength $pins]} {
          continue
        }
        lappend lines "$name $corner [arrival_figures $clock_name [clock_arrivals $clock_name $corner $pins]]"
      }
      set capture_pins [lmap port [bus_ports rx_data] {get_pins "[[input_register $port] getName]/CLK"}]
      lappend lines "$name $corner [arrival_figures {rx capture} [clock_arrivals rx_fclk $corner $capture_pins]]"
      foreach path_delay {max min} {
        set gaps [transmit_matching $corner $path_delay]
        if {![llength $gaps]} {
          continue
        }
        lappend lines [format "%s %s: tx_data against tx_fclk (%s), %.1f to %.1f ps" $name $corner $path_delay \
          [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
      }
    }
  }
  set report [open $::reports/$name.figures.txt w]
  foreach line $lines {
    puts "figure: $line"
    puts $report $line
  }
  close $report
}

# Set the cut resistances of the kit's RC settings, which extraction otherwise takes as zero
# The sign-off extraction uses them too, so the flow's final timing and the abstract views
# written from it see the same vias.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set settings [open $::rc_script]
  set found 0
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr found
    }
  }
  close $settings
  if {$found == 0} {
    error "no cut resistance found in $::rc_script"
  }
}
