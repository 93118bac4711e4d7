# Outline, macros, pins, keep-out and padding
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value origin pitch {mode round}} {
  return [expr {$origin + $pitch * [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]]}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "master $master_name not loaded" }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Outline fixed at RTL freeze, with the utilization that this netlist gives it
lassign [report_stage_area $report_dir/2_floorplan_synth_area.rpt] std_count std_area macro_count macro_area
set derived_area [expr {($std_area + $macro_area) / $core_utilization}]
set derived_height [snap [expr {sqrt($derived_area / $core_aspect)}] 0 $row_height]
set derived_width [snap [expr {$derived_area / $derived_height}] 0 $site_width]
puts [format "Outline from this netlist at %.0f%%: %.2f x %.2f um; fixed outline %.2f x %.2f um at %.1f%%" \
  [expr {100 * $core_utilization}] $derived_width $derived_height $core_width $core_height \
  [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
if {abs(fmod($core_height + 1e-6, $row_height)) > 1e-3 || abs(fmod($core_width + 1e-6, $site_width)) > 1e-3} {
  fail "fixed core outline $core_width x $core_height is off the site and row grid"
}
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $die_margin_x}]
set die_ury [expr {$core_ury + $die_margin_y}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_urx $die_ury]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site CoreSite

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Macro placement
proc channel_order {insts} {
  set keyed {}
  foreach inst $insts {
    set name [$inst getName]
    if {![regexp {(\d+)\D*$} [regsub {[./]u?_?sram.*$} $name {}] -> number]} { set number 0 }
    lappend keyed [list $number $name $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

set placed_macros {}
proc place_one {inst x y orientation {y_mode round}} {
  global core_llx core_lly site_width row_height placed_macros
  set x [snap $x $core_llx $site_width]
  set y [snap $y $core_lly $row_height $y_mode]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
  puts [format "Macro %-50s %-32s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

lassign [master_size $delay_line_master] line_w line_h
set delay_lines [channel_order [macro_instances $delay_line_master]]
if {[llength $delay_lines] != 6} { fail "expected 6 $delay_line_master, found [llength $delay_lines]" }
set pair_height [expr {2 * $line_h + $pair_channel}]
set column_height [expr {3 * $pair_height + 2 * $pair_gap}]
set column_x [expr {$core_llx + $column_west_offset}]
set channel_spans {}
if {$core_height >= $column_height + 42.0} {
  set pair_count 3
  set column_y [expr {$core_lly + ($core_height - $column_height) / 2.0}]
} else {
  # Core too short for three pairs: the north pair stands on the north edge, east of the column, pins facing south.
  set pair_count 2
  set column_y [expr {$core_lly + ($core_height - 2 * $pair_height - $pair_gap) / 2.0}]
  set north_y [expr {$core_ury - $line_h}]
  set north_x [expr {$column_x + $line_w + $pair_gap}]
  place_one [lindex $delay_lines 4] $north_x $north_y R0
  place_one [lindex $delay_lines 5] [expr {$north_x + $line_w + $pair_gap}] $north_y R0
}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set lower_y [expr {$column_y + $pair * ($pair_height + $pair_gap)}]
  set upper_y [expr {$lower_y + $line_h + $pair_channel}]
  place_one [lindex $delay_lines [expr {2 * $pair}]] $column_x $lower_y MX
  set lower_top [ord::dbu_to_microns [[[lindex $delay_lines [expr {2 * $pair}]] getBBox] yMax]]
  place_one [lindex $delay_lines [expr {2 * $pair + 1}]] $column_x [expr {$lower_top + $pair_channel}] R0 ceil
  set lower_top [ord::dbu_to_microns [[[lindex $delay_lines [expr {2 * $pair}]] getBBox] yMax]]
  set upper_bottom [ord::dbu_to_microns [[[lindex $delay_lines [expr {2 * $pair + 1}]] getBBox] yMin]]
  lappend channel_spans [list $lower_top $upper_bottom]
}

lassign [master_size $calibration_master] cal_w cal_h
set calibration [macro_instances $calibration_master]
if {[llength $calibration] != 1} { fail "expected 1 $calibration_master, found [llength $calibration]" }
set cal_x [snap [expr {$core_urx - $cal_w}] $core_llx $site_width floor]
set cal_y [snap [expr {$core_ury - $cal_h}] $core_lly $row_height floor]
place_one [lindex $calibration 0] $cal_x $cal_y R0

lassign [master_size $fifo_master] fifo_w fifo_h
set fifos [channel_order [macro_instances $fifo_master]]
if {[llength $fifos] != 2} { fail "expected 2 $fifo_master, found [llength $fifos]" }
set fifo_x [snap [expr {$core_urx - $fifo_w}] $core_llx $site_width floor]
set fifo_lower_y [snap [expr {$core_lly + $keepout_size + $fifo_keepout_gap}] $core_lly $row_height ceil]
place_one [lindex $fifos 0] $fifo_x $fifo_lower_y MX
place_one [lindex $fifos 1] $fifo_x [expr {$fifo_lower_y + $fifo_h + $fifo_channel}] R0 ceil
set fifo_channel_span [list \
  [ord::dbu_to_microns [[[lindex $fifos 0] getBBox] yMax]] \
  [ord::dbu_to_microns [[[lindex $fifos 1] getBBox] yMin]]]

foreach inst $placed_macros { $inst setPlacementStatus LOCKED }

# Rows cut under macros and at the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10
set keepout_x1 [expr {$core_urx - $keepout_size}]
set keepout_y2 [expr {$core_lly + $keepout_size}]
set keepout_box [list [expr {round($keepout_x1 * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]
lassign $keepout_box kx1 ky1 kx2 ky2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2 || [$box xMax] <= $kx1 || [$box xMin] >= $kx2} { continue }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($kx1 - $origin_x) / $site_dbu}]
  odb::dbRow_destroy $row
  if {$sites * $site_dbu >= 10 * $dbu} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_dbu
  }
}

# Keep-out: placement blockage and Metal1 to Metal3 obstructions
set keepout_blockage [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Pins
proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

for {set pair 0} {$pair < [llength $channel_spans]} {incr pair} {
  lassign [lindex $channel_spans $pair] y1 y2
  set a [expr {2 * $pair}]
  set b [expr {2 * $pair + 1}]
  set_io_pin_constraint -region left:[expr {$y1 + 2}]-[expr {$y2 - 2}] \
    -pin_names [pin_names [list ch${a}_* ch${b}_*]]
}
if {[llength $channel_spans] < 3} {
  # Fallback floorplan: channels 4 and 5 enter on the west edge north of the column
  set top [ord::dbu_to_microns [[[lindex $delay_lines 3] getBBox] yMax]]
  set_io_pin_constraint -region left:[expr {$top + 10}]-[expr {$core_ury - 10}] -pin_names [pin_names {ch4_* ch5_*}]
}
lassign $fifo_channel_span y1 y2
set_io_pin_constraint -region right:[expr {$y1 + 2}]-[expr {$y2 - 2}] -pin_names [pin_names {defect_*}]

set middle_x [snap [expr {$die_urx / 2.0}] 0 $track_pitch_x]
place_pin -pin_name clk -layer Metal2 -location [list $middle_x $die_ury] -pin_size {0.2 0.96} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$middle_x + 4 * $track_pitch_x}] $die_ury] \
  -pin_size {0.2 0.96} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$middle_x + 10}]-[expr {$middle_x + 410}] -pin_names [pin_names {s_axi_*}]
set_io_pin_constraint -region top:[expr {$middle_x - 210}]-[expr {$middle_x - 10}] -pin_names [pin_names {scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks \
  -exclude bottom:[expr {$keepout_x1 - 1}]-$die_urx -exclude right:0-[expr {$keepout_y2 + 1}]

# Padding check on the library
set padded [apply_padding]
puts "Padded masters ([llength $padded]): $padded"

# Macro legality
check_macros

# Report
report_stage_area $report_dir/2_floorplan_area.rpt
set out [open $report_dir/2_floorplan.rpt w]
puts $out [format "die_um %.2f %.2f" $die_urx $die_ury]
puts $out [format "core_um %.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
puts $out [format "core_size_um %.2f %.2f" $core_width $core_height]
puts $out [format "aspect %.4f" [expr {$core_width / $core_height}]]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
puts $out "delay_line_pairs_in_column $pair_count"
foreach inst $placed_macros {
  set box [$inst getBBox]
  puts $out [format "macro %s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts $out "padded_masters [llength $padded] $padded"
close $out

write_stage 2_floorplan
