# Antenna diodes at the SRAM pins
# The SRAM views give each input's gate area but leave out the wire inside the macro, which takes up to
# 41% of the ratio limit, and the driver inside an SRAM counts only from the metal that joins it. The
# router's antenna check can therefore pass an SRAM input net that breaks the rule in the GDS. Every
# SRAM input and every cell input that an SRAM output drives gets a diode of its own beside the pin,
# whatever its route. An input held by a tie cell beside it needs none, since the
# tie cell's output diffusion is such a diode on the same short wire.

# A diode or tie cell counts for a pin within this distance (um, between pin centres). An SRAM input
# has 0.2 um2 of gate, and the SRAM's own wire takes up to 82 of the ratio limit of 200, which leaves
# about 23 um2 of metal, 118 um of Metal2 or Metal3 at the least width, before a diffusion must join.
# The pin channels are full of capture registers, tie cells and hold cells, so a bound of 20 um leaves
# over a third of the pins without a diode after legalization.
set macro_diode_reach 50

# Pins that need a diode: {iterm net x y side}, side being the macro edge that the pin faces, or
# "cell" for an input of a standard cell
proc macro_diode_pins {} {
  global antenna_diode
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {[$iterm isInputSignal]} {
        lassign [iterm_centre $iterm] x y
        set side [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? "south" : "north"}]
        lappend pins [list $iterm $net $x $y $side]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} { continue }
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $antenna_diode} { continue }
          lassign [iterm_centre $load] x y
          lappend pins [list $load $net $x $y cell]
        }
      }
    }
  }
  return $pins
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a pin to the nearest diode on its net, or to its tie cell, or nothing
proc macro_pin_protection {iterm net x y} {
  global antenna_diode
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest ""
  foreach other [$net getITerms] {
    set master_name [[[$other getInst] getMaster] getName]
    set diode [expr {$master_name eq $antenna_diode}]
    set tie [expr {[$other isOutputSignal] && [string match "sg13g2_tie*" $master_name]}]
    if {!$diode && !$tie} { continue }
    lassign [iterm_centre $other] ox oy
    set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# A new diode for every pin without one within macro_diode_reach um, set down just outside the macro
# edge or on the load cell, for the legalizer to move to the nearest free site. Returns the new cells.
proc place_macro_diodes {prefix} {
  global antenna_diode macro_diode_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  if {$master eq "NULL"} { fail "diode cell $antenna_diode not found" }
  set width [$master getWidth]
  set height [$master getHeight]
  set created {}
  set index 0
  foreach pin [macro_diode_pins] {
    lassign $pin iterm net x y side
    set distance [macro_pin_protection $iterm $net $x $y]
    if {$distance ne "" && $distance <= $macro_diode_reach} { continue }
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    [$diode findITerm A] connect $net
    set box [[$iterm getInst] getBBox]
    switch $side {
      south { set y [expr {[$box yMin] - $height}] }
      north { set y [$box yMax] }
    }
    $diode setLocation [expr {$x - $width / 2}] $y
    $diode setPlacementStatus PLACED
    lappend created $diode
  }
  return $created
}

# Pins, those held by a tie cell, those without a diode or tie cell within reach, and the largest
# distance from a pin to its nearest diode or tie cell
proc macro_diode_summary {} {
  global macro_diode_reach
  set pins 0
  set tied 0
  set missing {}
  set largest 0.0
  foreach pin [macro_diode_pins] {
    lassign $pin iterm net x y side
    incr pins
    set distance [macro_pin_protection $iterm $net $x $y]
    if {$distance eq "" || $distance > $macro_diode_reach} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]
        && [net_diode_count $net] == 0} { incr tied }
    set largest [expr {max($largest, $distance)}]
  }
  return [list $pins $tied $missing $largest]
}

proc net_diode_count {net} {
  global antenna_diode
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} { incr count }
  }
  return $count
}

# Summary lines for a stage report
proc write_macro_diode_summary {out} {
  lassign [macro_diode_summary] pins tied missing largest
  puts $out "macro_diode_pins $pins"
  puts $out "macro_diode_pins_tied $tied"
  puts $out "macro_diode_pins_unprotected [llength $missing]"
  puts $out [format "macro_diode_distance_max_um %.2f" $largest]
  foreach name $missing { puts $out "macro_diode_unprotected $name" }
  return [llength $missing]
}
