# Synthesis of one level: the flow's preamble and canonical RTL, then our own mapping sequence
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays
# read_slang turns an unpacked array of registers into a memory, and the memory passes of synth
# merge the words that one enable writes into a single wide word, whose flops the sign-off RTL
# comparison cannot pair. Mapped first, every word keeps its own name.
if { [env_var_equals SYNTH_MAP_ARRAYS 1] } {
  memory_collect
  memory_map
}

# SLVT stays out of mapping and is left to timing repair, which uses it only where needed
foreach cell [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend lib_dont_use_args -dont_use $cell
  lappend abc_args -dont_use $cell
}

# Coarse synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Clock gates
# Registers that share one enable over at least CLOCK_GATE_MIN_WIDTH bits get a gate. Its test
# enable is tied low here and moved onto scan_en by the scan script after floorplan.
if { $::env(CLOCK_GATE_MIN_WIDTH) > 0 } {
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_WIDTH)
}

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
