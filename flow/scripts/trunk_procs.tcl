# Clock trunk nets: found, routed alone on the clock layers, and held while the other nets are routed

# Output net of a buffer, inverter or clock gate that the clock enters at iterm, "" for a sink, and
# "skip" for a cell without an output (an antenna diode). The layout check walks the tree the same way.
proc trunk_next_net {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set inputs 0
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
  }
  if {[llength $outputs] == 0} { return skip }
  if {[is_clock_gate [$master getName]]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} { return "" }
  } elseif {$inputs != 1 || [llength $outputs] != 1 || [$master isBlock]} {
    return ""
  }
  set net [[$inst findITerm [lindex $outputs 0]] getNet]
  return [expr {$net eq "NULL" ? "skip" : $net}]
}

# Nets of the clock network that drive only buffers and clock gates, from the root to the last buffer level
proc trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk s_axi_aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port not found or unconnected" }
    lappend pending [$bterm getNet]
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set next [trunk_next_net $iterm]
      if {$next eq "skip"} { continue }
      incr loads
      if {$next eq ""} {
        incr sinks
      } else {
        lappend pending $next
      }
    }
    if {$loads > 0 && $sinks == 0} { lappend trunks $net }
  }
  return $trunks
}

# Segments and vias of a routed wire: {wire layer x1 y1 x2 y2} or {via definition x y}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# At the end of each call the detailed router replaces every access point of the block but records new
# ones only on the pins of the nets that it routes. Pins of special nets kept references to the removed
# points, and the ECO's global route and the router's next call crashed on them (sign-off run 5); a pin
# that entered a call with such a reference crashed the call's end (sign-off run 7). The references are
# cleared before a net turns special and again when it turns back.
proc clear_access_points {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
  }
}

# Trunk nets alone on the clock layers
# Every other signal net is set special, which both routers pass over, and loses its guides, which are
# written to guide_file and read back after. The trunk nets get a global route of their own within the
# clock layers, and the detailed router then reaches their pins by via stacks alone. The trunk nets at
# the router's remaining markers lose their wires and are routed with the other nets. Returns the
# names of those nets.
proc route_trunks {trunks guide_file report end_iteration} {
  global clock_min_routing_layer clock_max_routing_layer
  set block [ord::get_db_block]
  write_guides $guide_file
  set trunk_ids [dict create]
  foreach net $trunks { dict set trunk_ids [$net getId] 1 }
  set others {}
  foreach net [$block getNets] {
    if {[dict exists $trunk_ids [$net getId]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    clear_access_points [list $net]
    $net setSpecial
    $net clearGuides
    lappend others $net
  }
  foreach net $trunks { $net clearGuides }
  set_routing_layers -signal $clock_min_routing_layer-$clock_max_routing_layer \
    -clock $clock_min_routing_layer-$clock_max_routing_layer
  set reserved_boxes [lift_reserved_tracks]
  global_route -allow_congestion
  restore_reserved_tracks $reserved_boxes
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1
  # Antennas of the trunk nets, for the stage report. Only the trunk nets are checked, since the others
  # are special. A diode repair here, with a second route call, crashed the session in a trial run before
  # the access point references were cleared, so the ECO repairs what the route leaves.
  check_antennas
  set ::trunk_antenna_nets [ant::antenna_violation_count]
  clear_access_points $others
  foreach net $others { $net clearSpecial }
  # Guides of the other nets as they were. Routed trunk nets keep none, since the detailed router treats
  # a held net's guides as unconnected (DRT-0218).
  foreach net [$block getNets] { $net clearGuides }
  read_guides $guide_file
  # Trunk nets at the remaining markers
  set failed [dict create]
  if {[file exists $report]} {
    set drc [open $report]
    set text [read $drc]
    close $drc
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet [string map {"\\" ""} $name]]
      if {$net ne "NULL" && [dict exists $trunk_ids [$net getId]]} { dict set failed [$net getName] 1 }
    }
  }
  foreach net $trunks {
    if {[dict exists $failed [$net getName]]} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    } else {
      $net clearGuides
    }
  }
  return [dict keys $failed]
}

