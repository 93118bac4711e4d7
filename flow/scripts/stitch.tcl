# Scan chain stitching by location on the placed block.
# Sourced by gpl.tcl through SF_SCAN_STITCH_TCL after global placement. Chains 0 to 6 take the clk
# domain's scan flops in seven vertical stripes of equal count, and chain 7 the s_axi_aclk domain.
# Each chain runs south through the west half of its stripe and back north through the east half,
# so that both ends lie near the scan pins on the north edge.

namespace eval scan_stitch {
  variable core_clock clk
  variable core_chains 7
  variable axi_clock s_axi_aclk
  variable axi_chain 7
  variable scan_cell_pattern sg13g2_sdf*
  variable clock_gate_pattern sg13g2_slgcp*
  # First stages of the reset synchronizers, which must not drive a scan output
  variable first_stage_patterns [list {u_core_reset.stage\[0\]*} {u_axi_reset.stage\[0\]*} {u_axi_port_reset.stage\[0\]*}]
  variable clock_root_cache [dict create]
}

proc scan_stitch::stop {message} {
  puts "FLOW-ERROR: scan stitching: $message"
  exit 1
}

proc scan_stitch::plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_stitch::output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc scan_stitch::signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend found $iterm }
  }
  return $found
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates; empty if none
proc scan_stitch::clock_root {iterm} {
  variable clock_gate_pattern
  variable clock_root_cache
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $clock_root_cache $net]} { return [dict get $clock_root_cache $net] }
    lappend visited $net
    set root ""
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [signal_inputs $inst]
        if {[string match $clock_gate_pattern $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && [llength [output_iterm $inst]] == 1} {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    if {$root ne "" || $next eq "NULL" || [llength $visited] > 64} {
      foreach item $visited { dict set clock_root_cache $item $root }
      return $root
    }
    set net $next
  }
  return ""
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over bands of rows; the band height balances the wire inside a band against the turns.
proc scan_stitch::serpentine {items heading row_height} {
  set count [llength $items]
  if {$count < 2} { return [lmap item $items { lindex $item 0 }] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_max - $x_min, $row_height)}]
  set height [expr {max($y_max - $y_min, $row_height)}]
  set band [expr {max($row_height, round(sqrt(3.0 * $width * $height / $count) / $row_height) * $row_height)}]
  set bands [dict create]
  foreach item $items {
    set y [lindex $item 2]
    if {$heading eq "south"} {
      set index [expr {($y_max - $y) / $band}]
    } else {
      set index [expr {($y - $y_min) / $band}]
    }
    dict lappend bands $index $item
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 1 [dict get $bands $index]]
    if {!$eastward} { set sorted [lreverse $sorted] }
    foreach item $sorted { lappend order [lindex $item 0] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# One stripe: south through its west half, north through its east half
proc scan_stitch::stripe_order {items row_height} {
  set sorted [lsort -integer -index 1 $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  set west [serpentine [lrange $sorted 0 [expr {$half - 1}]] south $row_height]
  set east [serpentine [lrange $sorted $half end] north $row_height]
  return [concat $west $east]
}

proc scan_stitch::is_first_stage {inst} {
  variable first_stage_patterns
  set name [plain_name $inst]
  foreach pattern $first_stage_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_stitch::distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_stitch::run {report} {
  variable core_clock
  variable core_chains
  variable axi_clock
  variable axi_chain
  variable scan_cell_pattern
  variable clock_gate_pattern
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set scan_en [[$block findBTerm scan_en] getNet]
  if {$scan_en eq "NULL"} { stop "port scan_en has no net" }

  # Scan flops by clock domain
  set domains [dict create $core_clock {} $axi_clock {}]
  set unplaced {}
  set unknown {}
  foreach inst [$block getInsts] {
    if {![string match $scan_cell_pattern [[$inst getMaster] getName]]} { continue }
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      lappend unknown "[$inst getName] ($root)"
      continue
    }
    dict lappend domains $root [list $inst {*}[center $inst]]
  }
  if {[llength $unplaced] > 0} { stop "[llength $unplaced] scan flops not placed, first [lindex $unplaced 0]" }
  if {[llength $unknown] > 0} {
    stop "[llength $unknown] scan flops on no known clock, first [join [lrange $unknown 0 4] {, }]"
  }
  set core_flops [dict get $domains $core_clock]
  set axi_flops [dict get $domains $axi_clock]
  if {[llength $core_flops] < $core_chains || [llength $axi_flops] < 2} {
    stop "too few scan flops: [llength $core_flops] on $core_clock, [llength $axi_flops] on $axi_clock"
  }

  # Stripes of equal count, west to east
  set chains [dict create]
  set sorted [lsort -integer -index 1 $core_flops]
  set total [llength $sorted]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [list $core_clock [stripe_order [lrange $sorted $first $last] $row_height]]
  }
  dict set chains $axi_chain [list $axi_clock [stripe_order $axi_flops $row_height]]

  # A synchronizer's first stage never ends a chain
  dict for {chain entry} $chains {
    lassign $entry clock order
    if {[is_first_stage [lindex $order end]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      dict set chains $chain [list $clock $order]
    }
  }

  # Stitching
  set out [open $report w]
  puts $out [format "%-6s %-11s %7s %10s  %-s" chain clock flops wire_um "first flop / last flop"]
  set total_wire 0
  dict for {chain entry} [lsort -stride 2 -integer $chains] {
    lassign $entry clock order
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { stop "port scan_in\[$chain\] or scan_out\[$chain\] missing" }
    set previous_net [$scan_in getNet]
    set previous_point [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
    set wire 0
    foreach inst $order {
      set scd [$inst findITerm SCD]
      set sce [$inst findITerm SCE]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      if {[$sce getNet] ne "NULL"} { $sce disconnect }
      $scd connect $previous_net
      $sce connect $scan_en
      set previous_net [[$inst findITerm Q] getNet]
      if {$previous_net eq "NULL"} { stop "[$inst getName] has no Q net" }
      set point [center $inst]
      incr wire [distance $previous_point $point]
      set previous_point $point
    }
    # scan_out leaves the shared tie cell and joins the last flop's output
    $scan_out disconnect
    $scan_out connect $previous_net
    incr wire [distance $previous_point [list [[$scan_out getBBox] xMin] [[$scan_out getBBox] yMin]]]
    set total_wire [expr {$total_wire + $wire}]
    puts $out [format "%-6d %-11s %7d %10.0f  %s / %s" $chain $clock [llength $order] [expr {double($wire) / $dbu}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  puts $out [format "total_scan_wire_um %.0f" [expr {double($total_wire) / $dbu}]]

  # Every clock gate's test enable on scan_en
  set gates 0
  set wrong_gates {}
  foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} { continue }
    incr gates
    if {[[$inst findITerm SCE] getNet] ne $scan_en} { lappend wrong_gates [$inst getName] }
  }
  puts $out "clock_gates $gates"
  puts $out "clock_gates_off_scan_en [llength $wrong_gates]"
  close $out
  if {[llength $wrong_gates] > 0} {
    stop "[llength $wrong_gates] clock gates have SCE off scan_en, first [lindex $wrong_gates 0]"
  }
  verify $chains
  puts "Scan chains stitched: [dict size $chains], report $report"
}

# Walk every chain from scan_in to scan_out through the SCD pins and compare with the intended order.
proc scan_stitch::verify {chains} {
  variable first_stage_patterns
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  dict for {chain entry} $chains {
    lassign $entry clock order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set walked {}
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
      }
      if {[llength $next] == 0} { break }
      if {[llength $next] > 1} { stop "chain $chain forks at net [$net getName]" }
      set inst [lindex $next 0]
      if {[[$inst findITerm SCE] getNet] ne $scan_en} { stop "[$inst getName] has SCE off scan_en" }
      if {[clock_root [$inst findITerm CLK]] ne $clock} { stop "chain $chain leaves clock $clock at [$inst getName]" }
      lappend walked $inst
      if {[llength $walked] > [llength $order]} { stop "chain $chain is longer than planned" }
      set net [[$inst findITerm Q] getNet]
    }
    if {$walked ne $order} { stop "chain $chain walks [llength $walked] flops, planned [llength $order]" }
    set ends 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { incr ends }
    }
    if {$ends != 1} { stop "chain $chain does not end at scan_out\[$chain\]" }
    if {[is_first_stage [lindex $walked end]]} { stop "chain $chain ends on a synchronizer's first stage" }
  }
}

if {[info exists ::report_dir]} {
  scan_stitch::run $::report_dir/5_gpl_scan_chains.rpt
} elseif {[info exists ::env(SF_SCAN_REPORT)]} {
  scan_stitch::run $::env(SF_SCAN_REPORT)
} else {
  scan_stitch::stop "no report folder: set report_dir or SF_SCAN_REPORT"
}
