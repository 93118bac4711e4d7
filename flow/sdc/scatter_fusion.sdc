# 120 MHz part, functional mode: clk 120 MHz, s_axi_aclk 60 MHz
set sdc_grade 120
set sdc_mode func
source [file join [file dirname [info script]] scatter_fusion_common.tcl]
