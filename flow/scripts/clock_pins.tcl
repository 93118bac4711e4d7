# Tree cells moved so that their clock pins stay clear of Metal4 supply straps and SRAM halos

# Metal4 that a clock pin's via stack must keep away from: supply straps and SRAMs with their halo
proc metal4_keep_clear {clearance} {
  global macro_metal4_halo
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $clearance]
  set halo [ord::microns_to_dbu [expr {$macro_metal4_halo + $clearance}]]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal4"} { continue }
        lappend boxes [list [expr {[$sbox xMin] - $margin}] [$sbox yMin] [expr {[$sbox xMax] + $margin}] [$sbox yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}
proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
# Boxes of an instance's pins on clock nets, relative to its origin
proc clock_pin_offsets {inst} {
  lassign [$inst getLocation] x0 y0
  set offsets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set box [$iterm getBBox]
    lappend offsets [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  }
  return $offsets
}
# The detailed router reaches a pin at an access point that it picks before routing, anywhere on the
# pin, so a pin is blocked if any part of it meets the keep-clear Metal4.
proc pins_blocked {offsets x y keep_clear} {
  foreach offset $offsets {
    lassign $offset x1 y1 x2 y2
    set pin [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    foreach box $keep_clear {
      if {[boxes_overlap $pin $box]} { return 1 }
    }
  }
  return 0
}
# Each tree cell whose clock pins meet the keep-clear Metal4 moves to the nearest site where they do not,
# along its row first and then in the rows up to clock_pin_rows above and below, free of other cells where
# one is in reach. Returns the moved count, the count placed over movable cells, and the cells left.
proc clear_clock_pins {cells clearance reach_sites} {
  global clock_pin_rows
  set block [ord::get_db_block]
  set keep_clear [metal4_keep_clear $clearance]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_ys [lsort -integer -unique [dict keys $rows]]
  set occupancy [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    dict lappend occupancy [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tree [dict create]
  foreach inst $cells { dict set tree [$inst getName] 1 }
  set row_reach [expr {$reach_sites == 0 ? 0 : $clock_pin_rows}]
  set moves {}
  for {set step 1} {$step <= $reach_sites} {incr step} { lappend moves [list 0 -$step] [list 0 $step] }
  for {set rank 1} {$rank <= $row_reach} {incr rank} {
    foreach row_step [list -$rank $rank] {
      lappend moves [list $row_step 0]
      for {set step 1} {$step <= $reach_sites} {incr step} { lappend moves [list $row_step -$step] [list $row_step $step] }
    }
  }
  set moved 0
  set overlapping 0
  set stuck {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    # A mirrored cell takes its row's orientation first, since later legalization turns it back.
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180} && [dict exists $rows [$box yMin]]} {
      foreach candidate [dict get $rows [$box yMin]] {
        if {[lindex $candidate 0] <= $x && $x < [lindex $candidate 1]} {
          $inst setOrient [lindex $candidate 3]
          $inst setLocation $x $y
        }
      }
    }
    set offsets [clock_pin_offsets $inst]
    if {![pins_blocked $offsets $x $y $keep_clear]} { continue }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    set row_index [lsearch -exact -integer -sorted $row_ys [$box yMin]]
    set site [lindex [dict get $rows [lindex $row_ys [expr {max($row_index, 0)}]]] 0 2]
    # Keep-clear boxes within reach of this cell
    set span [expr {($reach_sites + 1) * $site + $width}]
    set near [list [expr {$x - $span}] [expr {$y - ($row_reach + 1) * $height}] \
                [expr {$x + $span}] [expr {$y + ($row_reach + 2) * $height}]]
    set local {}
    foreach keep $keep_clear { if {[boxes_overlap $keep $near]} { lappend local $keep } }
    set choice ""
    foreach pass {free movable} {
      foreach move $moves {
        lassign $move row_step site_step
        set target_index [expr {$row_index + $row_step}]
        if {$row_index < 0 || $target_index < 0 || $target_index >= [llength $row_ys]} { continue }
        set ny [lindex $row_ys $target_index]
        set nx [expr {$x + $site_step * $site}]
        set segment ""
        foreach candidate [dict get $rows $ny] {
          if {[lindex $candidate 0] <= $nx && $nx + $width <= [lindex $candidate 1]} { set segment $candidate }
        }
        if {$segment eq ""} { continue }
        set row_orient [lindex $segment 3]
        set moved_offsets $offsets
        if {$row_orient ne $orient} {
          set moved_offsets [lmap offset $offsets {
            lassign $offset x1 y1 x2 y2
            list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]
          }]
        }
        if {[pins_blocked $moved_offsets $nx $ny $local]} { continue }
        set cell_box [list $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]
        set bad 0
        foreach blockage $blockages { if {[boxes_overlap $cell_box $blockage]} { set bad 1; break } }
        if {$bad} { continue }
        if {[dict exists $occupancy $ny]} {
          foreach other [dict get $occupancy $ny] {
            lassign $other ox1 ox2 oname
            if {$oname eq [$inst getName] || $ox2 <= $nx || $ox1 >= $nx + $width} { continue }
            if {$pass eq "free" || [dict exists $tree $oname]} { set bad 1; break }
          }
        }
        if {!$bad} {
          set choice [list $nx $ny $row_orient]
          break
        }
      }
      if {$choice ne ""} {
        if {$pass eq "movable"} { incr overlapping }
        break
      }
    }
    if {$choice eq ""} { lappend stuck [$inst getName]; continue }
    lassign $choice nx ny row_orient
    $inst setOrient $row_orient
    $inst setLocation $nx $ny
    set entries {}
    foreach other [dict get $occupancy [$box yMin]] {
      if {[lindex $other 2] ne [$inst getName]} { lappend entries $other }
    }
    dict set occupancy [$box yMin] $entries
    dict lappend occupancy $ny [list $nx [expr {$nx + $width}] [$inst getName]]
    incr moved
  }
  return [list $moved $overlapping $stuck]
}
