# Patch application, shared by the netlist and the layout steps

# Find a cell or net of the patch, whose names come from a netlist
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of the patch is not in the layout"
  }
  return $net
}

# Find the driver of a net and the net behind repeaters
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set lib_cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0]
    if {[get_property $lib_cell is_inverter]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
# Mark a net whose wires the patch changes
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Apply a patch to the open block
# Registers whose cell has a twin in register_map are created as that twin, with their clock pin
# left for the caller. Sets the globals new_insts and new_registers.
proc apply_patch {patch register_map} {
  set block $::block
  set db [ord::get_db]
  set ::new_insts {}
  set ::new_registers {}
  # Create the patch's new nets
  set new_nets [dict get $patch new_nets]
  foreach name $new_nets {
    if {[$block findNet [db_name $name]] ne "NULL"} {
      error "eco: new net $name is already in the layout"
    }
    odb::dbNet_create $block [db_name $name]
  }
  puts "eco: [llength $new_nets] nets created"

  # Move the pins of kept cells
  # A pin that repair has moved behind a buffer still reads its old signal at the source.
  foreach change [dict get $patch changed] {
    set inst [find_inst [dict get $change instance]]
    if {$inst eq "NULL"} {
      error "eco: cell [dict get $change instance] of the patch is not in the layout"
    }
    set iterm [$inst findITerm [dict get $change pin]]
    set before [dict get $change before]
    if {$before ne ""} {
      set expected [find_net $before]
      set match NULL
      foreach candidate [concat [list $iterm] [$inst getITerms]] {
        set net [$candidate getNet]
        if {$net ne "NULL" && [$candidate isInputSignal] == [$iterm isInputSignal]
            && ([$net getName] eq [$expected getName] || [[source_net $net] getName] eq [$expected getName])} {
          set match $candidate
          break
        }
      }
      if {$match eq "NULL"} {
        error "eco: no pin of [$inst getName] is on $before"
      }
      if {$match ne $iterm} {
        puts "eco: [$inst getName] reads $before on [[$match getMTerm] getName], swapped by repair"
        set iterm $match
      }
    }
    set now [$iterm getNet]
    touch $now
    $iterm disconnect
    set after [dict get $change after]
    if {$after ne ""} {
      set net [find_net $after]
      $iterm connect $net
      touch $net
    }
  }
  puts "eco: [llength [dict get $patch changed]] pins moved"

  # Remove the cells that the patch takes out
  foreach removal [dict get $patch removed] {
    set inst [find_inst [dict get $removal instance]]
    if {$inst eq "NULL"} {
      error "eco: cell [dict get $removal instance] of the patch is not in the layout"
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
  }
  puts "eco: [llength [dict get $patch removed]] cells removed"

  # Add the new gates, and the new registers as their twins
  foreach addition [dict get $patch added] {
    set name [dict get $addition instance]
    set master_name [dict get $addition master]
    set scan 0
    if {[dict exists $register_map $master_name]} {
      set master_name [dict get $register_map $master_name]
      set scan 1
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    dict for {pin net_name} [dict get $addition pins] {
      if {$net_name eq ""} {
        continue
      }
      if {$scan && $pin eq "CLK"} {
        continue
      }
      set net [find_net $net_name]
      [$inst findITerm $pin] connect $net
      touch $net
    }
    lappend ::new_insts $inst
    if {$scan} {
      lappend ::new_registers $inst
    }
  }
  global_connect
  puts "eco: [llength $::new_insts] cells added, [llength $::new_registers] of them registers"

  # Remove the gates that nothing reads any more, repair's buffers among them
  set removed_dead 0
  set dead_names {}
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst]} {
        continue
      }
      set outputs 0
      set read 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set read 1
        }
      }
      if {$outputs && !$read} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        touch $net
      }
      lappend dead_names [$inst getName]
      set index [lsearch -exact $::new_insts $inst]
      if {$index >= 0} {
        set ::new_insts [lreplace $::new_insts $index $index]
      }
      odb::dbInst_destroy $inst
      incr removed_dead
    }
  }
  puts "eco: $removed_dead gates removed that nothing reads: $dead_names"

  # Drop the nets left with no pin
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset ::touched $name
      odb::dbNet_destroy $net
    }
  }
}
