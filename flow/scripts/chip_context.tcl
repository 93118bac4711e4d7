# Setup timing of the final block under the chip's wires. Phase extract (SF_CHIP_PHASE) copies the fill of
# the final database into VSS metal as the fill timing does, adds the chip's TopMetal2 straps over the block
# as VSS metal and, with SF_CHIP_TRACKS 1, a minimum-width Metal5 wire of VSS on every reserved track, all in
# memory, and writes SPEF at each corner. scripts/chip_context_spef.py then counts each node's increase from
# the chip's Metal5 wires a second time. Phase sta times one corner, grade and mode with those parasitics.
source [file join [file dirname [info script]] common.tcl]

# Chip's TopMetal2 over the block: straps along the layer's preferred direction, 4.9 um wide on a 7.0 um
# pitch (70% density, the kit's maximum, TM2.d). The straps keep under the 5.0 um width above which the
# kit asks 5.0 um of space (TM2.bR), and their 2.1 um space clears the minimum of 2.0 um (TM2.b).
set chip_tm2_width 4.9
set chip_tm2_pitch 7.0

set phase $::env(SF_CHIP_PHASE)
set odb $::env(SF_CHIP_ODB)
if {![file exists $odb]} { fail "no database $odb" }

if {$phase eq "extract"} {
  set prefix $::env(SF_CHIP_PREFIX)
  set tracks $::env(SF_CHIP_TRACKS)
  read_db $odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vss [$block findNet VSS]
  if {$vss eq "NULL"} { fail "no VSS net" }
  set swire [odb::dbSWire_create $vss ROUTED]
  set die [$block getDieArea]

  # Fill as grounded metal
  # The ECO's routed block has no fill yet, and its sessions set SF_CHIP_FILL to 0.
  if {![info exists ::env(SF_CHIP_FILL)] || $::env(SF_CHIP_FILL)} {
    set count 0
    foreach fill [$block getFills] {
      set rect [$fill getRect]
      odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
      incr count
    }
    if {$count == 0} { fail "the database $odb holds no fill" }
    puts "Fill shapes counted as VSS metal: $count"
  }

  # TopMetal2 straps
  set tm2 [$tech findLayer TopMetal2]
  if {$tm2 eq "NULL" || [$tm2 getDirection] ne "HORIZONTAL"} { fail "no horizontal TopMetal2 layer" }
  set width [ord::microns_to_dbu $chip_tm2_width]
  set pitch [ord::microns_to_dbu $chip_tm2_pitch]
  if {$width < [$tm2 getWidth] || $pitch - $width < [$tm2 getSpacing]} { fail "TopMetal2 straps below the layer's width or spacing" }
  set straps 0
  for {set y [expr {[$die yMin] + ($pitch - $width) / 2}]} {$y + $width <= [$die yMax]} {incr y $pitch} {
    odb::dbSBox_create $swire $tm2 [$die xMin] $y [$die xMax] [expr {$y + $width}] STRIPE
    incr straps
  }
  set density [expr {100.0 * $straps * $width / [$die dy]}]
  if {$density > 70.0} { fail [format "TopMetal2 density %.2f%% over the kit's maximum" $density] }
  puts [format "TopMetal2 straps: %d, %.2f um on a %.2f um pitch, %.2f%% of the block" $straps $chip_tm2_width $chip_tm2_pitch $density]

  # Chip's Metal5 wires on the reserved tracks
  # Each reserved track is an obstruction of the layer's minimum width across the die, so the wire takes
  # its outline. The kit's extraction rules write coupling only between wires at minimum spacing and fold
  # all other side and crossing capacitance into capacitance to ground, so these wires give no coupling
  # capacitors even as signal nets of their own; they are VSS metal here, and the second count of their
  # capacitance is made by comparing the two extractions.
  if {$tracks} {
    set layer [$tech findLayer $reserved_track_layer]
    set wires 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $reserved_track_layer} { continue }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} { continue }
      if {[$box getDY] != [$layer getWidth]} { fail "reserved track at [$box yMin] is not of minimum width" }
      odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      incr wires
    }
    if {$wires == 0} { fail "no reserved $reserved_track_layer tracks found" }
    puts "Chip wires on reserved $reserved_track_layer tracks: $wires"
  }
  file mkdir [file dirname $prefix]
  write_corner_spefs $prefix
  exit 0
}

if {$phase ne "sta"} { fail "unknown phase $phase" }
set corner $::env(SF_CHIP_CORNER)
set grade $::env(SF_CHIP_GRADE)
set mode $::env(SF_CHIP_MODE)
set spef $::env(SF_CHIP_SPEF)
set report $::env(SF_CHIP_REPORT)
set judged $::env(SF_CHIP_JUDGED)
array set liberty_suffix {
  slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists liberty_suffix($corner)]} { fail "unknown corner $corner" }
lassign $liberty_suffix($corner) cell_suffix sram_suffix
if {![file exists $spef]} { fail "no parasitics $spef" }

# One corner per session, parasitics ahead of the constraints as sign-off reads them
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $odb
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
utl::teeStringBegin
read_spef $spef
set text [utl::teeStringEnd]
set warnings [regexp -all -line {^\[?(WARNING|Warning)} $text]
if {$warnings > 0} { fail "$warnings warnings while reading $spef" }
read_constraints $mode

set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set out [open $report w]
puts $out "grade $grade"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "constraints $::env(SF_SDC_FUNC)"
puts $out "parasitics $spef"
puts $out [format "setup_worst_slack %.4f" $setup]
puts $out [format "setup_tns %.4f" $tns]
close $out
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 4 > ${report}.setup_path
puts [format "Chip context, grade %s %s %s: setup %.4f ns, TNS %.4f ns" $grade $corner $mode $setup $tns]
if {$judged && $setup < 0} { fail "negative setup slack in the chip's context, grade $grade at $corner in mode $mode" }
