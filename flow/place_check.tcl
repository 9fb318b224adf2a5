# Checks on the globally placed design

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
set report [open $reports/place_check.txt w]

# Report one finding
proc finding {check text} {
  puts $::report "$check: $text"
  puts "check: $check: $text"
  incr ::failures
}

# Read the constraints again and fail on any object that they name and the design lacks
with_output_to_variable sdc_messages {read_sdc $::env(FLOW_SDC)}
foreach line [split $sdc_messages "\n"] {
  if {[string match "*WARNING STA-*" $line] || [string match "*ERROR*" $line]} {
    finding constraints [string trim $line]
  }
}

# Unconstrained endpoints and unclocked registers
# An output that is the source of a clock, such as the forwarded transmit clock, carries no data.
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (is|are) \d+} $line]} {
    set listing 1
    continue
  }
  if {![string match "  *" $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  # Spare registers have their clock tied low on purpose, and the spare check holds them to that
  if {[string match spare_*_sff?/CLK $name]} {
    continue
  }
  finding endpoints $name
}

# Macros inside the die, on the manufacturing grid and apart
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    finding macros "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    finding macros "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    finding macros "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      finding macros "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply pins of every cell on the supply nets, and the grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr unconnected] <= 20} {
        finding supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$unconnected > 20} {
  finding supplies "[expr {$unconnected - 20}] more supply pins are not connected"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    finding supplies "$net: $message"
  }
}

close $report
if {$failures} {
  puts "check: $failures findings, see $reports/place_check.txt"
  exit 1
}
puts "check: constraints, endpoints, macros and supplies pass"
