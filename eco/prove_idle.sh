#!/bin/bash
# usage: eco/prove_idle.sh ECO_ODB [WORK]
set -eo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:?usage: eco/prove_idle.sh ECO_ODB [WORK]}
work=$(realpath -m "${2:-build/mmse_slot_eco/prove}")
lib=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
mkdir -p "$work"

# new RTL: the sources with the patch applied
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r "$repository/rtl" "$repository/tb" "$repository/design.json" "$work/src/"
patch -s -p1 -d "$work/src" < "$repository/eco/idle.patch"

# gold: every register of the new RTL cut, so that X.i is its value and
# X.d its next state. The clock gates and banks go, so that their outputs
# are free.
yosys -q -l "$work/gold.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeram7_256x32.lib
  read_slang -G LANES=4 --top mmse_slot $(ls "$work"/src/rtl/*.v | tr '\n' ' ')
  hierarchy -top mmse_slot
  proc
  chformal -remove
  delete t:\$print
  flatten
  memory
  delete t:ICG* t:fakeram*
  expose -cut t:\$dff %co:+[Q] w:* %i
  opt_clean
  expose -evert-dff
  opt_clean
  rename mmse_slot gold
  write_verilog -noattr $work/gold.v"

# cones of the ECO database
WORK="$work" ODB="$odb" openroad -no_init -no_splash -exit "$repository/eco/prove_cones.tcl" \
  2>&1 | tee "$work/cones.log" | grep '^prove_cones:'

# proof
# Every leaf that the cones read is bound to its gold input, and every
# other gold input is free, so the proof holds for every value of them.
libs=""
for group in SIMPLE INVBUF AO OA; do
  for vt in LVT SLVT; do
    libs+="read_liberty -ignore_miss_func $(ls $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*); "
  done
done
yosys -q -l "$work/proof.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeram7_256x32.lib
  $libs
  read_verilog $work/gold.v $work/cones.v $work/prove_top.v
  hierarchy -top prove_top
  proc
  flatten
  opt_clean
  sat -prove equal 1 -verify -show-public"
echo "prove_idle: PASS, the changed registers' D pins equal the new RTL's next state"
