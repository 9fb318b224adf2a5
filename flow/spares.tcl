# Spare clusters

source [file join [file dirname [info script]] open.tcl]
source $results/spares_data.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the rows by their lower edge
set rows [lmap entry [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]] {
  lindex $entry 1
}]

# Occupied spans of each row, from the cells already placed (taps, end caps, macros)
proc row_key {row} {
  set box [$row getBBox]
  return "[$box xMin],[$box yMin]"
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
        [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      dict lappend taken [row_key $row] [list [$box xMin] [$box xMax]]
    }
  }
}

# Place blockages count as taken too
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
        [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      dict lappend taken [row_key $row] [list [$box xMin] [$box xMax]]
    }
  }
}

# Find a free span of a width in a row, nearest to a left edge
proc free_span {row left width} {
  set box [$row getBBox]
  set site [$row getSpacing]
  set spans [expr {[dict exists $::taken [row_key $row]] ? [dict get $::taken [row_key $row]] : {}}]
  for {set step 0} {$step <= 120} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$left + $sign * $step * $site}]
      set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

# Place and tie each cluster
# A cluster takes two neighbouring rows, half its width in each, centred on its grid point, and is
# locked, which the detailed placement stage keeps while it frees the firm port registers. Its
# inputs all go to the net of its own tie cell, so that a change can cut one free in metal.
set placed 0
foreach cluster $spare_clusters {
  lassign $cluster grid_row grid_column x y
  set prefix "spare_${grid_row}_${grid_column}"
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  # Split the cells into two rows of about equal width
  set halves {{} {}}
  set widths {0 0}
  foreach {key master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set half [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list [list $key $master]]]
    lset widths $half [expr {[lindex $widths $half] + [$master getWidth]}]
  }

  # Take the row that holds the point and the nearer of its neighbours, then any two that fit
  set order [lsort -integer -index 0 [lmap row $rows {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
  }]]
  set chosen {}
  foreach entry $order {
    set row [lindex $entry 1]
    set half [llength $chosen]
    set width [lindex $widths $half]
    set left [free_span $row [expr {$x - $width / 2}] $width]
    if {$left ne "" && abs($left + $width / 2 - $x) <= 2 * $dbu} {
      lappend chosen [list $row $left]
      dict lappend taken [row_key $row] [list $left [expr {$left + $width}]]
    }
    if {[llength $chosen] == 2} {
      break
    }
  }
  if {[llength $chosen] < 2} {
    error "spares: no room for cluster $prefix near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }

  # Create the cells in their rows, fixed
  set tie_net [odb::dbNet_create $block "${prefix}_tie"]
  set cells {}
  foreach half {0 1} {
    lassign [lindex $chosen $half] row left
    set orient [$row getOrient]
    set y_row [[$row getBBox] yMin]
    foreach item [lindex $halves $half] {
      lassign $item key master
      set inst [odb::dbInst_create $block $master "${prefix}_$key"]
      $inst setOrient $orient
      $inst setLocation $left $y_row
      $inst setPlacementStatus LOCKED
      set left [expr {$left + [$master getWidth]}]
      lappend cells $key $inst
    }
  }

  # Tie every input to the cluster's own tie cell
  foreach {key inst} $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$key eq $spare_tie_key} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr placed
}
global_connect
puts "spares: $placed clusters of [expr {[llength $spare_cells] / 2}] cells placed and tied"

save_stage 3_1_spares
