# Clocks, port budgets and exceptions of scatter_fusion, shared by both grades and modes.
# The mode file sets sdc_grade (120 or 125) and sdc_mode (func or shift) before sourcing this one.
source /opt/signoff/sdc.tcl

# Grades
# Core period, channel input, defect link and AXI4-Lite budgets of each grade in func, in ns. The
# 125 MHz grade keeps each interface's share of the 120 MHz cycle (45%, 39.6% and 49.8%).
array set grade_budgets {
    120 {8.333 3.75 3.3 8.3}
    125 {8.0 3.6 3.168 7.968}
}
if {![info exists grade_budgets($sdc_grade)]} { error "unknown grade $sdc_grade" }

# Clocks
# Shift runs at 25 MHz with the 120 MHz part's port budgets in both grades.
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set axi_period 40.0
    lassign [lrange $grade_budgets(120) 1 end] channel_budget defect_budget axi_budget
} else {
    lassign $grade_budgets($sdc_grade) core_period channel_budget defect_budget axi_budget
    # Exactly twice the core period, so the timer finds the common edges of the
    # two clocks. 16.667 would leave a 1 ps launch-to-capture window.
    set axi_period [expr {2 * $core_period}]
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip delivers s_axi_aclk within 0.15 ns of clk at the pins, so paths
# between the two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.40 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.40 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.20 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# Sign-off holds scan_en and scan_mode by mode. The flow leaves them free, so
# that shift paths are repaired together with functional ones.
if {[info exists ::SIGNOFF_MODE]} {
    if {$sdc_mode eq "shift"} {
        # Shift mode: scan enable on, reset synchronizers bypassed
        set_case_analysis 1 [get_ports scan_en]
        # Shift mode: the tester holds scan_mode high
        set_case_analysis 1 [get_ports scan_mode]
    } else {
        # Functional mode: scan enable off
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: resets pass their synchronizers
        set_case_analysis 0 [get_ports scan_mode]
    }
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival s_axi_aclk]

# Channel buses, west edge
set channel_inputs [get_ports {ch*_valid ch*_data[*]}]
set_input_delay {*}$core_edge -max $channel_budget $channel_inputs
set_input_delay {*}$core_edge -min 0.0 $channel_inputs

# Defect link, east edge
set_input_delay {*}$core_edge -max $defect_budget [get_ports defect_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports defect_ready]
set_output_delay {*}$core_edge -max $defect_budget [get_ports {defect_valid defect_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {defect_valid defect_data[*]}]

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_edge -max $axi_budget $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max $axi_budget $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Scan, north edge, a quarter of the period each way
# Chains 0 to 6 shift on clk and chain 7 on s_axi_aclk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_edge -max [expr {0.25 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max [expr {0.25 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n is asynchronous at the pin and passes a synchronizer in functional
# mode, so it keeps a bound of one period and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n has no hold requirement, see above
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn is asynchronous like rst_n, bounded by the AXI period
set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn]
# s_axi_aresetn has no hold requirement, see above
set_false_path -hold -from [get_ports s_axi_aresetn]