# Patches of a wire
# The router adds short rectangles at via stacks to meet the minimum area. The path iterator does not
# return them, and the decoder's rectangle call cannot be used from Tcl, so they are read from the wire's
# encoding: opcode 14 holds four offsets from the point before it, found by walking back as the database
# does (opcodes 0 and 1 name the layer, 2 jumps to a junction, 4 and 5 hold x and y, 7 and 8 are vias
# whose exit layer bit is 0x80).
proc wire_prev_point {wire idx} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set x ""
  set y ""
  set layer ""
  while {$idx >= 0} {
    set op [odb::dbWire_getOpcode $wire $idx]
    set data [odb::dbWire_getData $wire $idx]
    switch -- [expr {$op & 0x1F}] {
      0 - 1 {
        if {$layer eq ""} { set layer [odb::dbTechLayer_getTechLayer $tech $data] }
      }
      2 {
        set idx $data
        continue
      }
      4 {
        if {$x eq ""} { set x $data }
      }
      5 {
        if {$y eq ""} { set y $data }
      }
      7 - 8 {
        if {$layer eq ""} {
          set via [expr {($op & 0x1F) == 7 ? [odb::dbVia_getVia $block $data] : [odb::dbTechVia_getTechVia $tech $data]}]
          set layer [expr {$op & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} { return [list $x $y $layer] }
    incr idx -1
  }
  fail "no point ahead of a patch of [[$wire getNet] getName]"
}
proc wire_patches {wire} {
  set patches {}
  set count [odb::dbWire_length $wire]
  for {set idx 0} {$idx < $count} {incr idx} {
    if {([odb::dbWire_getOpcode $wire $idx] & 0x1F) != 14} { continue }
    lassign [wire_prev_point $wire [expr {$idx - 1}]] x y layer
    lassign [lmap offset {0 1 2 3} {odb::dbWire_getData $wire [expr {$idx + $offset}]}] dx1 dy1 dx2 dy2
    lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
  }
  return $patches
}

# Each routed net in nets is held while other nets are routed: its shapes become obstructions, the net
# becomes special, which the router passes over, and its own wire is set aside until release_nets.
# Without this, the router moved the trunk wires with the signal nets and took Metal2 and Metal3 for
# them. Held as special wires of their own nets instead, the router crashed at its end in a session read
# from the database (ODB access points, sign-off run 5). Nets without a wire are left as they are.
proc hold_nets {nets} {
  set block [ord::get_db_block]
  set held 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} { continue }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          lappend ::held_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        lappend ::held_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      }
    }
    # Without its patches a held net lost them to other nets: sign-off run 11 found a short and a
    # spacing fault at two of them that the checks with the nets held did not see.
    foreach patch [wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      lappend ::held_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    $wire detach
    set ::held_wire([$net getId]) $wire
    clear_access_points [list $net]
    $net setSpecial
    $net clearGuides
    incr held
  }
  return $held
}

proc release_nets {} {
  set block [ord::get_db_block]
  if {[info exists ::held_obstructions]} {
    foreach obstruction $::held_obstructions { odb::dbObstruction_destroy $obstruction }
    unset ::held_obstructions
  }
  foreach id [array names ::held_wire] {
    set net [odb::dbNet_getNet $block $id]
    clear_access_points [list $net]
    $net clearSpecial
    $::held_wire($id) attach $net
  }
  array unset ::held_wire
}

# Trunk nets with routing-layer wire off the clock layers beyond pin access, as the layout check counts them
proc trunk_layer_miss_nets {trunks pin_access_um} {
  global clock_min_routing_layer clock_max_routing_layer
  set margin [ord::microns_to_dbu $pin_access_um]
  set missed {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] ne "wire"} { continue }
      lassign $shape kind layer x1 y1 x2 y2
      if {[$layer getName] in [list $clock_min_routing_layer $clock_max_routing_layer]} { continue }
      set inside 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set inside 1; break }
      }
      if {!$inside} { lappend missed $net; break }
    }
  }
  return $missed
}

proc trunk_layer_misses {trunks pin_access_um} {
  return [llength [trunk_layer_miss_nets $trunks $pin_access_um]]
}
