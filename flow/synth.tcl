# Yosys synthesis for both levels, run by the ORFS synth target
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# SRAM macros stay even while no logic reads them yet, so the floorplan
# always holds all eight.
setattr -set keep 1 t:fakeram_*

# Register copies kept apart
# The RTL gives each tile a reset register of its own, placed near it.
# Synthesis would merge the twelve identical bits into one flop that drives
# every tile across the die, so they are split into single bits and kept.
foreach name [env_var_or_empty SYNTH_KEEP_REGISTERS] {
  yosys proc
  simplemap w:$name %ci1:+\$dff\[Q\] w:$name %d
  setattr -set keep 1 w:$name %ci1:+\$_DFF_P_\[Q\] w:$name %d
  select -assert-min 2 w:$name %ci1:+\$_DFF_P_\[Q\] w:$name %d
}

# Synchronizers kept apart
# u_core_reset and u_west_reset sample the same pin on the same clock, and
# synthesis merged them into one pair beside the pin, which left the solver
# stream gates at the west edge on the core reset's buffer tree. The
# asynchronous flops of every synchronizer instance are kept.
foreach module [env_var_or_empty SYNTH_KEEP_SYNCHRONIZERS] {
  yosys proc
  setattr -set keep 1 $module\$*/t:\$aldff $module\$*/t:\$adff
  select -assert-min 2 $module\$*/t:\$aldff $module\$*/t:\$adff
}

# Coarse synthesis, keeping the units apart where asked
set generic_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  # slang names each elaborated module after its instance path
  foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
    setattr -mod -set keep_hierarchy 1 $module $module\$*
  }
  synth -flatten -run coarse:fine {*}$generic_args
} else {
  synth -flatten -run :fine {*}$generic_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$generic_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# Every register group that shares an enable gets an ICG. Its test enable is
# tied low here and moved onto scan_en by the scan step after floorplan.
# Registers whose enable is an input port keep a mux instead: the port's
# valid arrives after the 700 ps budget, and an ICG, clocked ahead of its
# leaves, missed its enable setup by 22 ps at SS (the tile's broadcast and
# spine input registers). A mux leaves the port the whole cycle.
select -set port_enabled $::env(DESIGN_NAME)/i:* %co1:+\[E\] t:\$_*DFF*E* %i
tee -o $::env(REPORTS_DIR)/synth_port_enabled.txt select -count @port_enabled
dffunmap -ce-only @port_enabled
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Hardened blocks are linked against their abstract, which has no parameters
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
