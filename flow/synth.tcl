# Yosys synthesis with clock gating, on the approved cell list
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flat
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names, which the equivalence proof matches
splitnets
yosys rename -wire t:\$_*DFF*

# Clock gating
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Wire every gate's SE to scan_en rather than tying it low, because shift must
# clock the gated registers whatever their functional enable is.
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICG*

# Latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
