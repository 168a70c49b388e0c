# Release 1.2.1's constraints at 909 ps, as its commit ec9e3c2 has them in
# constraints/; only the paths of the parts that they source differ.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

# Shift holds scan_en high, which selects every scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

source eco/constraints/environment.sdc

# core_clk ports, 40% of the period each way
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {gram_tvalid gram_tdata[*] gram_tlast gram_tuser[*] sol_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {gram_tready sol_tvalid sol_tdata[*] sol_tlast sol_tuser[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# apb_clk ports, 40% of the period each way
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[7]}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

source eco/constraints/crossings.sdc
