source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
set fast_carry "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS) {*}$fast_carry
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$fast_carry
chformal -remove
delete {t:$print}
opt -purge

# REGISTER NAMES
# Flops take the name of the register they hold, so that equivalence and the scan script can find them.
splitnets
yosys rename -wire {t:$*DFF*}

# CLOCK GATES
# SE is tied low here and joined to scan_en by the scan swap after floorplan.
clockgate -pos $::env(PFC_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(PFC_CLOCK_GATE_MIN_FLOPS)
opt_clean

# FLOPS AND LOGIC
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
