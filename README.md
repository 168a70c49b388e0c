# Trierarch-MMSE slot

`mmse_slot` is the iterative MMSE solver slot of a 64-antenna massive-MIMO uplink
baseband DSP, built as an ASAP7 hard macro for 1.1 GHz, with a 1.2 GHz grade
from release 1.3. A slot takes the 16-user
regularized Gram system A x = b from the Gram builder on a 128-bit AXI4-Stream,
solves it by conjugate gradient or Gauss-Seidel sweeps (1 to 8 iterations,
bit-exact against the reference model in `model/`), and sends the 16-bit I/Q
solution to the demapper on a second stream. Four complex multiply-accumulate
lanes, a reduction tree, a vector register file, a scalar unit for the
reciprocal and step sizes, and four fakeram7_256x32 banks holding three problems
make up the slot. The chip places twelve of them.

![routed slot, 1.2 GHz grade](doc/images/routed_1g2.png)

The picture is the routed layout of release 1.3, the 1.2 GHz grade (run
`release_1_3`), with the banks in the four corners and the lanes between
them. doc/images/routed.png is that of release 1.2 (run `release_1_2`).
Release 1.2.1 has the same cells in the same places as 1.2. Its change is shown in
doc/images/eco.png (run `release_1_2_1`): the 21 spares that it took, each
marked with a cross, and the nets that it routed.

## State

**Release 1.3, the 1.2 GHz grade, is commit f648889, and it is signed
off.** It is level `mmse_slot_1g2` (`signoff/mmse_slot_1g2.toml`): release
1.2.1's function with core_clk at 833 ps, a drop-in for a 1.2.1 slot with
the same ports, outline, pin shapes, pin order and supply straps. Release
1.2.1's STATUS.IDLE and ID change is now in rtl/ and tb/, so its three flops
are scan flops in the chains (8,957 in all). No pipeline stage was added: the
schedule keeps 454 cycles a four-iteration problem, 378.2 ns against the
392 ns goal. Closure came from Vt by slack ahead of sizing (17.9% SLVT
against 28% allowed), 10 ps and 15 ps of setup kept in hand by the repair at
placement and after the tree, and a tree step that brings the port registers
to the mean arrival (port skew 21.0 ps against 41.6 ps; 1.2.1 read 43.0 ps
against 45.5 ps). The closure plan and the trials are in the integration
notes (The 1.2 GHz grade). The release build (run `release_1_3`,
runs/release_1_3.rst) ran in the clone that had rebuilt release 1.2 from an
empty build folder (run `rebuild_1_2`), with the grade's own build folder
empty: `make base final views NUM_CORES=12` at commit 3d48170 (90 minutes),
then, with the clone moved to commit 8bd88f2, which changes the view script
and documents only, `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`.
`signoff run --record` gave SIGNOFF PASS with 29 checks, sign-off's
`frozen` found 0 changes to ports, pins, pin order and outline against the
rebuilt 1.2, and the nine own checks passed. Its runs/signoff.csv is commit
f648889, and `signoff run --release` on the same build from a clean clone
of f648889 gave SIGNOFF PASS with 30 checks passed, the record among
them. `signoff/pending` and `tb/pending` are empty. One aim was missed: the cell area is 12,010.6 um², 0.7% over the
11,930 um² (1.2.1 plus 5%) aimed at, for the buffering that timing-driven
global placement keeps at 833 ps, 11,995 buffers against 4,227 at 909 ps
(runs/release_1_3.rst, Cell area). The flow's slack
equals sign-off's at sign-off's worst 20 setup and 20 hold endpoints of
each mode (runs/slack_correlation_1_3.rst). Every figure below for 1.3
comes from that build and those runs.

