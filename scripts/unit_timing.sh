#!/usr/bin/env bash
# usage: scripts/unit_timing.sh MODULE [PARAM=VALUE ...]
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 MODULE [PARAM=VALUE ...]" >&2
  exit 2
fi
module=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
period_ps=${PERIOD_PS:-909}

params=""
tag=$module
for setting in "$@"; do
  case $setting in
    *=*) ;;
    *) echo "not a PARAM=VALUE setting: $setting" >&2; exit 2 ;;
  esac
  params="$params ${setting%%=*} ${setting#*=}"
  tag="${tag}_${setting%%=*}${setting#*=}"
done
work=$root/build/unit_timing/$tag
rm -rf "$work"
mkdir -p "$work"

# unit constraints
# Every port is timed against a virtual clock of the core period, as if a
# register stood on the far side, and every clock input is ideal.
cat > "$work/unit.sdc" <<SDC
set clock_ports [get_ports -quiet {*clk*}]
foreach port \$clock_ports {
  set name [get_name \$port]
  if {[string match *apb* \$name]} {
    create_clock -name \$name -period 10000 \$port
  } else {
    create_clock -name \$name -period $period_ps \$port
  }
}
create_clock -name virtual_clk -period $period_ps
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L \$data_inputs
set_load 5 [all_outputs]
set_input_delay 0 -clock virtual_clk \$data_inputs
set_output_delay 0 -clock virtual_clk [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram7_256x32]
SDC

# synthesis with the flow's own settings
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
make_args=(-f "$FLOW_HOME/Makefile" --no-print-directory
  NUM_CORES=4
  DESIGN_CONFIG="$root/flow/config.mk"
  DESIGN_NAME="$module"
  WORK_HOME="$work"
  FLOW_VARIANT=unit
  SDC_FILE="$work/unit.sdc"
  ABC_CLOCK_PERIOD_IN_PS="$period_ps"
  VERILOG_TOP_PARAMS="$params"
  DONT_USE_CELLS="$dont_use")
if ! make "${make_args[@]}" do-yosys-canonicalize do-yosys > "$work/synth.log" 2>&1; then
  grep -E "ERROR|error:" "$work/synth.log" | head -20 >&2 || true
  echo "synthesis of $module failed, see $work/synth.log" >&2
  exit 1
fi
results=$work/results/asap7/$module/unit
reports=$work/reports/asap7/$module/unit

# static timing at the slow corner
libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram7_256x32.lib)
cat > "$work/timing.tcl" <<TCL
foreach lib {$libs} {
  read_liberty \$lib
}
read_verilog $results/1_2_yosys.v
link_design $module
read_sdc $work/unit.sdc
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "module $module$params"
puts "period_ps $period_ps"
puts "wns_ps [format %.1f [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]"
puts "worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "registers [llength [all_registers]]"
puts "cells [llength [get_cells -hierarchical -filter is_hierarchical==0 *]]"
TCL
if ! sta -no_init -no_splash -exit "$work/timing.tcl" > "$work/timing.log" 2>&1; then
  cat "$work/timing.log" >&2
  echo "timing of $module failed" >&2
  exit 1
fi

grep -v "^Warning" "$work/timing.log"
grep "Chip area for" "$reports/synth_stat.txt" | tail -1 | sed -E "s/.*: */area_um2 /"
