# 125 MHz grade, functional mode: clk 125 MHz, s_axi_aclk 62.5 MHz
set sdc_grade 125
set sdc_mode func
source [file join [file dirname [info script]] scatter_fusion_common.tcl]