**Release 1.2.1 is commit ec9e3c2, and it is signed off.** It adds STATUS
bit 1 (IDLE) and the ID version 0x02 (Specification, Idle status) to release
1.2 in metal and vias only, on 21 of its spare cells (18 gates and 3 flops).
The base layers are those of release 1.2: at commit ec9e3c2, `make signoff`
rebuilds 1.2 from its commit 4c3fb00 in a folder of its own (`make base`),
holds the digest of its base layers (366,339 instances) to the one recorded at its release, and
only then runs the change (`make metal_eco`). A clean clone of bf63c7a
with an empty build folder and an empty HOME ran `make base NUM_CORES=12`;
the clone was then moved to e218160, which changes no input of the base
(it is built from 4c3fb00 whatever the checkout), and ran `make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record` (run `release_1_2_1`), whose `signoff run --record`
gave SIGNOFF PASS with 29 checks passed. Sign-off's `frozen` check kept base
layers, placement, ports, pins, pin order and outline against the rebuilt
1.2 (0 cells added, removed, resized or moved, 94 nets rerouted), `equiv`
proved the layout's netlist against the patched RTL's synthesis and `rtl`
against the patched RTL, and `crossings` took the new synchronizer. Its
runs/signoff.csv is commit ec9e3c2, and `signoff run --release` on the same
build from a clean clone of ec9e3c2 gave SIGNOFF PASS with 30 checks passed.
Nine of the ten own checks of `make signoff` passed at e218160;
`final_floorplan` failed because it looked for the floorplan database in the
base flow folder of the checkout, which a 1.2.1 build does not have. The
target was corrected (commit f022953), and on the same build
`final_floorplan` then passed. `signoff/pending` is empty. The RTL and
bench change is eco/idle.patch, which the make of ec9e3c2 applies to a copy
of that commit's rtl/ and tb/, those of the base (`git diff ff18b3e ec9e3c2
-- rtl tb` is empty). From release 1.3 the change is folded into rtl/ and
tb/ here. Every figure below for 1.2.1 comes from that build and those runs
(runs/release_1_2_1.rst).

**Release 1.2 is commit 4c3fb00, and it is signed off.** It keeps the
function, ports and outline of release 1.1 and every one of its targets, and
adds 48 clusters of spare cells (1,056 cells, 114.07 um², 1.2% of the cells)
to the base layers for metal-only changes (doc/integration.rst, Spare
cells). It also chooses the bank gates' clock taps at SS and FF together, so
that every bank input now holds at least 14.2 ps at FF (1.1: +2.8 ps) and
none of the worst 100 hold endpoints is a bank input (1.1: 38). A clean
clone of commit b4cc11e with an empty build folder and an empty HOME ran
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` (run `release_1_2`); the
clone was moved to b8853fe before the sign-off step, which changes no input
of a build stage. `signoff run --record` gave SIGNOFF PASS with 28 checks
passed, and its runs/signoff.csv is commit 4c3fb00. `signoff run --release`
on the same build, from a clean clone of 4c3fb00, gave SIGNOFF PASS with 29
checks passed. Every figure below for 1.2 comes from that build and those
runs (runs/release_1_2.rst).

