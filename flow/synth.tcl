source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# mapping libraries
# Only the first threshold voltage is offered to the mapper, because ABC
# would otherwise take the faster SLVT cell everywhere at equal area.
set primary_vt $::env(PRIMARY_VT)
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match "*_${primary_vt}_*" [file tail $lib]] || $lib in $::env(ADDITIONAL_LIBS)} {
    lappend map_libs $lib
  }
}
set map_lib_args {}
foreach lib $map_libs {
  lappend map_lib_args -liberty $lib
}
set dff_lib [lsearch -inline -glob $map_libs "*SEQ_${primary_vt}_*"]

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# clock gates for enabled registers
# A reset that overrides the enable is first folded into the enable, since
# clockgate would otherwise gate the reset off with the clock. The test
# enable is tied low here and joined to scan_en when scan is inserted, so
# that shift clocks every register.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_P?_ 01 -cell \$_SDFF_P??_ 01 -cell \$_SDFFCE_P???_ 01
opt_merge
opt_clean
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE

# registers keep their names for equivalence
# They are named inside their own module before flattening, because a flat
# register takes the first of its aliases, often a port of another unit.
splitnets
yosys rename -wire t:*DFF*
if {!$::env(SYNTH_HIERARCHICAL)} {
  flatten
  opt -fast
}

# register mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $dff_lib {*}$lib_dont_use_args
opt
setundef -zero

# logic mapping
# ABC maps for delay against a target well inside the period, because its
# estimate leaves out the flops, the wires and the derates. The stock speed
# script maps adders into long carry chains that miss the period.
set target $::env(ABC_TARGET_PS)
abc -script "+strash;dch;map -D $target;topo;stime -c;buffer -c;upsize -c -D $target;dnsize -c -D $target" \
  {*}$map_lib_args {*}$lib_dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$map_lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
