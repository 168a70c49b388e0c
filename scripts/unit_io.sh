#!/bin/bash
# usage: scripts/unit_io.sh [bench ...]
# RTL_DIR selects another copy of the RTL, SIMULATOR=icarus runs four-state
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
simulator=${SIMULATOR:-verilator}
build=$root/build/unit_io/$simulator
mkdir -p "$build"

wrappers="$rtl/mmse_clock_gate.v $rtl/mmse_sync.v $rtl/mmse_reset_sync.v $rtl/mmse_sram_bank.v"
models="$root/tb/unit/ICGx2_ASAP7_75t_L.v $root/tb/unit/fakeram7_256x32.v"

# name, extra RTL and plusargs of each run; a run named *_bad must fail
runs=(
  "io_wrappers||"
  "io_wrappers_bad||+collide=1"
  "io_bank_ctrl|mmse_bank_ctrl.v|+seed=1"
  "io_bank_ctrl_stall|mmse_bank_ctrl.v|+seed=2 +stall_percent=60"
  "io_stream_in|mmse_stream_in.v|+seed=1"
  "io_stream_in_pressure|mmse_stream_in.v|+seed=3 +pressure=1"
  "io_stream_out|mmse_stream_out.v|+seed=1"
  "io_stream_out_wait|mmse_stream_out.v|+seed=4 +wait_valid=1"
  "io_event_count|mmse_event_count.v|+seed=1"
  "io_count_clear|mmse_count_clear.v|+seed=1"
  "io_apb_regs|mmse_apb_regs.v|+seed=1"
  "io_counts|mmse_event_count.v mmse_count_clear.v mmse_apb_regs.v|+seed=1"
  "io_counts_833|mmse_event_count.v mmse_count_clear.v mmse_apb_regs.v|+seed=2 +core_ps=833"
)

passed=0
failed=0
declare -A built

for run in "${runs[@]}"; do
  name=${run%%|*}
  rest=${run#*|}
  extra=${rest%%|*}
  plusargs=${rest#*|}
  bench=${name%_bad}
  case $bench in
    io_bank_ctrl_stall) bench=io_bank_ctrl ;;
    io_stream_in_pressure) bench=io_stream_in ;;
    io_stream_out_wait) bench=io_stream_out ;;
    io_counts_833) bench=io_counts ;;
  esac
  if [ $# -gt 0 ] && ! [[ " $* " == *" $bench "* ]]; then
    continue
  fi
  log=$build/$name.log
  if [ -z "${built[$bench]:-}" ]; then
    sources=""
    for file in $extra; do
      sources="$sources $rtl/$file"
    done
    if [ "$simulator" = icarus ]; then
      iverilog -g2012 -s ${bench}_tb -o "$build/$bench.vvp" \
        $wrappers $sources $models "$root/tb/unit/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1
    else
      rm -rf "$build/$bench.obj"
      verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
        --top-module ${bench}_tb -Mdir "$build/$bench.obj" -o sim \
        $wrappers $sources $models "$root/tb/unit/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1
    fi
    if [ $? -eq 0 ]; then
      built[$bench]=ok
    else
      built[$bench]=broken
    fi
  fi
  if [ "${built[$bench]}" = broken ]; then
    result="build failed, see $build/$bench.build.log"
    ok=0
  else
    if [ "$simulator" = icarus ]; then
      timeout 600 vvp -n "$build/$bench.vvp" $plusargs > "$log" 2>&1
    else
      timeout 120 "$build/$bench.obj/sim" $plusargs > "$log" 2>&1
    fi
    status=$?
    last=$(grep -a "BENCH" "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -aq "BENCH FAIL\|Assertion failed\|%Error\|^ERROR: " "$log"; then
      ok=1
    else
      ok=0
    fi
    result="status $status, ${last:-no verdict}"
    if grep -aq "Assertion failed\|^ERROR: " "$log"; then
      result="$result, assertion failed"
    fi
  fi
  if [[ $name == *_bad ]] && [ "${built[$bench]}" = ok ]; then
    ok=$((1 - ok))
    result="expected to fail: $result"
  fi
  if [ $ok -eq 1 ]; then
    passed=$((passed + 1))
    echo "pass  $name  ($result)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($result)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