**Release 1.1 is commit ff18b3e, and it is signed off.** It lowers the power
of sign-off's workload at TT from 61.10 mW to 53.31 mW (target 56.0 mW) and
holds every target of release 1.0. A clean clone of commit 013fdb0 with an
empty build folder and an empty HOME ran
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` (run `release_1_1`):
`signoff run --record` gave SIGNOFF PASS with 28 checks passed and wrote
runs/signoff.csv, committed as ff18b3e. `signoff run --release` on the same
build, from a clean clone of ff18b3e, gave SIGNOFF PASS with 29 checks
passed. The commits after 013fdb0 change own check scripts, documents and
run records only, none of them an input of a build stage. Eight of the nine
own checks of `make signoff` passed at 013fdb0; `final_floorplan` failed
there, because its scan-enable count took the four bank gates, whose test
enable is tied low by design, for loose SE pins. The check was corrected
(commit 276a450), and at ff18b3e on the same build `final_floorplan` and
`scan_shift` passed. `signoff/pending` is empty. Every figure below for 1.1
comes from that build and those runs (runs/release_1_1.rst).

Each release stays buildable from its own commit in an empty build folder,
and its verdict stands in its run record. For 1.3, `git checkout f648889`
and `make signoff NUM_CORES=12`, which rebuilds release 1.2 as the start of
the drop-in proof (112 minutes) and then the grade (90 minutes). For 1.2.1, `git checkout ec9e3c2`
and `make signoff NUM_CORES=12`, which rebuilds 1.2 on the way. For 1.2, 1.1
and 1.0, `git checkout 4c3fb00`, `ff18b3e` or `a9dbd75`, then `make signoff
NUM_CORES=12`. A sign-off run at one of those commits now finds a locked
bench that has grown since (the ID value 0x4D4D5302 and the IDLE tests) and
the grade's locked limits, so its `lock` check fails there. Release 1.2.1 is
signed off again at this commit instead: `make signoff_1_2_1` builds it by the
make of ec9e3c2 and runs `signoff/mmse_slot.toml` here. At commit 9a1c113
(run `signoff_1_2_1_head`) the change came out equal byte for byte to the
signed-off one, sign-off gave SIGNOFF PASS with 30 checks, the lock and the
record among them, and the ten own checks of 1.2.1 passed.

**Release 1.0 is commit a9dbd75** (run `release`, runs/release_1_0.rst). It
stays buildable: `git checkout a9dbd75; make signoff NUM_CORES=12` rebuilds it
in an empty build folder, and `signoff run signoff/mmse_slot.toml --release`
then judges it against its own record. A clean clone of a9dbd75 ran
`make final views NUM_CORES=12` on this machine (run `rebuild_1_0`, 111
minutes) and came out as the release build did: setup +12.0 ps at SS, hold
+8.2 ps at FF, 86,324 cells, 11,641.8 um². The sign-off command was not run
on that rebuild.

| Target | Limit | Release 1.0 (`release`) | Release 1.1 (`release_1_1`) | Release 1.2 (`release_1_2`) | Release 1.2.1 (`release_1_2_1`) | Release 1.3, 1.2 GHz (`release_1_3`) | From |
|---|---|---|---|---|---|---|---|
| Power on the workload, TT | at most 56.0 mW for 1.1 | 61.10 mW (banks 28.39, clock 8.96) | 53.31 mW (banks 24.46, clock 6.11) | 53.37 mW (banks 24.46, clock 6.14) | 53.38 mW (banks 24.46, clock 6.14) | 59.96 mW at 833 ps, at most 61.1 (banks 26.66 with 4.4 mW each, clock 6.71) | sign-off `power` |
| core_clk setup, SS | slack >= 0 at 909 ps | +12.0 ps (func), +647.4 ps (shift) | +10.8 ps (func), +669.7 ps (shift) | +8.5 ps (func), +654.7 ps (shift) | +8.5 ps (func), +631.8 ps (shift) | +10.6 ps at 833 ps (func), +619.6 ps (shift) | sign-off `slack` |
| Hold, FF | slack >= 0 | +8.2 ps at a bank input (func and shift; estimate) | +2.8 ps at a bank input (func and shift; estimate) | +9.8 ps at a lane register (func and shift); bank inputs at least +14.2 ps (estimate) | +9.8 ps at a lane register (func and shift); bank inputs at least +14.2 ps (estimate) | +10.2 ps at a lane register (func and shift); bank inputs at least +12.6 ps (estimate) | sign-off `slack` |
| Bank paths' share of the worst 100 hold paths, FF | | 18 end at a bank input, none starts at a bank output (`rebuild_1_0`) | 38 end at a bank input, none starts at a bank output | none ends at a bank input or starts at a bank output | none ends at a bank input or starts at a bank output | one ends at a bank input, none starts at a bank output | `report_bank_paths.tcl` |
| Bank gate enables, SS / FF | slack >= 0 | no bank gate | setup at least +173.7 / +473.2 ps, hold at least +191.4 / +93.5 ps | setup at least +258.7 / +529.4 ps, hold at least +197.6 / +100.6 ps | setup at least +243.9 / +520.3 ps, hold at least +197.7 / +100.7 ps | setup at least +134.6 / +429.8 ps, hold at least +191.1 / +95.6 ps | `report_bank_paths.tcl` |
| Stall paths, SS / FF, setup and hold (5% derate, CRPR) | >= 0, no exception | setup +91 ps SS, hold +143 ps FF (func); 151 endpoints | setup +174 ps SS, hold +94 ps FF (func); 155 endpoints | setup +207 ps SS, hold +92 ps FF (func) | setup +193 ps SS, hold +96 ps FF (func) | setup +69 ps SS, hold +87 ps FF (func); setup +4.236 ns SS (shift) | `report_critical.tcl` |
| Broadcast paths, SS / FF, setup and hold (5% derate, CRPR) | >= 0, no exception | setup +461 ps SS, hold +41 ps FF (func); 136 endpoints | setup +411 ps SS, hold +51 ps FF (func); 136 endpoints | setup +429 ps SS, hold +58 ps FF (func) | setup +429 ps SS, hold +58 ps FF (func) | setup +360 ps SS, hold +57 ps FF (func); setup +4.527 ns SS, hold +57 ps FF (shift, timed through the clock gates) | `report_critical.tcl` |
| Clock pin slew, TT | at most 60 ps, 10 ps spare | 34.8 ps | 42.7 ps | 45.3 ps | 45.3 ps | 44.4 ps | sign-off `clocks` |
| Port register skew, core_clk, SS | at most 45.5 ps | 26.9 ps | 36.2 ps | 43.2 ps | 43.0 ps | 21.0 ps, at most 41.6 ps | sign-off `clocks` |
| core_clk insertion and skew, SS | | mean 298.5 ps, skew 66.3 ps | mean 303.6 ps, skew 68.7 ps | mean 305.4 ps, skew 77.3 ps | mean 305.5 ps, skew 77.3 ps | mean 312.2 ps, skew 77.3 ps | sign-off `clocks` |
| Static IR drop | at most 3% | VDD 1.19%, VSS 1.16% | VDD 1.02%, VSS 1.00% | VDD 1.02%, VSS 1.00% | VDD 1.02%, VSS 1.00% | VDD 1.12%, VSS 1.09% (banks at 4.4 mW) | sign-off `ir` |
| DRC, LVS, routing | clean | clean | clean (DRC on 51 of 252 windows; no antenna rules in the kit; LVS traced, no device deck) | clean (the same coverage) | clean (the same coverage) | clean (the same coverage) | sign-off |
| Final netlist against the RTL | proved | 0 registers differ (673 of 27,301 compare points by 20,000 random cycles) | 0 registers differ (756 of 27,305 compare points by 20,000 random cycles) | 0 registers differ (674 of 27,305 compare points by 20,000 random cycles) | 0 registers differ from the patched RTL (757 of 27,314 compare points by 20,000 random cycles) | 0 differences (8,369 of 9,042 registers proved, 64 random runs of 20,000 cycles) | sign-off `rtl` |
| Cycles per four-iteration CG problem | at most 600 | 454 | 454 | 454 | 454 | 454, 378.2 ns (at most 392 ns) | sign-off `bench` |
| Cell area | not above 11,641.8 um² | 11,641.8 um² | 11,255.1 um² | 11,361.7 um², spares included | 11,361.7 um², spares included (unchanged) | 12,010.6 um², spares included, 0.7% over the 11,930 um² aimed at (runs/release_1_3.rst) | sign-off |
| Cells, synthesized / routed | 150,000 allowed | 78,844 / 86,324 | 78,571 / 84,894 | 78,571 / 85,811 (1,056 spares) | 78,932 / 85,811 (21 spares taken, 1,035 left) | 78,932 / 93,994 (1,062 spares) | sign-off |
| Hold buffers / clock tree cells | | 2,851 / 3,417 | 3,011 / 1,829 | 2,754 / 1,855 | 2,754 / 1,855 (unchanged) | 3,430 / 1,861 | `power_breakdown.py` |
| Outline | at most 22,600 um², 1.3:1 | 171.504 x 131.760 um, 22,597 um² | the same | the same | the same | the same (sign-off's `frozen`: 0 changes to ports, pins, pin order, outline) | sign-off `goals` |
| Utilization, floorplan / placed | 56%, at most 70% | 55.7% / 61.7% | 55.5% / 59.9% | 55.5% / 59.9% without spares, 56.0% / 60.4% with them | 55.5% / 59.9% without spares, 56.0% / 60.4% with them (the 21 taken counted as design cells) | 55.6% / 62.9% without spares, 56.1% / 63.4% with them | `check_floorplan.tcl` |
| SLVT share | at most 28% | 3.36% | 2.11% | 3.75% | 3.75% | 17.86% | `check_vt.tcl` |
| Flops behind clock gates | at least 85% | 98.96% | 98.96% | 98.96% (96 spare flops left out) | 98.93% (3 new flops ungated, 93 spare flops left out) | 98.93% (96 spare flops left out) | `check_gating.tcl` |
| Scan | 8 chains, none broken | 8 chains, 8,954 flops, shift passes | 8 chains, 8,954 flops, shift passes | 8 chains, 8,954 flops, spares in no chain, shift passes | 8 chains, 8,954 flops, the 3 new flops in no chain, shift passes | 8 chains, 8,957 flops with the 3 IDLE flops, shift passes | `scan_shift.sh` |
| Hand-off views | agree with the block | agree (the record said within 0.3 ps; its own table shows 0.6 ps at `scan_out[0]`) | agree; timing within 0.7 ps (2 ps allowed) | agree; timing within 0.7 ps (at `scan_out[0]`) | agree; timing within 0.7 ps (at `scan_out[0]`) | agree; Liberty at SS, TT and FF | `check_views.py` |
| Bench, coverage, mutants | pass; 90% lines and branches | 100% / 100%, mutants 29 of 30 and 20 of 20 | 100% / 100%, mutants 29 of 30 and 20 of 20 | 100% / 100%, mutants 29 of 30 and 20 of 20 | 16 runs with the IDLE tests; 100% / 100%, mutants 29 of 30 and 20 of 20 | 16 runs; 100% / 100%, mutants 29 of 30 and 20 of 20 | sign-off |

Until release 1.2.1 this table placed release 1.2's worst hold at a scan
link. Sign-off's path in both releases ends at a lane register's D input
(`lane_block[2].u_lane.low2_s2[6]` to `product2_s3[6]`). The worst hold that
`report_bank_paths.tcl` read on the flow's SPEF was at a scan input (5.8 ps
in 1.2, 5.9 ps in 1.2.1). It differed from sign-off's because the script
read the SDC before the SPEF, so the port budgets counted from another
reference register, 8.2 ps early at FF (runs/slack_correlation_1_2_1.rst).
The own timing checks now read the SPEF ahead of the SDC and give sign-off's
worst hold (+9.8 ps on 1.2.1, +10.2 ps on 1.3).

Sign-off's timing applies the SDC's derates (cell and net delays 5% late
and early, the banks' cells 10%) with clock reconvergence pessimism removal.
`report_critical.tcl` applies the same and prints them: it is not a figure
without OCV, as the first record of 1.0 said. Figures through the banks rest
on their typical-only view and are estimates.

Where the 7.79 mW went (runs/release_1_1.rst): the banks' own power fell
from 12.39 to 8.47 mW, since each bank now has a clock gate enabled by its
access and its clock pin sees only the 66.9% of edges on which it reads or
writes; the clock tree from 8.80 to 5.89 mW, built with 12 sinks a leaf in
place of 8 (1,829 cells in place of 3,417); and the logic from 17.72 to
16.78 mW, since the lanes' imaginary products take zero operands in the ops
that never read them. The hold repair margin stays at 15 ps. The price: the
worst hold slack fell from +8.2 to +2.8 ps (a bank input, on the banks'
typical view), the tree's skew rose by 2.4 ps and its worst clock pin slew
by 7.9 ps, and hold repair added 160 more buffers.

No mutant survives that did not survive 1.0. One survives sign-off's bench,
as in 1.0: a clock gate's test enable held at 1 clocks a stage that reloads
its own value during a stall, which no port can see; the unit testbench
`core_tb` catches it with the assertion `stall_gate`. Sign-off set aside by
its rule (a change only to a RAM's idle pins) and redrew two mutants, one of
them on the new bank gate's enable (`write_en` stuck at 1 in
`read_en | write_en`): it clocks the bank on idle cycles with `ce_in` high,
which reads a word that nothing takes, so no port and no locked bench can see
it.

LANES is 4. Two lanes give 52,554 cells against 79,397 at synthesis, but 754
cycles per problem against the limit of 600 (runs/synth_lanes.rst), and the
specification's latency bounds hold for four lanes only.

Closed: the specification and interface description, the reference model and
its vectors, the RTL, the top-level testbench with mutants and coverage, the
constraints of both modes, the flow from synthesis to GDS and hand-off views
with `make`, the integration notes, the sign-off of release 1.0, release
1.1 with its power target, release 1.2 with its spare cells and the bank
tap choice, release 1.2.1 with STATUS.IDLE in metal only (signed off again
at this commit by `make signoff_1_2_1`), and release 1.3, the 1.2 GHz grade.
Open: nothing; nothing in `signoff/pending` or `tb/pending`. Missed with its
reason: the grade's cell area aim (12,010.6 um² against 11,930 um²). Not
checked by sign-off or the own checks: DRC outside the 51 sampled windows,
antennas (the kit has no rules), LVS at device level (the kit has no deck),
scan of release 1.2.1's three new flops (in no chain, by design; in the
grade they are on chains), and anything through the banks beyond their
typical-only view, whose figures are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME, with
its ASAP7 platform and fakeram), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 and patch.

## Use

    make check           # the test command that CI runs
    make place           # the grade: synthesis, floorplan, pins, banks, power grid, scan, placement
    make final views     # the grade: clock tree, routing, ECO, fill and GDS, hand-off views
    make base            # release 1.2 rebuilt from its commit, held to its base-layer digest
    make signoff         # the grade: base, layout and views, signoff run whole, own checks
    make release_1_2_1   # release 1.2.1's change and views, by the make of its own commit
    make signoff_1_2_1   # release 1.2.1 signed off again at this commit, with its own checks

`make check` runs the design, bench, coverage and mutants checks of
`signoff` on the grade's configuration (`signoff/mmse_slot_1g2.toml`), the
unit benches and the four-state simulation, the grade's flow through
placement, `signoff run --early` on the placed database, and the floorplan,
clock gating and Vt checks (17 minutes on commit 82b36f5). `make place` and `make final` build the grade
from this checkout into `build/mmse_slot`. `make base` builds release 1.2
from its commit 4c3fb00 in `build/mmse_slot_1_2` (112 minutes at 12
threads, up to 28 GB), which is the start of the grade's drop-in proof and
the base of release 1.2.1. `make release_1_2_1` unpacks release 1.2.1's
commit ec9e3c2 in `build/mmse_slot_1_2_1/src` and runs its own make there on
that base: eco/idle.patch on a copy of its rtl/ and tb/ (those of 1.2), the
metal-only change in `build/mmse_slot_eco` (15 minutes at three threads) and
its views. `make signoff_1_2_1` then runs `signoff/mmse_slot.toml` at this
commit, with release 1.2.1's constraints kept in eco/constraints, and the
own checks of its commit.

A release is two sign-off runs on one build, since a run that writes the
record cannot also apply the release bars:

    make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    signoff run signoff/mmse_slot_1g2.toml --release

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, own checks |
| rtl/ | the slot's Verilog, one module per file |
| tb/ | top-level testbench, four-state and scan benches, unit benches |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by mode, for the grade at 833 ps |
| flow/ | synthesis settings and the OpenROAD stages |
| eco/ | release 1.2.1's change (the patch on 1.2's rtl/ and tb/, the netlist change for the spares) and its constraints at 909 ps |
| scripts/ | unit benches and the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and run records |
