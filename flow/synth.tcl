source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates
# Every group of at least four registers on one enable gets an ICG. The pass
# leaves the test enable open, so it is joined to scan_en here to keep the
# gated registers clocked during shift.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size 4
yosys cd $::env(DESIGN_NAME)
set inferred_gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) n:\$auto\$clockgate* %i]
foreach gate [split [string trim $inferred_gates] "\n"] {
  if { $gate eq "" } {
    continue
  }
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# one mapping pass with no restructuring rounds. The stock speed script's
# rounds stretch short paths towards the depth of the deepest one, which
# cost a placed 48-bit subtract 600 ps beside an unrelated multiplier.
set map_args [lreplace $abc_args 1 1 $::env(FLOW_SCRIPTS)/abc_map.script]
abc {*}$map_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
