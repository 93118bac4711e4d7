# ECO on the routed block: capacitance, setup, hold and antenna repair from extracted parasitics, then
# the nets of every new, resized or moved cell routed again. Other cells stay where they are, except the
# neighbours that a new hold cell pushes along their row.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# Margins of this stage, the bound on setup repair passes, and the router's first call. The routed block
# is timed with the same corner parasitics as sign-off, so the margins cover only the change that the
# ECO's own rerouting makes.
set eco_setup_margin 0.1
# The hold margin covers the change from the ECO's extraction to sign-off's, which was 0.007 ns at most
# in sign-off runs 10 and 11. At 0.05 the ECO of run 11 repaired 139 endpoints, 137 of them already
# above zero, and most of those cells found no site near their spot.
set eco_hold_margin 0.03
set eco_setup_passes 10
set eco_route_end_iteration 10
# Legalization places each new or resized cell within eco_move_bound um of where repair put it. Up to
# eco_antenna_rounds rounds of diodes follow the first route.
set eco_move_bound 20
# A new hold cell stands within the first of the eco_hold_reach distances (um, cell centre to the
# centre of its loads) that has room for it. Where its rows have no gap that near, the cells of one row
# are pushed aside, none by more than eco_hold_max_shift um for any one hold cell, and each um of
# pushing counts eco_hold_push_weight times a um of distance. In release 1.3 the rows at the west port
# buffers and the output FIFO's registers had no gap of nine sites within 20 um, and legalization left
# 15 of 43 hold cells 22 to 48 um from their loads.
set eco_hold_reach {10 15}
set eco_hold_max_shift 5
set eco_hold_push_weight 3
# The count of hold cells over eco_move_bound from their loads is reported; a cell over
# eco_hold_fail_distance um stops the stage, since no legal spot was found anywhere near its load.
set eco_hold_fail_distance 30
# Buffer that replaces a delay cell on a setup path with less slack than eco_hold_swap_slack. In the
# first ECO of sign-off run 3 only the cell on the failing path was taken, and a second one, on a path
# just above zero before the ECO, then held the worst path (-0.591 ns).
set eco_hold_swap_buffer sg13g2_buf_4
set eco_hold_swap_slack 0.3
set eco_antenna_rounds 2
# Rounds of the whole-block check, each rerouting the nets at its markers
set eco_check_rounds 2
# Rounds of setup repair by sizing on the ECO's own routes, while setup is under eco_recovery_margin ns
set eco_recovery_rounds 2
set eco_recovery_margin 0.02
# Rounds that reroute the nets at the router's remaining markers. In sign-off run 3 two rounds took the
# count from 31 to 42, so none are run.
set eco_ripup_rounds 0

load_stage $build_dir/10_route.odb
set ::clock_tree_built 1
read_constraints func
apply_dont_use
apply_padding
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set block [ord::get_db_block]

# Guides of the trunk nets
# The route stage holds the trunk nets without guides, and the ECO's router can tear up any net near its
# work: in sign-off run 6 it left such a trunk net open. Each routed trunk net without guides gets one
# on every global route cell that a wire or via of it touches, on each layer from Metal1 to the top
# clock layer, appended to guide_file. Guides along the wires alone broke the router's reading of guides
# (DRT-0229, DRT-0218) where a wire ran against its layer's direction (sign-off run 7).
proc append_trunk_cell_guides {trunks guide_file} {
  global clock_max_routing_layer
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    lappend layers [$layer getName]
    if {[$layer getName] eq $clock_max_routing_layer} { break }
  }
  set out [open $guide_file a]
  set written 0
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getGuides]] > 0} { continue }
    set cells [dict create]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        set box [list $x $y $x $y]
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        set box [list $x1 $y1 [expr {max($x1, $x2 - 1)}] [expr {max($y1, $y2 - 1)}]]
      }
      lassign $box x1 y1 x2 y2
      for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
        for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} { dict set cells "$gx $gy" 1 }
      }
    }
    puts $out [$net getName]
    puts $out "("
    foreach cell [dict keys $cells] {
      lassign $cell gx gy
      foreach name $layers {
        puts $out "[expr {$gx * $step}] [expr {$gy * $step}] [expr {($gx + 1) * $step}] [expr {($gy + 1) * $step}] $name"
      }
    }
    puts $out ")"
    incr written
  }
  close $out
  return $written
}
write_guides $build_dir/11_eco.guide
set trunk_guides [append_trunk_cell_guides [trunk_nets] $build_dir/11_eco.guide]
read_guides $build_dir/11_eco.guide
puts "Trunk nets given guides from their wires: $trunk_guides"

