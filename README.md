# Trierarch-MMSE slot

`mmse_slot` is the iterative MMSE solver slot of a 64-antenna massive-MIMO uplink
baseband DSP, built as an ASAP7 hard macro. A slot takes the 16-user
regularized Gram system A x = b from the Gram builder on a 128-bit AXI4-Stream,
solves it by conjugate gradient or Gauss-Seidel sweeps (1 to 8 iterations,
bit-exact against the reference model in `model/`), and sends the 16-bit I/Q
solution to the demapper on a second stream. Four complex multiply-accumulate
lanes, a reduction tree, a vector register file, a scalar unit for the
reciprocal and step sizes, and four fakeram7_256x32 banks holding three problems
make up the slot. The chip places twelve of them.

The slot comes in three levels. `mmse_slot` is the 1.1 GHz slot of
releases 1.0 to 1.2.1, `mmse_slot_1g2` the 1.2 GHz grade of release 1.3 in
the same outline, and `mmse_slot_compact` the compact slot of releases 1.4
and 1.5, at 1.1 GHz in a die 10.2% smaller. `flow/levels.mk` chooses the
level that the flow builds from the head's RTL, the compact slot by default.
Release 1.5 is the compact slot on RTL that repairs the status counts, and
it is the only release that carries that repair.

![routed compact slot](doc/images/routed_compact.png)

The picture is the routed layout of release 1.5, the compact slot (run
`release_1_5`), with the banks in the four corners and the lanes between
them. doc/images/routed_1g2.png is that of the 1.2 GHz grade (run
`release_1_3`) and doc/images/routed.png that of release 1.2 (run
`release_1_2`), whose cells release 1.2.1 keeps in place.

## State

**Release 1.5, the compact slot with the status-count repair, is commit
4f5cca0, and it is signed off.** It is level `mmse_slot_compact`
(`signoff/mmse_slot_compact.toml`) at 909 ps in the die of release 1.4
(162.000 x 125.280 um), on RTL that repairs two faults of RETIRED and
ERRORS (design review, cases 37 and 38). A run of short frames no longer
loses count steps: the frame start waits while a count has 128 or more
steps queued. A reset of one domain alone no longer clears the counts: the
clear needs both resets seen together on three apb_clk edges, and the APB
reset is held until the clear has reached the APB side, so after a reset of
both domains it can end up to six apb_clk cycles later than before
(specification, Resets). The release build (run `release_1_5`,
runs/release_1_5.rst) ran `make final views NUM_CORES=12` from an empty
build folder for the level, then `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`, whose own eight checks passed and whose sign-off
run failed the crossings check alone, on the name of the new request
register in the configuration. With the name corrected at 9fea721, `signoff
run --record` on the same build gave SIGNOFF PASS with 29 checks, and
`frozen` found 0 changes to the ports and pin order against release 1.2
rebuilt from its commit (run `rebuild_1_2_s15`). Its runs/signoff.csv is
commit 4f5cca0, and `signoff run --release` on the same build from a clean
clone of 4f5cca0 gave SIGNOFF PASS with 30 checks, the record among them.
`signoff/pending` is empty. Every figure below for 1.5 comes from that
build and those runs.

Releases 1.4, 1.3 and 1.2.1 keep the two count faults, and no layout of the
1.2 GHz grade has the repaired RTL (`LEVEL=1g2` builds it, but it was not
laid out). The head's bench and unit benches test the repaired RTL, so the
earlier releases are signed off by the configuration and checks of their
own commits. `make signoff_1_3` now passes f648889's RTL and bench to
`signoff/mmse_slot_1g2.toml`, and at b01eb97 that configuration passed the
lock, design and bench checks on them (run `signoff_1_3_config_b01eb97`).
Release 1.3 was not rebuilt at this head, so its last whole sign-off is
that of commit 45ed57b (runs `rebuild_1_3`, `signoff_1_3_head`: SIGNOFF
PASS with 30 checks, and the eight own checks of f648889). Release 1.2.1
was signed off again at commit c1e5ed1 on this machine: `make
signoff_1_2_1` made its metal-only change on the rebuilt release 1.2 by the
make of ec9e3c2, and `signoff/mmse_slot.toml` gave SIGNOFF PASS with 30
checks, the lock and the record among them, with its ten checks passed (run
`signoff_1_2_1_head15`, 53 minutes). Its metal-only change (`eco/idle.patch` and
`eco/idle_change.tcl`) stays in the tree, outside the build and CI, and runs
by the make of commit ec9e3c2 (`make release_1_2_1`). The narratives of
every release are in the release history (doc/release_history.rst).

