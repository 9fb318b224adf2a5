# Lane row and SRAM columns

set block [ord::get_db_block]

# Place the lanes by their index and the SRAMs by bank, replay buffer and slice
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master && [regexp {u_lane(\d+)$} $name -> lane]} {
    lassign [lsearch -inline -index 0 $lane_places $lane] index x y orient
  } elseif {$master eq $sram_master && [regexp {(bank\d|replay)_slice(\d)} $name -> role slice]} {
    set entry [lsearch -inline -all -index 0 $sram_places $role]
    lassign [lsearch -inline -index 1 $entry $slice] role column x y orient
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}
puts "floorplan: $placed macros placed"

# Cut the rows round the macros, and take them out of the lane row with its channels
# The channels carry only the wires between neighbouring lanes, so they get no rows and no taps.
# The rows of the strip under the lanes stay, for the PHY pins' buffers.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set dbu [$block getDbUnitsPerMicron]
lassign $lane_row x0 y0 x1 y1
set left [expr {round(($x0 - $macro_halo) * $dbu)}]
set right [expr {round(($x1 + $macro_halo) * $dbu)}]
set bottom [expr {round(($y0 - $macro_halo) * $dbu)}]
set top [expr {round(($y1 + $macro_halo) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed row pieces removed from the lane row"

# Keep standard cells off the lane row and off a halo round each SRAM
create_blockage -region [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] \
  [expr {$y1 + $macro_halo}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                               [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                               [expr {[$box xMax] / double($dbu) + $macro_halo}] \
                               [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# Take the rows off the empty east end and the strip beside the last lane
# Those areas hold no logic, so they get no rows, no taps and no spares.
set cut 0
foreach box $keepouts {
  lassign [lmap value $box {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $ky1 || [$row_box yMax] <= $ky0 || [$row_box xMin] >= $kx1 || [$row_box xMax] <= $kx0} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    incr cut
    if {$kx0 - $x0 >= $spacing} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr {($kx0 - $x0) / $spacing}] $spacing
    }
    if {$x1 - $kx1 >= $spacing} {
      set start [expr {$x0 + (($kx1 - $x0 + $spacing - 1) / $spacing) * $spacing}]
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($x1 - $start) / $spacing}] $spacing
    }
  }
}
puts "floorplan: $cut rows cut back from the keep-outs"