# Extracted parasitics of the routed block, slow in the chip's context
# Setup is repaired as the chip-context check times it, with the chip's TopMetal2 over the block and its
# Metal5 wires on every reserved track counted twice (design review G4), and hold at fast on the plain
# extraction. The block has no fill yet, which took 0.023 ns of setup at slow in sign-off run 17.
set context_prefix $build_dir/11_eco_context
set context_script [file join [file dirname [info script]] chip_context.tcl]
file delete -force {*}[glob -nocomplain ${context_prefix}_*]
set context_run "env SF_CHIP_PHASE=extract SF_CHIP_FILL=0 SF_THREADS=4 SF_CHIP_ODB=$build_dir/10_route.odb\
  openroad -no_init -threads 4 -exit $context_script"
set status [catch {exec bash -c "SF_CHIP_TRACKS=0 SF_CHIP_PREFIX=${context_prefix}_tracks_0 $context_run\
  > ${context_prefix}_tracks_0.log 2>&1 & first=\$!
  SF_CHIP_TRACKS=1 SF_CHIP_PREFIX=${context_prefix}_tracks_1 $context_run > ${context_prefix}_tracks_1.log 2>&1
  second=\$?; wait \$first && exit \$second"} message]
if {$status} { fail "chip-context extraction failed: $message" }
foreach tracks {0 1} {
  set log [open ${context_prefix}_tracks_$tracks.log]
  set text [read $log]
  close $log
  if {[string match "*FLOW-ERROR*" $text] || ![file exists ${context_prefix}_tracks_${tracks}_slow.spef]} {
    fail "chip-context extraction with tracks $tracks failed, log ${context_prefix}_tracks_$tracks.log"
  }
}
if {[catch {exec python3 $::env(SF_ROOT)/scripts/chip_context_spef.py ${context_prefix}_tracks_0_slow.spef \
  ${context_prefix}_tracks_1_slow.spef ${context_prefix}_slow.spef --miller 2 \
  --summary $report_dir/11_eco_context_parasitics.rpt} message]} {
  fail "chip-context parasitics: $message"
}
puts $message
read_spef -corner slow ${context_prefix}_slow.spef
read_spef -corner fast $build_dir/10_route_fast.spef
define_path_groups

# Router markers after a call, from its report, or from its last iteration's count when it wrote none
# A trunk net whose wire the ECO destroyed is routed with the others and counted. The trunk nets are not
# held here as in the route stage: held during the ECO's calls, the router crashed at the end of a call
# (ODB access points) or stopped with DRT-0053 in its second call (sign-off run 5 and a trial on its
# routes). The trunk repair stage that follows takes up every trunk net that the ECO leaves off the
# clock layers.
set eco_trunk_reroutes [dict create]
proc eco_route {report end_iteration} {
  global eco_trunk_reroutes
  foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} { dict set eco_trunk_reroutes [$net getName] 1 }
  }
  file delete -force $report
  utl::teeStringBegin
  detailed_route -output_drc $report -droute_end_iter $end_iteration -save_guide_updates -verbose 1
  set text [utl::teeStringEnd]
  set logged [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $logged] == 0} { fail "no violation count in the router's output" }
  set count [lindex $logged end]
  if {[file exists $report]} {
    set drc [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  } elseif {$count != 0} {
    fail "the router counted $count violations but wrote no report"
  }
  return $count
}

proc timing_line {} {
  return [format "setup %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast)" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}
set before [timing_line]
puts "Before the ECO: $before"

# Cell snapshot, to find what repair changes
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} { continue }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Nets of every cell, so that the nets of a removed buffer are routed again
proc cell_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
    dict set nets [$inst getName] $names
  }
  return $nets
}

