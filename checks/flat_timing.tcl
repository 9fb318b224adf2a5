# Flat timing of the top and its eight lanes

set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set out $::env(CHECKS_OUT)
set lanes {0 1 2 3 4 5 6 7}
set started [clock seconds]

proc say {text} {
  puts "flat timing $::mode $::corner: $text"
  flush stdout
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Check the inputs
foreach name {CHECKS_LIBS CHECKS_TOP_NETLIST CHECKS_LANE_NETLIST CHECKS_TOP_SPEF CHECKS_LANE_SPEF CHECKS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_TOP_NETLIST) $::env(CHECKS_LANE_NETLIST) \
                $::env(CHECKS_TOP_SPEF) $::env(CHECKS_LANE_SPEF) $::env(CHECKS_SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*]

# Read the cells of this corner
say "reading [llength $::env(CHECKS_LIBS)] libraries"
foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}

# Link the top with the lanes as netlists, not as their abstract
say "linking"
read_verilog $::env(CHECKS_LANE_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
link_design lnk_top

# Check that every cell found its timing view. Taps and fillers have none.
set references {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict incr references [get_property $cell ref_name]
  }
}
dict for {reference count} $references {
  if {![llength [get_lib_cells -quiet */$reference]] && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    stop "no timing view of $reference ($count instances)"
  }
}
say "[dict size $references] kinds of cells, every one with a timing view"

