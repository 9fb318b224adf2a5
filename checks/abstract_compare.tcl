# Port timing of the top, flat or from its abstract

set model $::env(COMPARE_MODEL)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)
set lanes {0 1 2 3 4 5 6 7}
set started [clock seconds]

proc say {text} {
  puts "abstract compare $::model $::corner: $text"
  flush stdout
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Ports by class, each with the clock of its abstract arc
set paths {
  fabric_in  fab_rx_flit[0]    core_clk
  fabric_in  fab_rx_flit[256]  core_clk
  fabric_in  fab_rx_flit[479]  core_clk
  fabric_in  fab_rx_valid      core_clk
  fabric_in  fab_tx_credit_valid core_clk
  fabric_out fab_tx_flit[0]    core_clk
  fabric_out fab_tx_flit[511]  core_clk
  fabric_out fab_link_up       core_clk
  fabric_out fab_rx_credit     core_clk
  phy_rx     lane0_rx_data[0]  lane0_rx_fclk
  phy_rx     lane3_rx_data[40] lane3_rx_fclk
  phy_rx     lane7_rx_data[63] lane7_rx_fclk
  phy_tx     lane0_tx_data[0]  lane0_tx_clk
  phy_tx     lane4_tx_data[31] lane4_tx_clk
  phy_tx     lane7_tx_data[63] lane7_tx_clk
  phy_tx     lane0_tx_fclk     lane0_tx_clk
  phy_tx     lane7_tx_fclk     lane7_tx_clk
  ring_in    ring_in_valid     ring_clk
  ring_in    ring_in_data[0]   ring_clk
  ring_out   ring_out_valid    ring_clk
  ring_out   ring_out_data[15] ring_clk
}

# Check the inputs
set needed [expr {$model eq "flat" ? {COMPARE_LIBS COMPARE_TOP_NETLIST COMPARE_LANE_NETLIST COMPARE_TOP_SPEF \
                                       COMPARE_LANE_SPEF COMPARE_SDC} : {COMPARE_ABSTRACT COMPARE_SDC}}]
if {$model ni {flat abstract}} {
  stop "unknown model $model"
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "cannot read $file"
    }
  }
}
file mkdir $out

if {$model eq "flat"} {

  # Link the top with the lane netlists, as the flat timing check does
  say "reading [llength $::env(COMPARE_LIBS)] libraries"
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(COMPARE_LANE_NETLIST)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design lnk_top
  foreach k $lanes {
    if {[llength [get_cells -quiet u_lane$k/*]] < 1000} {
      stop "u_lane$k is not the routed lane netlist"
    }
  }
  say "reading parasitics"
  read_spef $::env(COMPARE_TOP_SPEF)
  foreach k $lanes {
    read_spef -path u_lane$k $::env(COMPARE_LANE_SPEF)
  }

} else {

  # Wrap the abstract in a module with the same ports, so that one set of constraints serves both
  say "reading $::env(COMPARE_ABSTRACT)"
  read_liberty $::env(COMPARE_ABSTRACT)
  set cells [get_lib_cells -quiet */lnk_top]
  if {[llength $cells] != 1} {
    stop "the abstract holds no single cell lnk_top"
  }
  set buses {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set names {}
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    if {$direction ni {input output}} {
      stop "abstract pin $name is $direction"
    }
    set range ""
    if {[dict exists $buses $name]} {
      set bits [dict get $buses $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".${name}(${name})"
  }
  set wrapper [open $out/abstract_wrapper.v w]
  puts $wrapper "module abstract_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  lnk_top u_top ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out/abstract_wrapper.v
  link_design abstract_wrapper
}

# Read the comparison constraints, with the derates on the flat design
# The abstract's check arcs already hold the derates, and a derate on cell delays leaves check arcs
# alone, so COMPARE_PARENT_DERATE=1 derates the abstract's delay arcs as a parent design would.
set parent_derate [expr {[info exists ::env(COMPARE_PARENT_DERATE)] && $::env(COMPARE_PARENT_DERATE) eq "1"}]
set ::derate [expr {$model eq "flat" || $parent_derate}]
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# Give each port of the list a zero budget against the clock of its arc
foreach {class port clock} $paths {
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    stop "no port $port"
  }
  if {[llength [get_clocks -quiet $clock]] != 1} {
    stop "no clock $clock"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $object
  } else {
    set_output_delay 0.0 -clock $clock $object
  }
}

# Edge time of the clock that launches a path
proc launch_time {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock mark]} {
    stop "unparsed path tag [$path tag]"
  }
  [sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Setup and hold at an input port come from the worst slack against a zero budget with no
# uncertainty, as the abstract's check arcs do; an output gives its latest and earliest arrival
# after the launching edge.
say "timing"
set channel [open $out/ports_$corner.csv w]
puts $channel "model,corner,class,port,clock,check,value_ps,endpoint"
set rows 0
foreach {class port clock} $paths {
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  foreach {check delay} [expr {$input ? {setup max hold min} : {max_delay max min_delay min}}] {
    set ends [find_timing_paths -path_delay $delay {*}[expr {$input ? "-from" : "-to"}] $object \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      stop "$port: no $delay path"
    }
    set end [lindex $ends 0]
    set target [$end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} {
      stop "$port: the $delay path is not timed against $clock"
    }
    if {$check eq "setup"} {
      set value [expr {[[sta::find_clock $clock] period] - [$end slack]}]
    } elseif {$check eq "hold"} {
      set value [expr {-[$end slack]}]
    } else {
      set value [expr {[$end data_arrival_time] - [launch_time [$end path]]}]
    }
    puts $channel "$model,$corner,$class,$port,$clock,$check,[ps $value],[get_full_name [$end pin]]"
    incr rows
  }
}
close $channel
if {$rows != [llength $paths] / 3 * 2} {
  stop "$rows rows written"
}
say "$rows port figures in $out/ports_$corner.csv after [expr {[clock seconds] - $started}] s"
