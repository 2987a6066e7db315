# Synthesis with inferred clock gates, run by the ORFS synthesis step
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
# Coarse synthesis
# The memory passes run without widening: they merged neighbouring words of
# a register array into one wide port, whose registers came out under names
# the RTL does not have (u_gold.x1_state[0][37]), and sign-off's comparison
# with the RTL found no partner for them.
synth -flatten -run :coarse {*}$synth_args
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Every group of enabled flops on one clock gets an ICG. Its SE pin is tied
# low here and moved to scan_en in the flow, once the netlist is in OpenROAD.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Cell mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
# insbuf adds its buffers in the order in which Yosys lists the module's
# connections, and at the top level that order is not the same from one run
# to the next: the buffers, and with them the netlist's order, then take
# other names, and the layout comes out otherwise. Where SYNTH_NAME_BUFFERS
# is 1, each of these buffers is named after the wire that it drives, so
# that the netlist follows from the design alone.
if {[info exists ::env(SYNTH_NAME_BUFFERS)] && $::env(SYNTH_NAME_BUFFERS) == 1} {
  renames -wire -suffix _buf "$::env(DESIGN_NAME)/\$auto\$insbuf*"
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# Hardened partitions
# Their instances come out with every parameter of the RTL module, which the
# netlist reader in OpenROAD refuses for a macro, so the overrides are dropped.
# The partitions are built from the same defaults.
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [chan read $netlist]
  close $netlist
  foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "(\\m$module) #\\((\[^()\]|\\(\[^()\]*\\))*\\)" $text {\1} text
  }
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
  puts -nonewline $netlist $text
  close $netlist
}
