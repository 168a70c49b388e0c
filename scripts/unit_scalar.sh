#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/unit_scalar"
sources="tb/unit/scalar_tb.sv rtl/mmse_scalar.v rtl/mmse_recip.v rtl/mmse_clock_gate.v tb/unit/ICGx2_ASAP7_75t_L.v"

mkdir -p "$build"
cd "$root" || exit 1
rm -f "$build/run.log"

# SIMULATOR=iverilog runs the bench on Icarus
simulator="${SIMULATOR:-verilator}"

case "$simulator" in
  verilator)
    verilator --binary --timing -Wno-fatal -j 2 --top-module scalar_tb -Mdir "$build/obj" $sources \
      > "$build/build.log" 2>&1
    built=$?
    program="$build/obj/Vscalar_tb"
    ;;
  iverilog)
    iverilog -g2012 -s scalar_tb -o "$build/scalar_tb.vvp" $sources > "$build/build.log" 2>&1
    built=$?
    program="vvp -n $build/scalar_tb.vvp"
    ;;
  *)
    echo "unknown simulator $simulator"
    built=1
    ;;
esac

if [ "$built" -ne 0 ]; then
  cat "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 $program > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"

# a crash or a time-out leaves no summary line, and counts as a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${summary%% *}
failed=${summary#*, }
failed=${failed%% *}
if [ "$status" -ne 0 ] || [ "$passed" -eq 0 ] || [ "$failed" -ne 0 ]; then
  echo "$summary"
  exit 1
fi
echo "$summary"
