# ----------------------------------------------------------------------------
# synth.tcl  Yosys mapping with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Generic synthesis
# ============================================================================

# Carry chains map to Kogge-Stone adders, since the default ripple carry
# missed the 48-bit accumulators by several nanoseconds.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine -extra-map $adder_map
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $adder_map

# Assertions stay in the RTL for simulation only.
chformal -remove
delete t:\$print

renames -wire
opt -purge

# ============================================================================
# Clock gates
# ============================================================================

# Enable flops sharing one enable move behind a kit clock gate. The test
# enable is tied low here and joined to test_mode before placement, so that
# scan shift passes the clock.
clockgate -pos $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_PORTS) \
  -tie_lo $::env(CLOCK_GATE_TEST_PIN) -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ============================================================================
# Mapping
# ============================================================================

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
