# Functional patch on the frozen synthesized netlist

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/lnk_top.tcl
set_thread_count $::env(FLOW_THREADS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $slow_libs $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(ECO_FROZEN_NETLIST)
link_design $top_module
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Write the frozen netlist as the router holds it, with the pins of every cell and the masters at
# which a trace of the logic stops (registers, latches and macros)
if {![info exists ::env(ECO_PATCH)]} {
  write_verilog $out/frozen.v
  set sinks [open $out/sink_cells.txt w]
  set pins [open $out/cell_pins.txt w]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential] || [$master isBlock]} {
        puts $sinks [$master getName]
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        puts $pins "[$master getName] [$mterm getName] [string tolower [$mterm getIoType]]"
      }
    }
  }
  close $sinks
  close $pins
  puts "eco: [llength [$block getInsts]] frozen cells written to $out/frozen.v"
  exit 0
}

# Find a cell or net of the patch by its netlist name
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: cell $name of the patch is not in the netlist"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of the patch is not in the netlist"
  }
  return $net
}

# Create the new nets
# ECO_KEEP_PINS leaves every pin of a frozen cell where it is, so that only the new cells stand
# beside the frozen logic.
source $::env(ECO_PATCH)
foreach name [dict get $patch new_nets] {
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "eco: new net $name is already in the netlist"
  }
  odb::dbNet_create $block [db_name $name]
}
puts "eco: [llength [dict get $patch new_nets]] nets created"

# Move the pins of frozen cells
set moved 0
if {![info exists ::env(ECO_KEEP_PINS)]} {
  foreach change [dict get $patch rewires] {
    set inst [find_inst [dict get $change instance]]
    set iterm [$inst findITerm [dict get $change pin]]
    set now [$iterm getNet]
    if {$now eq "NULL" || [$now getName] ne [[find_net [dict get $change before]] getName]} {
      error "eco: [dict get $change instance] [dict get $change pin] is not on [dict get $change before]"
    }
    $iterm disconnect
    $iterm connect [find_net [dict get $change after]]
    incr moved
  }
}
puts "eco: $moved pins of frozen cells moved"

# Add the new registers and gates
set db [ord::get_db]
foreach addition [dict get $patch added] {
  set master [$db findMaster [dict get $addition master]]
  if {$master eq "NULL"} {
    error "eco: no cell [dict get $addition master]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $addition instance]]]
  dict for {pin net_name} [dict get $addition nets] {
    [$inst findITerm $pin] connect [find_net $net_name]
  }
}
puts "eco: [llength [dict get $patch added]] cells added"
write_verilog $::env(ECO_NETLIST)
