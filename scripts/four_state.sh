#!/usr/bin/env bash
# usage: scripts/four_state.sh [rtl folder], with the file list of design.json read from that folder
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/tb/four_state
mkdir -p "$out"
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
seq=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# kit ICG models in each threshold flavour that the RTL instantiates
flavours=$(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$rtl_dir"/*.v | sed 's/.*_75t_//' | sort -u)
if [ -z "$flavours" ]; then
  echo "FOUR_STATE FAIL: no ICG cell found in $rtl_dir" >&2
  exit 1
fi
: > "$out/cells.v"
for flavour in $flavours; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$seq" >> "$out/cells.v"
done

# the kit's fakeram ORs a write into the old word, so it is written plainly, as the macro does; its
# timing placeholders are dropped because Icarus cannot parse the edge path in them
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
  "$kit/fakeram7_256x32.v" > "$out/fakeram7_256x32.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram7_256x32.v"; then
  echo "FOUR_STATE FAIL: the fakeram model's write line was not found" >&2
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#\brtl/#$rtl_dir/#g")

# the kit models use ifnone on edge paths, which Icarus ignores with a warning
iverilog -g2012 -s four_state_tb -o "$out/sim" -I "$rtl_dir" tb/four_state_tb.v $files "$out/cells.v" "$out/fakeram7_256x32.v" \
  > "$out/build.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/build.log" >&2; echo "FOUR_STATE FAIL: the simulation does not build" >&2; exit 1; }

status=0
timeout 300 vvp -n "$out/sim" > "$out/run.log" 2>&1 || status=$?
grep -v '^VCD\|^\s*$' "$out/run.log" | tail -12
if [ "$status" -ne 0 ] || [ "$(grep -v '^\s*$' "$out/run.log" | grep -v 'finish called' | tail -1)" != "FOUR_STATE PASS" ]; then
  echo "four-state simulation failed (exit $status); see $out/run.log" >&2
  exit 1
fi