# Check that each lane instance is the lane netlist
foreach k $lanes {
  set lane [get_cells -quiet u_lane$k]
  if {[llength $lane] != 1 || [get_property $lane ref_name] ne "lnk_lane"} {
    stop "u_lane$k is not an instance of the lane netlist"
  }
  if {[llength [get_cells -quiet u_lane$k/*]] < 1000} {
    stop "u_lane$k holds too few cells to be the routed lane"
  }
}

# Annotate the top, then each lane with the lane's own parasitics
say "reading parasitics"
read_spef $::env(CHECKS_TOP_SPEF)
foreach k $lanes {
  read_spef -path u_lane$k $::env(CHECKS_LANE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set lines [split [read $channel] "\n"]
close $channel
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  stop "no parasitic annotation summary"
}

# Count the drivers left without parasitics, except those of nets with no
# load, which extraction leaves out
set unannotated 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [set port [get_ports -quiet $name]]] == 1} {
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pin] != 1 || [llength $loads] || [llength $ports] > 1} {
    incr unannotated
    if {$unannotated <= 10} {
      say "no parasitics at $name"
    }
  }
}
if {$unannotated > 0} {
  stop "$unannotated of $listed drivers without parasitics drive loads"
}
if {![regexp {Found (\d+) partially unannotated drivers} [join $lines "\n"] -> partial] || $partial > 0} {
  stop "drivers with partial parasitics (annotation.txt)"
}
say "$listed drivers without parasitics, none with a load"

# Read the mode's constraints on the propagated tree
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a kit clock gate whose test enable is
# held at 1, which leaves every register behind the gate untimed in shift.
# The test enables are held at 0 here instead, which keeps the gate's clock
# path as it is.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
  }
}

# Bound the lane crossings as the lane's own constraints do. The top's
# constraints see the lane as a block and leave them out.
if {$mode eq "func"} {
  foreach k $lanes {
    foreach clock [list lane${k}_rx_fclk lane${k}_tx_clk] {
      if {[llength [get_clocks -quiet $clock]] != 1} {
        stop "no clock $clock"
      }
      foreach {launch capture} [list $clock core_clk core_clk $clock] {
        set_max_delay 400.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}

# Time the design once
say "timing"
report_checks -path_delay max -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -digits 1 > $out/worst_hold.txt
say "timed after [expr {[clock seconds] - $started}] s"

# Edge times of each clock, for latencies
proc edge_time {clock edge} {
  if {![info exists ::edge_times($clock,$edge)]} {
    set ::edge_times($clock,$edge) [[sta::find_clock $clock] time $edge]
  }
  return $::edge_times($clock,$edge)
}

# Early and late arrival at one transition of a pin, by launching clock and edge.
# Clock tags give the latency of the clock itself; data tags the arrival of data.
proc arrivals {pin transition want} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) (\(clock )?} [$path tag] -> clock mark is_clock]} continue
      if {($want eq "clock") != ($is_clock ne "")} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [edge_time $clock $edge]}]
      set key [list $clock $edge]
      if {![dict exists $found $key]} {
        dict set found $key [list $time $time]
      }
      lassign [dict get $found $key] early late
      if {$side eq "min"} {
        set early [expr {min($early, $time)}]
      } else {
        set late [expr {max($late, $time)}]
      }
      dict set found $key [list $early $late]
    }
    $paths finish
  }
  return $found
}

# Clock pin of the register that launches a path, found by walking back from its end
proc launch_pin_of {path} {
  foreach pin [lrange [$path pins] 1 end] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return ""
}

# Lane number of an instance, or top
proc lane_of {name} {
  if {[regexp {^u_lane(\d+)/} $name -> k]} {
    return $k
  }
  return top
}

# Capturing edge of each register cell, from its setup check, and whether it is a latch
proc read_clock_pin {cell_name pin} {
  if {![info exists ::capture_edges($cell_name)]} {
    set ::capture_edges($cell_name) rise
    set ::latches($cell_name) 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "setup"} {
        set ::capture_edges($cell_name) [[lindex [$edge timing_arcs] 0] from_edge_name]
      } elseif {$role eq "Latch En to Q"} {
        set ::latches($cell_name) 1
      }
    }
    $edges finish
  }
}

proc capture_edge {cell_name pin} {
  read_clock_pin $cell_name $pin
  return $::capture_edges($cell_name)
}

proc is_latch {cell_name pin} {
  read_clock_pin $cell_name $pin
  return $::latches($cell_name)
}

# Clock pin of a register instance
proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# Set the spare flops apart
# Their clock pins are tied low until a change puts them to use, so no clock reaches them.
set register_pins {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} {
    incr spare_flops
  } else {
    lappend register_pins $pin
  }
}
say "$spare_flops spare flops, left out of the clock arrivals"

# Record the clock arrival at every register and SRAM clock pin
say "clock arrivals"
set channel [open $out/clock_arrival.csv w]
puts $channel "pin,lane,kind,clock,edge,early_ps,late_ps"
set sinks 0
set unclocked {}
foreach pin $register_pins {
  set instance [$pin instance]
  set cell_name [get_property $instance ref_name]
  if {[get_property $instance is_memory]} {
    set kind sram
  } elseif {[is_latch $cell_name $pin]} {
    set kind latch
  } else {
    set kind flop
  }
  set transition [capture_edge $cell_name $pin]
  set name [get_full_name $pin]
  set found [arrivals $pin $transition clock]
  if {![dict size $found]} {
    lappend unclocked $name
  }
  dict for {key times} $found {
    lassign $key clock edge
    lassign $times early late
    puts $channel "$name,[lane_of $name],$kind,$clock,$edge,[ps $early],[ps $late]"
    incr sinks
  }
}
close $channel
if {[llength $unclocked]} {
  stop "no clock reaches [llength $unclocked] register clock pins, such as [lrange $unclocked 0 2]"
}
say "$sinks register and SRAM clock arrivals"

# Worst slack of a set of path ends, with its endpoint
proc worst {ends} {
  set slack ""
  set endpoint ""
  foreach end $ends {
    if {$slack eq "" || [$end slack] < $slack} {
      set slack [$end slack]
      set endpoint [get_full_name [$end pin]]
    }
  }
  if {$slack eq ""} {
    return [list "" ""]
  }
  return [list [ps $slack] $endpoint]
}

# Worst setup and hold for each capturing clock
say "slack by clock"
set channel [open $out/slack_clock.csv w]
puts $channel "clock,check,slack_ps,endpoint"
foreach {check delay} {setup max hold min} {
  set by_clock {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
    dict lappend by_clock $clock $end
  }
  dict for {clock ends} $by_clock {
    puts $channel "$clock,$check,[join [worst $ends] ,]"
  }
}
close $channel

# Worst setup and hold of each lane, at its cells and its ports
say "slack by lane"
set channel [open $out/slack_lane.csv w]
puts $channel "lane,check,slack_ps,endpoint"
foreach k $lanes {
  set ends_at [concat [get_cells u_lane$k/*] [get_ports -quiet lane${k}_*]]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -to $ends_at -group_path_count 1 -endpoint_path_count 1]
    lassign [worst $ends] slack endpoint
    if {$slack eq ""} {
      stop "lane $k has no constrained $check endpoint"
    }
    puts $channel "$k,$check,$slack,$endpoint"
  }
}
close $channel

if {$mode eq "func"} {

  # Find each lane's receive capture flops from its data pins
  say "receive capture flops"
  set channel [open $out/rx_capture.csv w]
  puts $channel "lane,port,instance,clock,early_ps,late_ps"
  foreach k $lanes {
    set captured 0
    foreach port [get_ports lane${k}_rx_data*] {
      foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs timing] {
        set instance [$pin instance]
        set clock_pin [clock_pin_of $instance]
        if {$clock_pin eq ""} continue
        set cell_name [get_property $instance ref_name]
        dict for {key times} [arrivals $clock_pin [capture_edge $cell_name $clock_pin] clock] {
          puts $channel "$k,[get_full_name $port],[get_full_name $instance],[lindex $key 0],[ps [lindex $times 0]],[ps [lindex $times 1]]"
        }
        incr captured
      }
    }
    if {$captured < 64} {
      stop "lane $k: only $captured receive capture flops found"
    }
  }
  close $channel

  # Compare transmit data with the forwarded clock at the pins. Each row names
  # the edge of tx_clk that it comes from, so that the clock edge launched
  # together with the data can be told from the other.
  say "transmit pins"
  set channel [open $out/tx_ports.csv w]
  puts $channel "lane,port,kind,transition,clock,source_edge,early_ps,late_ps"
  foreach k $lanes {
    set source lane${k}_tx_clk
    set forwarded lane${k}_tx_fclk
    set period [[sta::find_clock $source] period]
    set data_pins 0
    foreach port [get_ports lane${k}_tx_data*] {
      set pin [sta::get_port_pin $port]
      foreach transition {rise fall} {
        dict for {key times} [arrivals $pin $transition data] {
          lassign $key clock edge
          if {$clock ne $source} continue
          puts $channel "$k,[get_full_name $port],data,$transition,$clock,$edge,[ps [lindex $times 0]],[ps [lindex $times 1]]"
          incr data_pins
        }
      }
    }
    set clock_edges 0
    set pin [sta::get_port_pin [get_ports $forwarded]]
    foreach transition {rise fall} {
      dict for {key times} [arrivals $pin $transition clock] {
        lassign $key clock edge
        if {$clock ne $forwarded} continue
        set offset [expr {fmod([edge_time $forwarded $edge] - [edge_time $source rise] + 2 * $period, $period)}]
        set source_edge [expr {abs($offset) < 1e-13 || abs($offset - $period) < 1e-13 ? "rise" : "fall"}]
        puts $channel "$k,$forwarded,clock,$transition,$clock,$source_edge,[ps [lindex $times 0]],[ps [lindex $times 1]]"
        incr clock_edges
      }
    }
    if {$data_pins < 128 || $clock_edges < 2} {
      stop "lane $k: $data_pins transmit data arrivals and $clock_edges forwarded clock edges"
    }

    # Find the last clock pin shared by every data launch and the forwarded
    # clock. Its own early to late spread is common to all, as in a timing
    # check with reconvergence pessimism removed. The forwarded clock's own
    # path starts at its port, so it is followed from the cell that drives
    # the port instead.
    set ends [lmap port [get_ports lane${k}_tx_data*] { sta::get_port_pin $port }]
    foreach pin [get_fanin -to [sta::get_port_pin [get_ports $forwarded]] -flat -pin_levels 1] {
      if {[get_full_name $pin] ne $forwarded && [get_property $pin direction] eq "output"} {
        lappend ends $pin
      }
    }
    if {[llength $ends] != 65} {
      stop "lane $k: [llength $ends] transmit pins and drivers of $forwarded, expected 65"
    }
    set shared {}
    foreach pin $ends {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
      if {$path eq "NULL" || $path eq ""} {
        stop "lane $k: nothing reaches [get_full_name $pin]"
      }
      set chain [lreverse [$path pins]]
      if {![llength $shared]} {
        set shared $chain
        continue
      }
      set length 0
      foreach mine $shared theirs $chain {
        if {$mine eq "" || $theirs eq "" || [get_full_name $mine] ne [get_full_name $theirs]} break
        incr length
      }
      set shared [lrange $shared 0 [expr {$length - 1}]]
    }
    if {![llength $shared]} {
      stop "lane $k: the transmit data and $forwarded share no clock source"
    }
    set common [lindex $shared end]
    set found 0
    foreach transition {rise fall} {
      dict for {key times} [arrivals $common $transition clock] {
        if {$key ne [list $source rise]} continue
        puts $channel "$k,[get_full_name $common],common,$transition,$source,rise,[ps [lindex $times 0]],[ps [lindex $times 1]]"
        incr found
      }
    }
    if {$found != 1} {
      stop "lane $k: no single $source arrival at the shared pin [get_full_name $common]"
    }
  }
  close $channel

  # Follow each Gray pointer bit from its launch to its first synchronizer stage
  say "Gray pointers"
  set channel [open $out/gray.csv w]
  puts $channel "lane,bus,bit,launch,launch_clock,launch_early_ps,launch_late_ps,data_early_ps,data_late_ps,capture_clock,capture_early_ps,capture_late_ps"
  foreach k $lanes {
    foreach side {rx tx} {
      set buses {}
      foreach cell [get_cells -quiet u_lane$k/u_$side.u_fifo.*stage1*] {
        set name [get_full_name $cell]
        if {![regexp {^(.*)[/.]stage1\[\d+\]} $name -> bus]} continue
        dict lappend buses [regsub {^u_lane\d+/} $bus {}] $cell
      }
      if {[dict size $buses] != 2} {
        stop "lane $k: found [dict size $buses] pointer synchronizers under u_$side.u_fifo, not 2"
      }
      dict for {bus cells} $buses {
        if {[llength $cells] < 2} {
          stop "lane $k: $bus has [llength $cells] bit"
        }
        foreach cell $cells {
          set data_pin [get_pins -quiet -of_objects $cell -filter "name == D"]
          set clock_pin [clock_pin_of $cell]
          if {[llength $data_pin] != 1 || $clock_pin eq ""} {
            stop "lane $k: [get_full_name $cell] has no D or clock pin"
          }
          set path [sta::vertex_worst_arrival_path [lindex [$data_pin vertices] 0] max]
          if {$path eq "NULL" || $path eq ""} {
            stop "lane $k: no data reaches [get_full_name $data_pin]"
          }
          set launch_pin [launch_pin_of $path]
          if {$launch_pin eq ""} {
            stop "lane $k: [get_full_name $data_pin] is not launched by a register"
          }
          set launch [$launch_pin instance]
          set launch_times [arrivals $launch_pin [capture_edge [get_property $launch ref_name] $launch_pin] clock]
          set capture_times [arrivals $clock_pin [capture_edge [get_property $cell ref_name] $clock_pin] clock]
          set data_times {}
          foreach transition {rise fall} {
            dict for {key times} [arrivals $data_pin $transition data] {
              dict lappend data_times [lindex $key 0] {*}$times
            }
          }
          if {[dict size $launch_times] != 1 || [dict size $capture_times] != 1} {
            stop "lane $k: [get_full_name $cell] or its launch has no single clock"
          }
          lassign [dict keys $launch_times] launch_key
          lassign [dict keys $capture_times] capture_key
          set launch_clock [lindex $launch_key 0]
          if {![dict exists $data_times $launch_clock]} {
            stop "lane $k: no $launch_clock data at [get_full_name $data_pin]"
          }
          set values [dict get $data_times $launch_clock]
          lassign [dict get $launch_times $launch_key] launch_early launch_late
          lassign [dict get $capture_times $capture_key] capture_early capture_late
          puts $channel [join [list $k $bus [get_full_name $cell] [get_full_name $launch] $launch_clock \
                                 [ps $launch_early] [ps $launch_late] \
                                 [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] \
                                 [lindex $capture_key 0] [ps $capture_early] [ps $capture_late]] ,]
        }
      }
    }
  }
  close $channel
}

if {$mode eq "shift"} {

  # Split each lane's registers by the tree that clocks them: the lane's
  # core_clk tree, or the rx_fclk, tx_clk and ring_clk multiplexers
  say "hold between lane clock trees"
  set channel [open $out/tree_hold.csv w]
  puts $channel "lane,from_tree,to_tree,slack_ps,failing_ends,startpoint,endpoint"
  set registers {}
  foreach pin $register_pins {
    dict set registers [get_full_name $pin] $pin
  }
  foreach k $lanes {
    set trees {}
    set taken {}
    foreach tree {rx tx ring} {
      # The multiplexer cell's own output; the layout may add buffers under the same name
      set roots [lmap pin [get_pins -quiet u_lane$k/u_${tree}_clock_mux/u_mux/*] {
        expr {[get_property $pin direction] eq "output" && [sta::is_clock $pin] ? $pin : [continue]}
      }]
      if {[llength $roots] != 1} {
        stop "lane $k: [llength $roots] clock outputs of its $tree clock multiplexer"
      }
      set pins {}
      foreach pin [get_fanout -from $roots -flat -endpoints_only -trace_arcs all] {
        set name [get_full_name $pin]
        if {[dict exists $registers $name]} {
          lappend pins [dict get $registers $name]
          dict set taken $name 1
        }
      }
      if {![llength $pins]} {
        stop "lane $k: no register behind its $tree clock multiplexer"
      }
      dict set trees $tree $pins
    }
    set core_pins {}
    dict for {name pin} $registers {
      if {[string match "u_lane$k/*" $name] && ![dict exists $taken $name]} {
        lappend core_pins $pin
      }
    }
    if {![llength $core_pins]} {
      stop "lane $k: no register on its core_clk tree"
    }
    dict set trees core $core_pins
    say "lane $k: core [llength $core_pins], rx [llength [dict get $trees rx]], tx [llength [dict get $trees tx]], ring [llength [dict get $trees ring]] registers"

    # Take the worst hold path into each register from each tree, and keep
    # those that cross between the core tree and a multiplexed one
    set tree_of {}
    dict for {tree pins} $trees {
      foreach pin $pins {
        dict set tree_of [get_full_name [$pin instance]] $tree
      }
    }
    set worst {}
    set failing {}
    dict for {from pins} $trees {
      foreach end [find_timing_paths -path_delay min -from $pins -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [[$end pin] instance]]
        if {![dict exists $tree_of $endpoint]} continue
        set to [dict get $tree_of $endpoint]
        if {$from eq $to || ($from ne "core" && $to ne "core")} continue
        set slack [$end slack]
        if {$slack < 0} {
          dict incr failing $from,$to
        }
        if {![dict exists $worst $from,$to] || $slack < [lindex [dict get $worst $from,$to] 0]} {
          dict set worst $from,$to [list $slack [get_full_name [launch_pin_of [$end path]]] [get_full_name [$end pin]]]
        }
      }
    }
    foreach tree {rx tx ring} {
      foreach pair [list core,$tree $tree,core] {
        set count [expr {[dict exists $failing $pair] ? [dict get $failing $pair] : 0}]
        if {[dict exists $worst $pair]} {
          lassign [dict get $worst $pair] slack startpoint endpoint
          puts $channel "$k,$pair,[ps $slack],$count,$startpoint,$endpoint"
        } else {
          puts $channel "$k,$pair,,0,,"
        }
      }
    }
  }
  close $channel
}

# Mark the reports complete
set channel [open $out/complete.txt w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "top_netlist $::env(CHECKS_TOP_NETLIST)"
puts $channel "lane_netlist $::env(CHECKS_LANE_NETLIST)"
puts $channel "top_spef $::env(CHECKS_TOP_SPEF)"
puts $channel "lane_spef $::env(CHECKS_LANE_SPEF)"
puts $channel "seconds [expr {[clock seconds] - $started}]"
close $channel
say "done in [expr {[clock seconds] - $started}] s"
