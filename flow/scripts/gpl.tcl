# Global placement
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/4_pdn.odb
check_macros
read_constraints func
check_unconstrained $report_dir/5_gpl_unconstrained.rpt
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }
apply_dont_use
apply_padding
set_layer_parasitics

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Room for hold cells, and fewer nets over the macros
# SRAM inputs get about 1,500 hold cells after the clock tree, next to the SRAM pins, so partial
# blockages hold the pin channels below the placement density while the placer runs. The strip west of
# the macro column and the gaps between back-to-back pairs get a lower limit: their cells connect
# eastwards over the macros, where only Metal5 and TopMetal1 are free, and global route overflowed there.
# The blockages go again after placement, as the detailed placer would treat them as full blockages.
set channel_blockages {}
foreach channel [pin_channels] {
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$channel]
  $blockage setMaxDensity $pin_channel_max_density
  lappend channel_blockages $blockage
}
if {[llength $channel_blockages] != 4} { fail "expected 4 pin channels, found [llength $channel_blockages]" }
set margins [column_margins]
if {[llength $margins] == 0} { fail "no strip found between the macro column and the core edge" }
foreach margin $margins {
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$margin]
  $blockage setMaxDensity $column_margin_max_density
  lappend channel_blockages $blockage
}

# Timing-driven placement stays off: with scan flops on IHP it breaks the run.
set reserved_boxes [lift_reserved_tracks]
global_placement -density $place_density -routability_driven
restore_reserved_tracks $reserved_boxes
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# SRAM read data capture at the pin edge
# The placer pulled DOUT capture registers up to 300 um along the channel towards their loads, and the
# DOUT wires then exceeded the macros' 64 fF output limit. Each capture register goes in front of its
# own DOUT pin, in one of three rows next to the halo, and the detailed placer legalizes it there.
set capture_rows 3
set moved_captures 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set macro_box [$inst getBBox]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry pin_x iterm
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set row [expr {$index % $capture_rows}]
    incr index
    set pins_up [expr {$pin_y - [$macro_box yMin] > [$macro_box yMax] - $pin_y}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} { continue }
      set register [$load getInst]
      if {[$register findITerm CLK] eq "NULL"} { continue }
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set x [expr {$pin_x - $width / 2}]
      if {$pins_up} {
        set y [expr {[$macro_box yMax] + [ord::microns_to_dbu $macro_halo] + $row * $height}]
      } else {
        set y [expr {[$macro_box yMin] - [ord::microns_to_dbu $macro_halo] - ($row + 1) * $height}]
      }
      $register setLocation $x $y
      incr moved_captures
    }
  }
}
puts "SRAM capture registers placed at their pins: $moved_captures"
if {$moved_captures < 400} { fail "only $moved_captures SRAM capture registers found" }

# Scan chains are stitched by location here once that step exists; SF_SCAN_STITCH_TCL names its script.
if {[info exists ::env(SF_SCAN_STITCH_TCL)] && $::env(SF_SCAN_STITCH_TCL) ne ""} {
  source $::env(SF_SCAN_STITCH_TCL)
}

estimate_parasitics -placement
set out [open $report_dir/5_gpl.rpt w]
puts $out [format "wns_slow_func_ns %.3f" [sta::worst_slack -max]]
puts $out [format "tns_slow_func_ns %.3f" [sta::total_negative_slack -max]]
close $out
report_worst_slack -max
report_tns

write_stage 5_gpl

# Both grades
report_grades 5_gpl