| Release | Commit | Level | core_clk | Build run | Verdict |
|---|---|---|---|---|---|
| 1.5, compact slot, status counts repaired | 4f5cca0 | `mmse_slot_compact` | 909 ps | `release_1_5` | SIGNOFF PASS, 30 checks with `--release` |
| 1.4, compact slot | 3a46451 | `mmse_slot_compact` | 909 ps | `release_1_4` | SIGNOFF PASS, 30 checks with `--release` |
| 1.3, 1.2 GHz grade | f648889 | `mmse_slot_1g2` | 833 ps | `release_1_3` | SIGNOFF PASS, 30 checks with `--release`; again at 45ed57b (`signoff_1_3_head`) |
| 1.2.1, STATUS.IDLE in metal | ec9e3c2 | `mmse_slot` | 909 ps | `release_1_2_1` | SIGNOFF PASS, 30 checks with `--release`; again at c1e5ed1 (`signoff_1_2_1_head15`) |
| 1.2, spare cells | 4c3fb00 | `mmse_slot` | 909 ps | `release_1_2` | SIGNOFF PASS, 29 checks with `--release` |
| 1.1, workload power | ff18b3e | `mmse_slot` | 909 ps | `release_1_1` | SIGNOFF PASS, 29 checks with `--release` |
| 1.0 | a9dbd75 | `mmse_slot` | 909 ps | `release` | SIGNOFF PASS, 29 checks with `--release` |

Release 1.5 meets every target that it holds. One aim was not met: the
core_clk skew is 58.7 ps against the 50 ps aimed at (54.1 ps in 1.4, 77.3 ps
in 1.2.1 and 1.3). The tree step that brings the clock gate branches to the
median works on the placement estimate with a 12 ps band, and branches
inside that band end further apart once routed (runs/clock_gate_branches.rst).
The workload power, 53.26 mW, is now within 1.2.1's 53.38 mW aimed at. The
port register skew rose from 17.0 ps to 33.2 ps (45.5 ps allowed), at
`u_stream_out.out_valid`, whose branch the tree's port step could not
reach. The tree repairs setup with 10 ps in hand, from release 1.4's
correlation of the placement estimate with sign-off after the tree (at most
6.7 ps optimistic in setup, runs/slack_correlation_1_4_tree.rst), and keeps
15 ps for hold, since 18 ps doubled the hold buffers (run
`release_1_5_cts_hold18`). The flow's final slack equals sign-off's at
sign-off's worst 20 setup and 20 hold endpoints of each mode
(runs/slack_correlation_1_5.rst). After the tree the placement estimate of
1.5 was at most 17.1 ps optimistic in setup and 9.7 ps in hold there
(runs/slack_correlation_1_5_tree.rst), so the tree's 10 ps setup margin
was 7.1 ps short of this build's table. The repair after global route
took it back (+0.04 ps there, +13.0 ps signed off).

