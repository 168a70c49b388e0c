#!/usr/bin/env bash
# usage: scripts/unit_core.sh [LANES]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${1:-4}
work=$root/build/unit_core/lanes$lanes
mkdir -p "$work"
cd "$root"

sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells="tb/unit/ICGx2_ASAP7_75t_L.v tb/unit/fakeram7_256x32.v"

# the RTL must also elaborate in the synthesis and four-state front ends
# shellcheck disable=SC2086
yosys -q -p "read_slang --top mmse_slot -G LANES=$lanes $sources $cells" > "$work/slang.log" 2>&1 \
  || { grep -m 5 error "$work/slang.log"; echo "slang elaboration failed"; exit 1; }
# shellcheck disable=SC2086
iverilog -g2012 -P core_tb.LANES="$lanes" -s core_tb -o "$work/core_tb.vvp" tb/unit/core_tb.sv $cells $sources \
  > "$work/icarus.log" 2>&1 || { head -5 "$work/icarus.log"; echo "icarus compile failed"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --assert \
  -GLANES="$lanes" --top-module core_tb -Mdir "$work/obj" -o core_tb \
  tb/unit/core_tb.sv $cells $sources \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }

runs=(
  "cg_random +cases=tests/cases/cg_random.hex"
  "gs_random +cases=tests/cases/gs_random.hex"
  "counts +cases=tests/cases/counts.hex"
  "edge +cases=tests/cases/edge.hex"
  "frames +cases=tests/cases/frames.hex"
  "workload +cases=tests/cases/workload.hex"
  "latency +cases=tests/cases/counts.hex +isolated=1"
  "frames_latency +cases=tests/cases/frames.hex +isolated=1"
  "ready_low +cases=tests/cases/cg_random.hex +ready_low=70 +seed=3"
  "ready_low_gs +cases=tests/cases/gs_random.hex +ready_low=70 +seed=5"
  "stall_cg +cases=tests/cases/cg_random.hex +stall=30 +gaps=20 +seed=7"
  "stall_gs +cases=tests/cases/gs_random.hex +stall=30 +gaps=20 +seed=9"
  "stall_frames +cases=tests/cases/frames.hex +stall=40 +ready_low=50 +seed=11"
  "stall_edge +cases=tests/cases/edge.hex +stall=25 +ready_low=30 +seed=13"
)

# one four-state run in Icarus
if vvp -n "$work/core_tb.vvp" +cases=tests/cases/frames.hex +stall=20 +seed=17 > "$work/icarus_frames.log" 2>&1 \
  && grep -q "^PASS" "$work/icarus_frames.log"; then
  icarus_result=pass
else
  icarus_result=FAIL
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  args=${run#* }
  log=$work/$name.log
  # shellcheck disable=SC2086
  if timeout 120 "$work/obj/core_tb" $args > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    echo "pass $name $(grep -h cycles_per_problem "$log" || true)"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 5 "FAIL\|Assertion\|Error" "$log" || tail -5 "$log"
  fi
done
echo "$icarus_result icarus_frames"
if [ "$icarus_result" = pass ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
