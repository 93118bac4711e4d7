# Power grid, then the reserved Metal5 tracks from the straps it built
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/3_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supply connections; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set unconnected [supply_unconnected_count]
if {$unconnected > 0} { fail "$unconnected supply pins unconnected after global_connect" }

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal4 straps stay over standard cells: a temporary Metal4 obstruction covers the keep-out while the grid is built.
set core [$block getCoreArea]
set keepout_box [list [expr {[$core xMax] - round($keepout_size * $dbu)}] [$core yMin] \
  [$core xMax] [expr {[$core yMin] + round($keepout_size * $dbu)}]]
set keepout_m4 [odb::dbObstruction_create $block [$tech findLayer Metal4] {*}$keepout_box]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $m4_pitch -offset $m4_offset \
  -spacing [expr {$m4_pitch / 2.0 - $m4_width}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins (Metal4) meet the core grid's Metal5 straps
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
odb::dbObstruction_destroy $keepout_m4

# Every third Metal5 track between two straps is a routing obstruction across the block.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} { continue }
      if {[[$sbox getTechLayer] getName] ne $reserved_track_layer} { continue }
      lappend strap_spans [list [$sbox yMin] [$sbox yMax]]
    }
  }
}
set strap_spans [lsort -unique -integer -index 0 $strap_spans]
if {[llength $strap_spans] < 2} { fail "fewer than two $reserved_track_layer straps found" }
set layer [$tech findLayer $reserved_track_layer]
set grid [$block findTrackGrid $layer]
set track_ys [$grid getGridY]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set die [$block getDieArea]
set reserved 0
set landing_tracks {}
for {set i 0} {$i < [llength $strap_spans] - 1} {incr i} {
  set low [expr {[lindex $strap_spans $i 1] + $spacing + $half_width}]
  set high [expr {[lindex $strap_spans [expr {$i + 1}] 0] - $spacing - $half_width}]
  set index 0
  set free_track ""
  set gap_landings {}
  foreach y $track_ys {
    if {$y < $low || $y > $high} { continue }
    incr index
    if {$index % $reserved_track_step == 0} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
      incr reserved
      set free_track ""
    } elseif {$free_track eq ""} {
      set free_track $y
    } else {
      lappend gap_landings [expr {($free_track + $y) / 2}]
      set free_track ""
    }
  }
  lappend landing_tracks $gap_landings
}

# Metal5 routing tracks
# A TopVia1 pad is 0.62 um square. Centred on a free track it lies 0.01 um from the reserved wire beside
# it, so the router found no legal TopVia1 between two straps. Each pair of free tracks is therefore
# replaced by one routing track midway between them, whose wires and TopVia1 pads clear both
# neighbouring reserved tracks by 0.22 um. The straps repeat every 48 tracks, so these midpoints form
# one pattern of three track pitches across the block; the global router reads only a layer's first
# pattern. The grid adds one short strap beside the keep-out, and the gap beside it falls off the pattern.
if {$reserved_track_step != 3} { fail "the Metal5 routing tracks assume one reserved track in three" }
set y_step [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set landing_step [expr {$reserved_track_step * $y_step}]
set residues [dict create]
foreach gap_landings $landing_tracks {
  if {[llength $gap_landings] > 0} { dict incr residues [expr {[lindex $gap_landings 0] % $landing_step}] }
}
set landing_origin [lindex [lsort -stride 2 -index 1 -integer -decreasing $residues] 0]
set off_pattern_gaps [expr {[llength $landing_tracks] - [dict get $residues $landing_origin]}]
if {$off_pattern_gaps > 2} { fail "$off_pattern_gaps gaps between Metal5 straps are off the common landing pattern" }
set x_lines [$grid getGridX]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX [lindex $x_lines 0] [llength $x_lines] [expr {[lindex $x_lines 1] - [lindex $x_lines 0]}]
set landing_count [expr {([$die yMax] - $landing_origin) / $landing_step + 1}]
$grid addGridPatternY $landing_origin $landing_count $landing_step
puts "Metal5 tracks: $landing_count at [ord::dbu_to_microns $landing_step] um from [ord::dbu_to_microns $landing_origin] um"
puts "Reserved $reserved $reserved_track_layer tracks between [llength $strap_spans] straps"

# Supply checks
global_connect
set unconnected [supply_unconnected_count]
if {$unconnected > 0} { fail "$unconnected supply pins unconnected after the grid" }
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} { fail "check_power_grid $net_name: $message" }
}

set out [open $report_dir/4_pdn.rpt w]
puts $out "metal5_straps [llength $strap_spans]"
puts $out "reserved_tracks $reserved"
puts $out "metal5_landing_tracks $landing_count"
puts $out "metal5_gaps_off_landing_pattern $off_pattern_gaps"
puts $out "unconnected_supply_pins $unconnected"
puts $out [format "metal4 width %.2f pitch %.2f, metal5 width %.2f pitch %.2f, topmetal1 width %.2f pitch %.2f" \
  $m4_width $m4_pitch $m5_width $m5_pitch $tm1_width $tm1_pitch]
close $out

write_stage 4_pdn