Sign-off's timing applies the SDC's derates (cell and net delays 5% late
and early, the banks' cells 10%) with clock reconvergence pessimism removal.
`report_critical.tcl` applies the same. Figures through the banks rest on
their typical-only view and are estimates.

Closed: the specification and interface description, the reference model and
its vectors, the RTL with the status-count repair, the top-level testbench
with mutants and coverage, the unit benches, the constraints of both modes
at each level, the flow from synthesis to GDS and hand-off views with `make`
for each level, the integration notes, and releases 1.0 to 1.5. Open:
nothing; nothing in `signoff/pending`, and `tb/pending` has no rows. Missed
with their reasons: the compact's skew aim (58.7 ps against 50 ps) and the
grade's cell area aim (12,010.6 um² against 11,930 um², release history).
Not run at this head: the whole sign-off of release 1.3 (last at 45ed57b). Not checked by sign-off or the own checks: DRC outside
the windows that sign-off draws (45 of 221 for the compact), antennas (the
kit has no rules), LVS at device level (the kit has no deck), scan of
release 1.2.1's three new flops (in no chain, by design; from 1.3 they are
on chains), and anything through the banks beyond their typical-only view,
whose figures are estimates.

## Figures

Each column comes from the release build and sign-off runs named in its
heading.

| Target | Limit | Release 1.0 (`release`) | Release 1.1 (`release_1_1`) | Release 1.2 (`release_1_2`) | Release 1.2.1 (`release_1_2_1`) | Release 1.3, 1.2 GHz (`release_1_3`) | Release 1.4, compact (`release_1_4`) | Release 1.5, compact, counts repaired (`release_1_5`) | From |
|---|---|---|---|---|---|---|---|---|---|
| Power on the workload, TT | at most 56.0 mW for 1.1 | 61.10 mW (banks 28.39, clock 8.96) | 53.31 mW (banks 24.46, clock 6.11) | 53.37 mW (banks 24.46, clock 6.14) | 53.38 mW (banks 24.46, clock 6.14) | 59.96 mW at 833 ps, at most 61.1 (banks 26.66 with 4.4 mW each, clock 6.71) | 53.39 mW, at most 56.0 (banks 24.46, clock 6.18), 0.01 mW over 1.2.1 (runs/release_1_4.rst, Power) | 53.26 mW, at most 56.0 (banks 24.41, clock 6.13), within the 53.38 mW aimed at | sign-off `power` |
| core_clk setup, SS | slack >= 0 at 909 ps | +12.0 ps (func), +647.4 ps (shift) | +10.8 ps (func), +669.7 ps (shift) | +8.5 ps (func), +654.7 ps (shift) | +8.5 ps (func), +631.8 ps (shift) | +10.6 ps at 833 ps (func), +619.6 ps (shift) | +17.7 ps (func), +629.5 ps (shift) | +13.0 ps (func), +425.3 ps (shift) | sign-off `slack` |
| Hold, FF | slack >= 0 | +8.2 ps at a bank input (func and shift; estimate) | +2.8 ps at a bank input (func and shift; estimate) | +9.8 ps at a lane register (func and shift); bank inputs at least +14.2 ps (estimate) | +9.8 ps at a lane register (func and shift); bank inputs at least +14.2 ps (estimate) | +10.2 ps at a lane register (func and shift); bank inputs at least +12.6 ps (estimate) | +11.0 ps at a bank port register (func), +15.2 ps (shift); bank inputs at least +19.8 ps (estimate) | +11.1 ps at a scan input (func and shift); bank inputs at least +19.1 ps (estimate) | sign-off `slack` |
| Bank paths' share of the worst 100 hold paths, FF | | 18 end at a bank input, none starts at a bank output (`rebuild_1_0`) | 38 end at a bank input, none starts at a bank output | none ends at a bank input or starts at a bank output | none ends at a bank input or starts at a bank output | one ends at a bank input, none starts at a bank output | none ends at a bank input or starts at a bank output | none ends at a bank input or starts at a bank output | `report_bank_paths.tcl` |
| Bank gate enables, SS / FF | slack >= 0 | no bank gate | setup at least +173.7 / +473.2 ps, hold at least +191.4 / +93.5 ps | setup at least +258.7 / +529.4 ps, hold at least +197.6 / +100.6 ps | setup at least +243.9 / +520.3 ps, hold at least +197.7 / +100.7 ps | setup at least +134.6 / +429.8 ps, hold at least +191.1 / +95.6 ps | setup at least +205.6 / +494.9 ps, hold at least +188.7 / +98.8 ps | setup at least +206.4 / +504.4 ps, hold at least +204.4 / +99.3 ps | `report_bank_paths.tcl` |
| Stall paths, SS / FF, setup and hold (5% derate, CRPR) | >= 0, no exception | setup +91 ps SS, hold +143 ps FF (func); 151 endpoints | setup +174 ps SS, hold +94 ps FF (func); 155 endpoints | setup +207 ps SS, hold +92 ps FF (func) | setup +193 ps SS, hold +96 ps FF (func) | setup +69 ps SS, hold +87 ps FF (func); setup +4.236 ns SS (shift) | setup +169 ps SS, hold +94 ps FF (func); setup +4.260 ns SS (shift) | setup +206 ps SS, hold +100 ps FF (func); setup +4.297 ns SS (shift) | `report_critical.tcl` |
| Broadcast paths, SS / FF, setup and hold (5% derate, CRPR) | >= 0, no exception | setup +461 ps SS, hold +41 ps FF (func); 136 endpoints | setup +411 ps SS, hold +51 ps FF (func); 136 endpoints | setup +429 ps SS, hold +58 ps FF (func) | setup +429 ps SS, hold +58 ps FF (func) | setup +360 ps SS, hold +57 ps FF (func); setup +4.527 ns SS, hold +57 ps FF (shift, timed through the clock gates) | setup +408 ps SS, hold +56 ps FF (func); setup +4.499 ns SS, hold +56 ps FF (shift) | setup +479 ps SS, hold +64 ps FF (func); setup +4.570 ns SS (shift) | `report_critical.tcl` |
| Clock pin slew, TT | at most 60 ps, 10 ps spare | 34.8 ps | 42.7 ps | 45.3 ps | 45.3 ps | 44.4 ps | 46.7 ps | 46.4 ps | sign-off `clocks` |
| Port register skew, core_clk, SS | at most 45.5 ps | 26.9 ps | 36.2 ps | 43.2 ps | 43.0 ps | 21.0 ps, at most 41.6 ps | 17.0 ps | 33.2 ps | sign-off `clocks` |
| core_clk insertion and skew, SS | | mean 298.5 ps, skew 66.3 ps | mean 303.6 ps, skew 68.7 ps | mean 305.4 ps, skew 77.3 ps | mean 305.5 ps, skew 77.3 ps | mean 312.2 ps, skew 77.3 ps | mean 302.9 ps, skew 54.1 ps (aim 50, runs/clock_gate_branches.rst) | mean 301.7 ps, skew 58.7 ps (aim 50) | sign-off `clocks` |
| Static IR drop | at most 3% | VDD 1.19%, VSS 1.16% | VDD 1.02%, VSS 1.00% | VDD 1.02%, VSS 1.00% | VDD 1.02%, VSS 1.00% | VDD 1.12%, VSS 1.09% (banks at 4.4 mW) | VDD 1.13%, VSS 1.16% | VDD 1.12%, VSS 1.16% | sign-off `ir` |
| DRC, LVS, routing | clean | clean | clean (DRC on 51 of 252 windows; no antenna rules in the kit; LVS traced, no device deck) | clean (the same coverage) | clean (the same coverage) | clean (the same coverage) | clean (the same coverage) | clean (DRC on 45 of 221 windows; the same coverage otherwise) | sign-off |
| Final netlist against the RTL | proved | 0 registers differ (673 of 27,301 compare points by 20,000 random cycles) | 0 registers differ (756 of 27,305 compare points by 20,000 random cycles) | 0 registers differ (674 of 27,305 compare points by 20,000 random cycles) | 0 registers differ from the patched RTL (757 of 27,314 compare points by 20,000 random cycles) | 0 differences (8,369 of 9,042 registers proved, 64 random runs of 20,000 cycles) | 0 differences (8,369 of 9,042 registers proved, 64 random runs of 20,000 cycles) | 0 differences (8,296 of 9,053 registers proved, 64 random runs of 20,000 cycles) | sign-off `rtl` |
| Cycles per four-iteration CG problem | at most 600 | 454 | 454 | 454 | 454 | 454, 378.2 ns (at most 392 ns) | 454 | 454 | sign-off `bench` |
| Cell area | not above 11,641.8 um² | 11,641.8 um² | 11,255.1 um² | 11,361.7 um², spares included | 11,361.7 um², spares included (unchanged) | 12,010.6 um², spares included, 0.7% over the 11,930 um² aimed at (runs/release_1_3.rst) | 11,342.8 um², spares included, at most 11,475 aimed at | 11,392.3 um², spares included, at most 11,475 aimed at | sign-off |
| Cells, synthesized / routed | 150,000 allowed | 78,844 / 86,324 | 78,571 / 84,894 | 78,571 / 85,811 (1,056 spares) | 78,932 / 85,811 (21 spares taken, 1,035 left) | 78,932 / 93,994 (1,062 spares) | 78,932 / 85,912 (1,062 spares) | 79,334 / 86,218 (1,062 spares) | sign-off |
| Hold buffers / clock tree cells | | 2,851 / 3,417 | 3,011 / 1,829 | 2,754 / 1,855 | 2,754 / 1,855 (unchanged) | 3,430 / 1,861 | 3,111 / 1,826 | 3,024 / 1,842 | `power_breakdown.py` |
| Outline | at most 22,600 um², 1.3:1 | 171.504 x 131.760 um, 22,597 um² | the same | the same | the same | the same (sign-off's `frozen`: 0 changes to ports, pins, pin order, outline) | 162.000 x 125.280 um, 20,295 um², at most 20,300 (sign-off's `frozen`: 0 changes to ports and pin order) | 162.000 x 125.280 um, 20,295 um² (sign-off's `frozen`: 0 changes to ports and pin order) | sign-off `goals` |
| Utilization, floorplan / placed | 56%, at most 70% | 55.7% / 61.7% | 55.5% / 59.9% | 55.5% / 59.9% without spares, 56.0% / 60.4% with them | 55.5% / 59.9% without spares, 56.0% / 60.4% with them (the 21 taken counted as design cells) | 55.6% / 62.9% without spares, 56.1% / 63.4% with them | 62.1% / 66.7% without spares, 62.7% / 67.3% with them (62% +/- 1.5 for the level) | 62.3% / 67.0% without spares, 62.9% / 67.6% with them | `check_floorplan.tcl` |
| SLVT share | at most 28% | 3.36% | 2.11% | 3.75% | 3.75% | 17.86% | 8.61% | 8.61% | `check_vt.tcl` |
| Flops behind clock gates | at least 85% | 98.96% | 98.96% | 98.96% (96 spare flops left out) | 98.93% (3 new flops ungated, 93 spare flops left out) | 98.93% (96 spare flops left out) | 98.93% (96 spare flops left out) | 98.84% (the count clear request's 10 flops ungated, 96 spare flops left out) | `check_gating.tcl` |
| Scan | 8 chains, none broken | 8 chains, 8,954 flops, shift passes | 8 chains, 8,954 flops, shift passes | 8 chains, 8,954 flops, spares in no chain, shift passes | 8 chains, 8,954 flops, the 3 new flops in no chain, shift passes | 8 chains, 8,957 flops with the 3 IDLE flops, shift passes | 8 chains, 8,957 flops, shift passes | 8 chains, 8,971 flops, shift passes | `scan_shift.sh` |
| Hand-off views | agree with the block | agree (the record said within 0.3 ps; its own table shows 0.6 ps at `scan_out[0]`) | agree; timing within 0.7 ps (2 ps allowed) | agree; timing within 0.7 ps (at `scan_out[0]`) | agree; timing within 0.7 ps (at `scan_out[0]`) | agree; Liberty at SS, TT and FF | agree; Liberty at SS, TT and FF | agree; Liberty at SS, TT and FF | `check_views.py` |
| Bench, coverage, mutants | pass; 90% lines and branches | 100% / 100%, mutants 29 of 30 and 20 of 20 | 100% / 100%, mutants 29 of 30 and 20 of 20 | 100% / 100%, mutants 29 of 30 and 20 of 20 | 16 runs with the IDLE tests; 100% / 100%, mutants 29 of 30 and 20 of 20 | 16 runs; 100% / 100%, mutants 29 of 30 and 20 of 20 | 16 runs; 100% / 100%, mutants 29 of 30 and 20 of 20 | 12 runs with the backlog and reset_order tests; 100% / 100%, mutants 29 of 30 and 20 of 20 | sign-off |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME, with
its ASAP7 platform and fakeram), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, patch and pngquant.

## Use

    make check               # the test command that CI runs
    make place               # the level: synthesis, floorplan, pins, banks, power grid, scan, placement
    make final views         # the level: clock tree, routing, ECO, fill and GDS, hand-off views
    make base                # release 1.2 rebuilt from its commit, held to its base-layer digest
    make signoff             # the level: base, layout and views, signoff run whole, own checks
    make release_1_3         # release 1.3 built by the make of its own commit
    make signoff_1_3         # release 1.3 signed off again at this commit, on its commit's RTL and bench, with its own checks
    make release_1_2_1       # release 1.2.1's change and views, by the make of its own commit
    make signoff_1_2_1       # release 1.2.1 signed off again at this commit, with its own checks
    make congestion_picture  # the estimated congestion of the level's global route

`LEVEL=compact` (the default) or `LEVEL=1g2` chooses the level, and the
build goes to `build/LEVEL_NAME` (`build/mmse_slot_compact`). `make check`
runs the design, bench, coverage and mutants checks of `signoff` on the
compact's configuration, the unit benches and the four-state simulation,
the compact's flow through placement, `signoff run --early` on the placed
database, the floorplan, clock gating and Vt checks, and sign-off's early
check of the grade's configuration on the synthesized netlist, which is the
same at every level (17 minutes on commit 63f6ea4; the commits after it
change documents and run records only). `make
base` builds release 1.2 from its commit 4c3fb00 in `build/mmse_slot_1_2`
(112 minutes at 12 threads, up to 28 GB), the start of the interface
proofs and the base of release 1.2.1. `make release_1_3` unpacks commit
f648889 in `build/mmse_slot_1_3/src` and runs its make there (about 90
minutes at 12 threads), and `make release_1_2_1` does the same for ec9e3c2
in `build/mmse_slot_1_2_1/src`, with the metal-only change in
`build/mmse_slot_eco`. Their `make signoff_*` targets then run the
configuration kept here for that release and the own checks of its commit.
Releases 1.0 to 1.2 are rebuilt at their own commits (release history).

A release is two sign-off runs on one build, since a run that writes the
record cannot also apply the release bars:

    make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    signoff run signoff/mmse_slot_compact.toml --release

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, release history, design review, own checks |
| rtl/ | the slot's Verilog, one module per file |
| tb/ | top-level testbench, four-state and scan benches, unit benches |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by mode, with core_clk's period set by the level |
| flow/ | levels, synthesis settings and the OpenROAD stages |
| eco/ | release 1.2.1's change (the patch on 1.2's rtl/ and tb/, the netlist change for the spares) and its constraints at 909 ps |
| scripts/ | unit benches and the project's own checks |
| signoff/ | sign-off configuration of each level, locked limits and open items |
| runs/ | run table and run records |
