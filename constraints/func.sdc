source /opt/signoff/sdc.tcl

# core_clk's period in function, in ps, set by the level: 909 for the
# compact slot, 833 for the 1.2 GHz grade. The flow's make exports it and
# each signoff configuration gives it to its modes.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS, the level's core_clk period in ps, is not set"
}
set func_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name core_clk -period $func_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source constraints/environment.sdc

# gram stream, from the adjacent builder
set core_outside [at_mean_arrival core_clk]
set gram_inputs [get_ports {gram_tvalid gram_tdata[*] gram_tlast gram_tuser[*]}]
set_input_delay {*}$core_outside -max 360 $gram_inputs
set_input_delay {*}$core_outside -min 0 $gram_inputs
set_output_delay {*}$core_outside -max 360 [get_ports gram_tready]
set_output_delay {*}$core_outside -min 0 [get_ports gram_tready]

# solution stream, to the demapper
set_input_delay {*}$core_outside -max 450 [get_ports sol_tready]
set_input_delay {*}$core_outside -min 0 [get_ports sol_tready]
set sol_outputs [get_ports {sol_tvalid sol_tdata[*] sol_tlast sol_tuser[*]}]
set_output_delay {*}$core_outside -max 450 $sol_outputs
set_output_delay {*}$core_outside -min 0 $sol_outputs

# apb
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains, seven on core_clk and one on apb_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $func_period}] [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max [expr {0.4 * $func_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

source constraints/crossings.sdc

# Function holds scan_en low. The tester changes it only while both clocks
# are stopped, so its tree to the 8,700 scan flops and every clock gate has no
# timing of its own in any mode.
set_case_analysis 0 [get_ports scan_en]
