#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DESIGN.odb|NETLIST.v [WORK_DIR]
set -euo pipefail

if [ $# -lt 1 ] || [ ! -r "$1" ]; then
  echo "scan_shift: FAIL, usage: $0 DESIGN.odb|NETLIST.v [WORK_DIR]" >&2
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
work=${2:-$root/build/checks/scan}
platform=$FLOW_HOME/platforms/asap7
lib_dir=$platform/lib/NLDM
rm -rf "$work"
mkdir -p "$work"
cd "$work"
work=$(pwd)

# chains from the netlist
netlist=$design
trace_env=(DESIGN="$design" CHAINS_OUT="$work/chains.txt")
if [ "${design##*.}" = odb ]; then
  netlist=$work/netlist.v
  trace_env+=(NETLIST_OUT="$netlist")
fi
if ! env "${trace_env[@]}" openroad -no_init -no_splash -exit "$root/scripts/scan_chains.tcl" > trace.log 2>&1; then
  grep "^scan_chains:" trace.log || tail -20 trace.log
  echo "scan_shift: FAIL, the chains could not be traced"
  exit 1
fi
grep "^scan_chains:" trace.log

# Verilog gives instances and nets one name space, and Verilator refuses a
# cell named as a net, such as a tie cell named as the net that it drives.
clashes=$(awk '
  $1 == "wire" { name = ($NF == ";") ? $(NF - 1) : $NF; sub(/;$/, "", name); wires[name] = 1; next }
  NF >= 2 && $1 ~ /_ASAP7_75t_|^fakeram/ && ($2 in wires) { print $2 }
' "$netlist")
if [ -n "$clashes" ]; then
  echo "scan_shift: FAIL, $(echo "$clashes" | wc -l) instances named as a net, such as $(echo "$clashes" | head -1)"
  exit 1
fi

# cell models
# Yosys writes a model for every cell with a Liberty function. Clock gates
# have none there, so they get the latch model below, and cells without
# ports (fill, decap, tap) get empty modules.
cells=$( (grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$netlist" || true) | tr -d ' ' | sort -u)
if [ -z "$cells" ]; then
  echo "scan_shift: FAIL, no platform cell in $netlist"
  exit 1
fi
flavours=$(echo "$cells" | sed -nE 's/.*_ASAP7_75t_(L|SL|R|SRAM)$/\1/p' | sort -u)
liberty=()
for flavour in $flavours; do
  case $flavour in
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    R) vt=RVT ;;
    SRAM) vt=SRAM ;;
  esac
  liberty+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
            "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
            "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz")
done
yosys -q -l models.log -p "read_liberty -ignore_miss_func -ignore_miss_dir ${liberty[*]}; write_verilog -noattr models.v" > /dev/null
modelled=$(grep -oE '^module [A-Za-z0-9_]+' models.v | cut -d' ' -f2 | sort -u)
: > extra_models.v
for cell in $(comm -23 <(echo "$cells") <(echo "$modelled")); do
  case $cell in
    ICG*)
      cat >> extra_models.v <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
      ;;
    FILLER*|DECAP*|TAPCELL*)
      echo "module $cell (); endmodule" >> extra_models.v
      ;;
    *)
      echo "scan_shift: FAIL, no model for $cell"
      exit 1
      ;;
  esac
done
macros=$( (grep -oE '^\s*fakeram[A-Za-z0-9_]+\s' "$netlist" || true) | tr -d ' ' | sort -u)
macro_models=()
for macro in $macros; do
  macro_models+=("$platform/verilog/$macro.v")
done
echo "scan_shift: models for $(echo "$cells" | wc -w) cells in flavours $(echo $flavours), macros ${macros:-none}"

# simulation
chains=$(wc -l < chains.txt)
plusargs=()
while read -r chain length inverted clocks; do
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < chains.txt
verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module scan_shift_tb -GCHAINS="$chains" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --Mdir obj "$root/tb/scan_shift_tb.sv" "$netlist" models.v extra_models.v "${macro_models[@]}" > build.log 2>&1 || {
  tail -30 build.log
  echo "scan_shift: FAIL, the testbench did not build"
  exit 1
}
status=0
obj/Vscan_shift_tb "${plusargs[@]}" > run.log 2>&1 || status=$?
grep "^scan_shift:" run.log || tail -20 run.log
if [ $status -ne 0 ] || ! grep -q "^scan_shift: PASS" run.log; then
  echo "scan_shift: FAIL, see $work/run.log"
  exit 1
fi
