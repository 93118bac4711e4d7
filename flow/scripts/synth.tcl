# Flat synthesis with clock gates on shared-enable register banks
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine generic synthesis
# Carry chains map to a Sklansky prefix adder instead of the default Brent-Kung. Of Brent-Kung,
# Han-Carlson, Kogge-Stone and Sklansky it gave the best placed slack and total negative slack,
# for 0.5% more logic area at synthesis and less after repair.
set prefix_adder +/choices/sklansky.v
synth -flatten -top $::env(DESIGN_NAME) -run :fine -extra-map $prefix_adder {*}[env_var_or_empty SYNTH_ARGS]

# Clock gates
# Gates go in on the enables that the coarse pass found, ahead of fine synthesis. A select written
# as and-or logic in the RTL is merged into a flip-flop's enable only in the fine pass, so it stays
# at the register's D input and out of the gate's enable.
techmap t:\$dff* t:\$adff* t:\$sdff* t:\$aldff*
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(SF_CLOCK_GATE_MIN_BITS)
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $prefix_adder {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# The test enable of every clock gate is the scan_en port, so shift clocks every bank.
yosys cd $::env(DESIGN_NAME)
if { [llength [tee -q -s result.string select -list w:scan_en]] != 1 } {
  error "port scan_en not found in $::env(DESIGN_NAME)"
}
set clock_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
foreach gate [split [string trim $clock_gates] "\n"] {
  if { $gate eq "" } { continue }
  connect -port [regsub {^[^/]*/} $gate {}] SCE scan_en
}
yosys cd ..
puts "Clock gates inserted: [llength [split [string trim $clock_gates] "\n"]]"

# Flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and reports
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