# Legalization with the unchanged cells locked, first within eco_move_bound um. A cell that finds no
# free site within the bound is placed by a second pass without it, and named with its move in the log
# and the stage report. In sign-off run 7 the unbounded legalization moved 35 of 148 cells over 20 um.
set eco_largest_move 0.0
set eco_unbounded_cells {}
proc locked_placement {changed} {
  global eco_move_bound
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set bounded [expr {![catch {detailed_placement -max_displacement $eco_move_bound} message]}]
  if {!$bounded} {
    puts "ECO legalization: no free site within $eco_move_bound um for some cells ($message), placed without the bound"
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  return $bounded
}

# Legalization of an ECO round. Only new and resized cells move, the rest are locked: with every cell
# free, legalization moved 1,743 cells and the rerouted nets began with 17,042 markers. Freeing the
# cells around each changed cell moved over a thousand of them and still left cells 78 um away, so the
# locked legalization stays. A resized cell that moves beyond the bound loses its gain and more (one
# moved 202 um in sign-off run 3), so it goes back to its old size.
proc eco_legalize {old_state} {
  global eco_move_bound eco_largest_move eco_unbounded_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set intended [cell_state]
  set changed [dict create]
  dict for {name cell} $intended {
    if {![dict exists $old_state $name] || [lrange [dict get $old_state $name] 0 2] ne [lrange $cell 0 2]} {
      dict set changed $name 1
    }
  }
  locked_placement $changed
  # Resized cells that found no site near their own go back to their old size and place, and everything
  # changed is legalized again around the unchanged cells. The reverted cells take part in it, since a
  # neighbour pushed by the hold cells may stand on their old place (in sign-off run 19 a flip-flop
  # overlapped a reverted fanout buffer there).
  set placed [cell_state]
  set reverted {}
  foreach name [dict keys $changed] {
    if {![dict exists $old_state $name]} { continue }
    lassign [dict get $intended $name] master x y
    lassign [dict get $placed $name] master px py
    if {max(abs($px - $x), abs($py - $y)) / double($dbu) <= $eco_move_bound} { continue }
    lassign [dict get $old_state $name] old_master old_x old_y old_orient
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    $inst setLocation $old_x $old_y
    $inst setOrient $old_orient
    lappend reverted $name
  }
  if {[llength $reverted] > 0} {
    puts "ECO legalization: [llength $reverted] resized cells moved over $eco_move_bound um and go back to their old size"
    locked_placement $changed
    set placed [cell_state]
  }
  set largest 0.0
  set far 0
  foreach name [dict keys $changed] {
    lassign [dict get $intended $name] master x y
    lassign [dict get $placed $name] master px py
    set move [expr {max(abs($px - $x), abs($py - $y)) / double($dbu)}]
    if {$move > $largest} { set largest $move }
    if {$move > $eco_move_bound} {
      incr far
      lappend eco_unbounded_cells [format "%s %s %.2f" $name $master $move]
      puts [format "ECO legalization: %s (%s) moved %.2f um" $name $master $move]
    }
  }
  set eco_largest_move [expr {max($eco_largest_move, $largest)}]
  puts [format "ECO legalization: %d changed cells, %d moved over %d um, largest move %.2f um" \
    [dict size $changed] $far $eco_move_bound $largest]
}

# Wires of every net on a new, removed, resized or moved cell are destroyed, the global route of the
# round ends, and the detailed router runs on while its markers fall. Returns the changed cells and the
# router's last count.
proc eco_reroute {old_state old_nets reserved_boxes report} {
  global eco_route_end_iteration route_max_calls route_more_iterations route_min_gain eco_ripup_rounds
  set block [ord::get_db_block]
  set final_state [cell_state]
  set changed {}
  set touched [dict create]
  dict for {name state} $final_state {
    if {![dict exists $old_state $name] || [dict get $old_state $name] ne $state} {
      lappend changed $name
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
    }
  }
  dict for {name state} $old_state {
    if {![dict exists $final_state $name]} {
      lappend changed $name
      foreach net_name [dict get $old_nets $name] {
        if {[$block findNet $net_name] ne "NULL"} { dict set touched $net_name 1 }
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [llength $changed] cells changed, [dict size $touched] nets to route again"
  global_route -end_incremental
  restore_reserved_tracks $reserved_boxes
  set drc_count [eco_route $report $eco_route_end_iteration]
  set calls 1
  while {$drc_count > 0 && $calls < $route_max_calls} {
    incr calls
    puts "ECO detailed route call $calls from $drc_count markers"
    set previous $drc_count
    set drc_count [eco_route $report $route_more_iterations]
    if {$drc_count > (1.0 - $route_min_gain) * $previous} { break }
  }
  # Markers that the calls leave: the nets at each marker lose their wires and are routed again from
  # their guides.
  for {set round 1} {$drc_count > 0 && $round <= $eco_ripup_rounds} {incr round} {
    set drc [open $report]
    set text [read $drc]
    close $drc
    set marker_nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set marker_nets $name 1 }
    set destroyed 0
    foreach name [dict keys $marker_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "ECO rip-up round $round: $destroyed nets at $drc_count markers routed again"
    if {$destroyed == 0} { break }
    set drc_count [eco_route $report $route_more_iterations]
  }
  return [list $changed $drc_count]
}

# Placed cells of each row with the legalizer's padding, as a dict of row index to {x1 x2 name movable}
# sorted by x1. Movable is 0 for cells in fixed and the clock tree's own cells, 2 for clock sinks such as
# registers, whose leaf nets are then routed again, and 1 for the rest.
proc row_cells {fixed} {
  global padding_sites
  set block [ord::get_db_block]
  set padded [dict create]
  foreach name [padded_masters] { dict set padded $name 1 }
  set rows [$block getRows]
  set site_w [[[lindex $rows 0] getSite] getWidth]
  set row_h [[[lindex $rows 0] getSite] getHeight]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {[dict exists $padded [[$inst getMaster] getName]]} {
      incr x1 [expr {-$padding_sites * $site_w}]
      incr x2 [expr {$padding_sites * $site_w}]
    }
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]
                       && [$box yMax] - [$box yMin] == $row_h && ![dict exists $fixed [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      if {!$movable || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} { continue }
      set movable [expr {[$iterm isOutputSignal] ? 0 : 2}]
    }
    for {set r [expr {([$box yMin] - $y0) / $row_h}]} {$r * $row_h + $y0 < [$box yMax]} {incr r} {
      dict lappend cells $r [list $x1 $x2 [$inst getName] $movable]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set r [expr {([$box yMin] - $y0) / $row_h}]} {$r * $row_h + $y0 < [$box yMax]} {incr r} {
      dict lappend cells $r [list [$box xMin] [$box xMax] "" 0]
    }
  }
  dict for {r list} $cells { dict set cells $r [lsort -integer -index 0 $list] }
  return $cells
}

# Room for a cell of width w at x in one row: the cells in the way are pushed left and right until the
# row's gaps take them up, clock sinks only with sinks set. Returns {total_shift largest_shift moves},
# moves as {name dx}, or nothing when a fixed cell or the row's end is in the way.
proc push_room {list rx1 rx2 x w sinks} {
  set k 0
  foreach cell $list {
    lassign $cell x1 x2
    if {($x1 + $x2) / 2 >= $x + $w / 2} { break }
    incr k
  }
  set moves {}
  set total 0
  set largest 0
  set edge [expr {$x + $w}]
  for {set i $k} {$i < [llength $list]} {incr i} {
    lassign [lindex $list $i] x1 x2 name movable
    if {$x1 >= $edge} { break }
    if {$movable == 0 || ($movable == 2 && !$sinks)} { return {} }
    set shift [expr {$edge - $x1}]
    lappend moves [list $name $shift]
    incr total $shift
    set largest [expr {max($largest, $shift)}]
    set edge [expr {$x2 + $shift}]
  }
  if {$edge > $rx2} { return {} }
  set edge $x
  for {set i [expr {$k - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $list $i] x1 x2 name movable
    if {$x2 <= $edge} { break }
    if {$movable == 0 || ($movable == 2 && !$sinks)} { return {} }
    set shift [expr {$x2 - $edge}]
    lappend moves [list $name [expr {-$shift}]]
    incr total $shift
    set largest [expr {max($largest, $shift)}]
    set edge [expr {$x1 - $shift}]
  }
  if {$edge < $rx1} { return {} }
  return [list $total $largest $moves]
}

# Cheapest spot for a cell of width w within reach of (px, py), all in dbu. Returns
# {cost distance x row y orient moves}, or nothing.
proc hold_site {rows_by_index cells w px py reach max_shift push_weight sinks} {
  set best {}
  dict for {r segments} $rows_by_index {
    foreach segment $segments {
      lassign $segment rx1 rx2 ry site_w row_h orient
      set dy [expr {abs($ry + $row_h / 2 - $py)}]
      if {$dy > $reach} { continue }
      set list [expr {[dict exists $cells $r] ? [dict get $cells $r] : {}}]
      set reach_x [expr {$reach - $dy}]
      set x [expr {$rx1 + int(ceil(double($px - $w / 2 - $reach_x - $rx1) / $site_w)) * $site_w}]
      for {set x [expr {max($x, $rx1)}]} {$x + $w / 2 <= $px + $reach_x && $x + $w <= $rx2} {incr x $site_w} {
        set push [push_room $list $rx1 $rx2 $x $w $sinks]
        if {$push eq ""} { continue }
        lassign $push total largest moves
        if {$largest > $max_shift} { continue }
        set distance [expr {abs($x + $w / 2 - $px) + $dy}]
        set cost [expr {$push_weight * $total + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $distance $x $r $ry $orient $moves] }
      }
    }
  }
  return $best
}

# New hold cells to their loads
# Each new hold cell takes the cheapest spot within eco_hold_reach of the centre of its loads, and the
# cells that it pushes aside move along their row. Clock sinks are pushed only where no other spot is
# found within the largest reach. Both stay locked through legalization, since they already stand on
# legal sites. Cells in keep (new and resized cells before legalization) are not pushed. Returns the
# pushed cells, the clock sinks among them and the hold cells that found no spot, which legalization
# places from the centre of their loads.
proc place_hold_cells {names keep} {
  global eco_hold_reach eco_hold_max_shift eco_hold_push_weight
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_shift [expr {round($eco_hold_max_shift * $dbu)}]
  set rows [$block getRows]
  set row_h [[[lindex $rows 0] getSite] getHeight]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
  set rows_by_index [dict create]
  foreach row $rows {
    set box [$row getBBox]
    dict lappend rows_by_index [expr {([$box yMin] - $y0) / $row_h}] \
      [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth] $row_h [$row getOrient]]
  }
  foreach name $names { [$block findInst $name] setPlacementStatus UNPLACED }
  set cells [row_cells $keep]
  set pushed [dict create]
  set pushed_sinks [dict create]
  set unplaced {}
  foreach name $names {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [[[lindex [output_iterms $inst] 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set w [[$inst getMaster] getWidth]
    set site {}
    if {[llength $xs] > 0} {
      set px [expr {round([mean $xs])}]
      set py [expr {round([mean $ys])}]
      foreach {reach_um sinks} [concat {*}[lmap reach_um $eco_hold_reach {list $reach_um 0}] [lindex $eco_hold_reach end] 1] {
        set site [hold_site $rows_by_index $cells $w $px $py [expr {round($reach_um * $dbu)}] $max_shift \
          $eco_hold_push_weight $sinks]
        if {$site ne ""} { break }
      }
      if {$site eq ""} { $inst setLocation [expr {$px - $w / 2}] $py }
    }
    if {$site eq ""} {
      $inst setPlacementStatus PLACED
      lappend unplaced $name
      continue
    }
    lassign $site cost distance x r y orient moves
    set list [dict get $cells $r]
    foreach move $moves {
      lassign $move moved dx
      set other [$block findInst $moved]
      lassign [$other getLocation] ox oy
      $other setPlacementStatus PLACED
      $other setLocation [expr {$ox + $dx}] $oy
      $other setPlacementStatus LOCKED
      dict set pushed $moved 1
      set i [lsearch -exact -index 2 $list $moved]
      lassign [lindex $list $i] x1 x2 moved_name movable
      lset list $i [list [expr {$x1 + $dx}] [expr {$x2 + $dx}] $moved $movable]
      if {$movable == 2} { dict set pushed_sinks $moved 1 }
    }
    lappend list [list $x [expr {$x + $w}] $name 1]
    dict set cells $r [lsort -integer -index 0 $list]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  return [list [dict keys $pushed] [dict keys $pushed_sinks] $unplaced]
}

# Distance of a hold cell from the nearest of its loads in um, from the cell's origin to the pin's
# centre, or nothing when it drives no cell
proc hold_load_distance {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [[[lindex [output_iterms $inst] 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [$iterm getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# Hold cells over bound um from their loads are listed, and any over limit um fails the stage.
# Returns {count_over largest}.
proc check_hold_distances {names bound limit} {
  set block [ord::get_db_block]
  set far {}
  set largest 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set distance [hold_load_distance $inst]
    if {$distance eq ""} { continue }
    set largest [expr {max($largest, $distance)}]
    if {$distance > $bound} { lappend far [format "%s %.2f" $name $distance] }
  }
  puts [format "ECO hold cells: %d, %d over %s um from their loads, largest %.2f um" \
    [llength $names] [llength $far] $bound $largest]
  foreach cell $far { puts "ECO hold cell far from its loads: $cell um" }
  if {$largest > $limit} { fail [format "a hold cell stands %.2f um from its loads, over %s um" $largest $limit] }
  return [list [llength $far] $largest]
}

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
check_antennas -report_file $report_dir/11_eco_antennas_before.rpt
set antenna_before [ant::antenna_violation_count]
set macro_pins_before [llength [lindex [macro_diode_summary] 2]]
puts "Electrical violations $electrical, antenna nets $antenna_before, SRAM pins without a diode $macro_pins_before"
set eco_needed [expr {$setup_wns < $eco_setup_margin || $hold_wns < 0.0 || $electrical > 0 || $antenna_before > 0
                      || $macro_pins_before > 0}]
set changed_cells {}
if {$eco_needed} {
  set old_state [cell_state]
  set old_nets [cell_nets]
  remove_fillers
  set reserved_boxes [lift_reserved_tracks]
  global_route -start_incremental

  # Delay cells on failing setup paths
  # Hold repair before the route put delay cells on drivers whose loads are both hold and setup critical.
  # On sign-off run 3 every worst failing setup path ran through one of two such cells, of 0.65 to
  # 0.75 ns. Those on paths within eco_hold_swap_slack are taken out first, judged on the extracted
  # routes, and hold is repaired below without setup violations allowed, so that the delay lands on the
  # hold-critical loads alone.
  set hold_on_setup [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $eco_hold_swap_slack] {
    foreach point [get_property $path points] {
      if {[regexp {^(hold\d+)/X$} [get_full_name [get_property $point pin]] -> cell]} { dict set hold_on_setup $cell 1 }
    }
  }
  # The cells become plain buffers. Removing them inside the incremental global route stops with
  # GRT-0703, since the merged net's stored route does not reach the moved pins.
  foreach name [dict keys $hold_on_setup] {
    puts "Hold cell $name on a failing setup path becomes $eco_hold_swap_buffer"
    replace_cell [get_cells $name] $eco_hold_swap_buffer
  }

  # Registers keep their size: a resized register that found no site near its own moved 172 um, and
  # its rerouted clock leaf net grew from 262 to 1,730 um and broke the clock slew limit.
  set register_masters [get_lib_cells {*/sg13g2_*df*}]
  set_dont_use $register_masters
  # SRAM inputs over their slew limit
  # repair_design did not see these on the routed block, since it times the nets that it works on
  # without the extraction: an inv_2 drove two SRAM read enables 380 um apart at 1.008 ns against 0.595.
  # A driver of such a pin is replaced by a stronger cell of its kind.
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 3
  set slew_text [utl::teeStringEnd]
  foreach line [split $slew_text "\n"] {
    if {![regexp {^(\S+)/([A-Z_]+(\[\d+\])?)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} { continue }
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { fail "SRAM pin $inst_name/$pin_name not found" }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} { continue }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    # A tie cell moved to its SRAM pin left the router 16 to 42 markers in the pin channel that no
    # further call cleared (sign-off run 3), so tie cells stay where they are.
    if {[string match "sg13g2_tie*" $driver_master]} {
      puts "FLOW-WARNING: SRAM pin $inst_name/$pin_name over its slew limit, driven by tie cell [$driver_inst getName]"
    } elseif {[regexp {^(sg13g2_[a-z0-9]+)_\d+$} $driver_master -> family] && [llength [get_lib_cells -quiet */${family}_8]] > 0} {
      if {$driver_master ne "${family}_8"} {
        replace_cell [get_cells [$driver_inst getName]] ${family}_8
        puts "SRAM pin $inst_name/$pin_name: driver [$driver_inst getName] from $driver_master to ${family}_8"
      }
    } else {
      puts "FLOW-WARNING: SRAM pin $inst_name/$pin_name over its slew limit, driver $driver_master left as it is"
    }
  }

  # Capacitance and slew, then setup, then hold, each with the margins of this stage
  repair_slew_and_load
  # Rebuffering is left out of the setup moves. It rebuilds a net's tree from the stored global routes,
  # and on the routed block it stopped with RSZ-0074 at a net whose guides did not reach all its pins.
  # Load splitting, cloning, sizing and pin swaps remain, and repair_design above buffers as it needs.
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes \
      -sequence "unbuffer,sizeup,swap,clone,split"
  }
  # Hold, within setup first
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[sta::worst_slack -min] < 0.0} {
    puts [format "Hold %.3f ns after repair within setup: repairing with setup violations allowed" [sta::worst_slack -min]]
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
  }
  apply_dont_use

  # New hold cells at their loads
  # Repair puts a delay cell halfway between its driver and its load, which in sign-off run 11 lay inside
  # an SRAM or among the port buffers for 93 of 139 hold cells.
  set eco_hold_cells {}
  set keep [dict create]
  dict for {name cell} [cell_state] {
    if {[dict exists $old_state $name] && [lrange [dict get $old_state $name] 0 2] eq [lrange $cell 0 2]} { continue }
    dict set keep $name 1
    if {![dict exists $old_state $name] && [lindex $cell 0] in $hold_buffer_cells} { lappend eco_hold_cells $name }
  }
  lassign [place_hold_cells $eco_hold_cells $keep] hold_pushed hold_pushed_sinks hold_unplaced
  set hold_cells_anchored [expr {[llength $eco_hold_cells] - [llength $hold_unplaced]}]
  puts "New hold cells placed at their loads: $hold_cells_anchored of [llength $eco_hold_cells],\
    [llength $hold_pushed] neighbours pushed along their rows, [llength $hold_pushed_sinks] of them clock sinks"
  foreach name $hold_unplaced {
    puts "ECO hold cell $name: no spot within [lindex $eco_hold_reach end] um of its loads, left to legalization"
  }

  # SRAM pins whose net a repair split from its diode, or whose diode stands too far away
  set eco_macro_diodes [place_macro_diodes eco_macro_diode]
  puts "SRAM pin diodes added: [llength $eco_macro_diodes]"

  # Antennas that the router left, with diodes only
  if {$antenna_before > 0} {
    repair_antennas $antenna_diode -diode_only -iterations 1 -ratio_margin $antenna_ratio_margin
  }
  eco_legalize $old_state
  lassign [eco_reroute $old_state $old_nets $reserved_boxes $report_dir/11_eco_drc.rpt] changed_cells drc_count

  # Setup on the new routes
  # Buffers that repair_design puts in for slew, load and fanout are placed and timed without routes. In
  # sign-off run 6 two such buffers on a clock gate's enable took setup from +0.268 to -0.041 ns once
  # routed. The block is extracted again and setup repaired by sizing and pin swaps alone, which add no
  # cell for fanout to break, in up to eco_recovery_rounds rounds.
  for {set round 1} {$round <= $eco_recovery_rounds} {incr round} {
    write_corner_spefs $build_dir/11_eco_recovery
    read_corner_spefs $build_dir/11_eco_recovery
    set recovery_wns [sta::worst_slack -max]
    puts [format "ECO setup recovery round %d: setup %.3f ns" $round $recovery_wns]
    if {$recovery_wns >= $eco_recovery_margin} { break }
    set round_state [cell_state]
    set round_nets [cell_nets]
    set reserved_boxes [lift_reserved_tracks]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes \
      -sequence "sizeup,swap"
    eco_legalize $round_state
    lassign [eco_reroute $round_state $round_nets $reserved_boxes $report_dir/11_eco_drc.rpt] round_changed drc_count
    lappend changed_cells {*}$round_changed
  }

  # Rerouted nets can break the antenna rule again. Each further round puts diodes on the nets that
  # still break it and routes their nets again.
  check_antennas
  set antenna_nets [ant::antenna_violation_count]
  for {set round 1} {$round <= $eco_antenna_rounds && $antenna_nets > 0} {incr round} {
    puts "ECO antenna round $round on $antenna_nets nets"
    set round_state [cell_state]
    set round_nets [cell_nets]
    set reserved_boxes [lift_reserved_tracks]
    global_route -start_incremental
    repair_antennas $antenna_diode -diode_only -iterations 1 -ratio_margin $antenna_ratio_margin
    eco_legalize $round_state
    lassign [eco_reroute $round_state $round_nets $reserved_boxes $report_dir/11_eco_drc.rpt] round_changed drc_count
    lappend changed_cells {*}$round_changed
    check_antennas
    set antenna_nets [ant::antenna_violation_count]
  }

  # Whole-block check
  # Each route call checks only the regions that it routes. In the ECO of sign-off run 4 a rerouted net
  # left a TopMetal1 spacing miss against an untouched neighbour that no call reported, and the router's
  # check of the whole block found it. The nets at each marker of that check lose their wires and are
  # routed again.
  set check_report $report_dir/11_eco_check.rpt
  for {set round 0} {1} {incr round} {
    file delete -force $check_report
    drt::check_drc -output_file $check_report -marker_name eco_check_$round
    if {![file exists $check_report]} { fail "the whole-block check wrote no report" }
    set check_file [open $check_report]
    set check_text [read $check_file]
    close $check_file
    set check_markers [regexp -all -line {^\s*violation type:} $check_text]
    puts "ECO whole-block check: $check_markers markers"
    if {$check_markers == 0 || $round >= $eco_check_rounds} { break }
    set marker_nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $check_text] { dict set marker_nets $name 1 }
    set reserved_boxes [lift_reserved_tracks]
    global_route -start_incremental
    set destroyed {}
    foreach name [dict keys $marker_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      lappend destroyed [$net getName]
    }
    puts "ECO whole-block check round [expr {$round + 1}]: nets routed again: $destroyed"
    global_route -end_incremental
    restore_reserved_tracks $reserved_boxes
    set drc_count [eco_route $report_dir/11_eco_drc.rpt $eco_route_end_iteration]
  }
  filler_placement $filler_cells
} else {
  # Without an ECO the route stage's count stands.
  if {![file exists $report_dir/10_route.rpt]} { fail "no route stage report" }
  set route_report [open $report_dir/10_route.rpt]
  set route_text [read $route_report]
  close $route_report
  if {![regexp -line {^drc_violations (\d+)} $route_text -> drc_count]} { fail "no violation count in the route stage report" }
  set check_markers "not run"
}
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after the ECO" }
# Legality, with padding misses counted. A new or resized cell whose locked neighbours leave it no
# padded site is reported and left for the layout check, since moving the neighbours would reroute
# far more. Every other check's warning counts as a failure; DPL-0033 is the summary of any.
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
set padding_misses 0
regexp {Padding check failed \((\d+)\)} $text -> padding_misses
set other_failures [expr {[regexp -all -line {^\[(WARNING|ERROR) DPL-\d+\]} $text] - [regexp -all -line {^\[WARNING DPL-0011\]} $text] - [regexp -all -line {^\[ERROR DPL-0033\]} $text]}]
if {$status && ($padding_misses == 0 || $other_failures > 0)} { fail "check_placement: $message" }
if {$padding_misses > 0} { puts "FLOW-WARNING: $padding_misses cells miss their padding after the ECO" }
check_antennas -report_file $report_dir/11_eco_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
set hold_far 0
set hold_distance_max 0.0
if {$eco_needed} {
  lassign [check_hold_distances $eco_hold_cells $eco_move_bound $eco_hold_fail_distance] hold_far hold_distance_max
}
write_stage 11_eco

# Timing from a fresh extraction at each corner
write_corner_spefs $build_dir/11_eco
read_corner_spefs $build_dir/11_eco
set out [open $report_dir/11_eco.rpt w]
puts $out "eco_run $eco_needed"
puts $out "changed_cells [llength $changed_cells]"
puts $out "drc_violations $drc_count"
puts $out "check_markers $check_markers"
puts $out "padding_misses $padding_misses"
puts $out "antenna_violating_nets $antenna_nets"
puts $out "macro_diodes_added [expr {$eco_needed ? [llength $eco_macro_diodes] : 0}]"
set macro_pins_unprotected [write_macro_diode_summary $out]
puts $out [format "legalization_largest_move_um %.2f" $eco_largest_move]
puts $out "legalization_cells_beyond_bound [llength $eco_unbounded_cells]"
foreach cell $eco_unbounded_cells { puts $out "legalization_beyond_bound $cell" }
puts $out "hold_cells_added [expr {$eco_needed ? [llength $eco_hold_cells] : 0}]"
puts $out "hold_cells_anchored [expr {$eco_needed ? $hold_cells_anchored : 0}]"
puts $out "hold_cell_neighbours_pushed [expr {$eco_needed ? [llength $hold_pushed] : 0}]"
puts $out "hold_cell_clock_sinks_pushed [expr {$eco_needed ? [llength $hold_pushed_sinks] : 0}]"
puts $out "hold_cells_beyond_bound_from_load $hold_far"
puts $out [format "hold_cell_load_distance_max_um %.2f" $hold_distance_max]
puts $out "trunk_nets_rerouted [dict size $eco_trunk_reroutes]"
puts $out "trunk_nets_off_clock_layers [trunk_layer_misses [trunk_nets] $trunk_pin_access]"
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
  puts $out [format "hold_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -min]]
}
close $out
puts "Before the ECO: $before"
puts "After the ECO:  [timing_line]"
if {$macro_pins_unprotected > 0} {
  puts "FLOW-WARNING: $macro_pins_unprotected SRAM pins have no diode within $macro_diode_reach um, see $report_dir/11_eco.rpt"
}
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/11_eco_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $report_dir/11_eco_hold.rpt
report_stage_area $report_dir/11_eco_area.rpt

# Both grades
report_grades 11_eco
