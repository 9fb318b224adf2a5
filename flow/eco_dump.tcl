# Places and connections that the spare assignment needs, from the open start database
# Writes one line per fact, tab-separated, with places in um (the centre of a pin's shapes):
#   spare NAME MASTER X Y                  every spare cell but the tie cells
#   signal SIGNAL NET DRIVER PIN X Y SLACK  a frozen signal of the patch, its driver and its worst setup slack (ps)
#   pin INSTANCE PIN NET X Y               a frozen pin that the patch names
#   leaf NET DRIVER X Y ARRIVAL            a clock net of the patch or another leaf of its tree, its driver and
#                                          the latest arrival of its rising edge there at the slow corner (ps)
#   sink NET INSTANCE X Y SI_NET SI_DRIVER  a register on a clock net of the patch or such a leaf, with its scan input
#   scan_enable NET INSTANCE PIN X Y       an input of the scan enable tree's nets

proc eco_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Resolve a signal of the terms on the open database: qn:REG, d:REG or clock:REG
proc eco_signal_net {signal} {
  set block [ord::get_db_block]
  if {![regexp {^(qn|d|clock):(.+)$} $signal -> kind name]} {
    error "eco: cannot resolve signal $signal"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name for $signal"
  }
  set pin [dict get {qn QN d D clock CLK} $kind]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name has no net on $pin"
  }
  return [list $inst $iterm [$iterm getNet]]
}

proc eco_write_dump {patch_file dump_file} {
  set block [ord::get_db_block]
  # The patch's frozen signals and moved pins, one a line, read from its JSON by Python
  set listed [exec python3 -c {
import json, sys
patch = json.load(open(sys.argv[1]))
for cell in patch["added"]:
    for signal in cell["signals"].values():
        if not signal.startswith("net:"):
            print("signal", signal)
for rewire in patch["rewires"]:
    print("rewire", rewire["instance"], rewire["pin"])
} $patch_file]
  set out [open $dump_file w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tielo $name]} {
      continue
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    puts $out [join [list spare $name [[$inst getMaster] getName] \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] \t]
    incr count
  }
  set seen [dict create]
  set clock_nets [dict create]
  foreach line [split $listed \n] {
    if {[lindex $line 0] ne "signal"} {
      continue
    }
    set signal [lindex $line 1]
    if {1} {
      if {[dict exists $seen $signal]} {
        continue
      }
      dict set seen $signal 1
      lassign [eco_signal_net $signal] inst iterm net
      set driver [eco_net_driver $net]
      if {$driver eq "NULL"} {
        error "eco: the net [$net getName] of $signal has no driver"
      }
      # The worst setup slack through the driver at the slow corner, which bounds the load that a tap may add
      set slack 1e6
      set sta_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$sta_pin eq ""} {
        error "eco: the timer finds no pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
      if {![string match clock:* $signal]} {
        set paths [find_timing_paths -through $sta_pin -path_delay max -scenes [lindex $::corners 0] -group_path_count 1]
        if {[llength $paths]} {
          set slack [format %.1f [get_property [lindex $paths 0] slack]]
        }
      }
      puts $out [join [concat [list signal $signal [$net getName] [[$driver getInst] getName] \
        [[$driver getMTerm] getName]] [eco_pin_xy $driver] [list $slack]] \t]
      if {[string match clock:* $signal]} {
        dict set clock_nets [$net getName] $net
      }
    }
  }
  foreach line [split $listed \n] {
    if {[lindex $line 0] ne "rewire"} {
      continue
    }
    lassign $line - name pin
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    puts $out [join [concat [list pin [$inst getName] $pin [[$iterm getNet] getName]] [eco_pin_xy $iterm]] \t]
  }
  # Every other leaf of the trees of those clock nets, which a new register may take instead
  set leaves [dict create]
  dict for {name net} $clock_nets {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> root]} {
      foreach other [$block getNets] {
        set other_name [$other getName]
        if {[string match "clknet_leaf_*_$root" $other_name] && [regexp {^clknet_leaf_[0-9]+_(.+)$} $other_name -> other_root]
            && $other_root eq $root && ![dict exists $clock_nets $other_name]} {
          dict set leaves $other_name $other
        }
      }
    }
  }
  dict for {name net} [dict merge $clock_nets $leaves] {
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    # The latest arrival of the leaf's rising clock at its driver's output, at the slow corner
    set sta_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [expr {$sta_pin eq "" ? "" : [get_property $sta_pin arrival_max_rise]}]
    if {![string is double -strict $arrival]} {
      error "eco: no clock arrival at the driver of the leaf $name"
    }
    puts $out [join [concat [list leaf $name [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
      [eco_pin_xy $driver] [list [format %.1f $arrival]]] \t]
  }
  # The registers of each clock net and leaf, with what drives their scan inputs
  dict for {name net} [dict merge $clock_nets $leaves] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set si [$inst findITerm SI]
      set si_net NONE
      set si_driver NONE
      if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set si_net [[$si getNet] getName]
        set driver [eco_net_driver [$si getNet]]
        if {$driver ne "NULL"} {
          set si_driver [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
      }
      puts $out [join [concat [list sink $name [$inst getName]] [eco_pin_xy $iterm] [list $si_net $si_driver]] \t]
    }
  }
  # The scan enable tree, from the port through its buffers
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      puts $out [join [concat [list scan_enable [$net getName] [$inst getName] [[$iterm getMTerm] getName]] \
        [eco_pin_xy $iterm]] \t]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  close $out
  puts "eco: $count spare cells and the patch's frozen pins written to $dump_file"
}
