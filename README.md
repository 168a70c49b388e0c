# Trierarch-MMSE slot

`mmse_slot` is the iterative MMSE solver slot of a 64-antenna massive-MIMO uplink
baseband DSP, built as an ASAP7 hard macro for 1.1 GHz. A slot takes the 16-user
regularized Gram system A x = b from the Gram builder on a 128-bit AXI4-Stream,
solves it by conjugate gradient or Gauss-Seidel sweeps (1 to 8 iterations,
bit-exact against the reference model in `model/`), and sends the 16-bit I/Q
solution to the demapper on a second stream. Four complex multiply-accumulate
lanes, a reduction tree, a vector register file, a scalar unit for the
reciprocal and step sizes, and four fakeram7_256x32 banks holding three problems
make up the slot. The chip places twelve of them.

![placed slot](doc/images/placed.png)

The picture is the placed database (before clock tree and routing), with the
banks in the four corners and the lanes between them.

## State

Placement figures are from the run `place_main` (runs/runs.csv) on commit be45242, and bench figures from commit 947fa59; neither part has changed since. The design is
**not signed off**: the current netlist is placed, one earlier netlist has been
routed, and no whole sign-off run has been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, func, after placement | 909 ps, WNS >= 0 | WNS -3.6 ps, TNS -24.6 ps (ideal clocks, placement wires) | `place_main` |
| Stall paths, setup at SS after placement | >= 0, no exception | +348.1 ps (151 gate enables) | `place_main` |
| Broadcast paths (step register to lanes), setup at SS after placement | >= 0, no exception | +514.4 ps (136 endpoints) | `place_main` |
| Cycles per four-iteration CG problem | at most 600 | 454 | `signoff --only bench`, run `test=workload` |
| Cells (placed, standard cells) | about 50,000 planned; 150,000 allowed | 79,882 | `place_main` |
| Utilization at placement | 56% starting | 56.6% | `place_main` |
| SLVT share | at most 28% | 0.3% | `place_main` |
| Flops behind clock gates | at least 85% | 98.96% | `scripts/check_gating.tcl` in `make check` on commit 9ca0de2 |
| core_clk setup at SS and hold at FF, func, routed and after the ECO | >= 0 | setup +0.2 ps, hold +1.7 ps, router violations 0, no global-route overflow | `route_final` (runs/route_first_pass.rst), an older placed netlist, timed by the flow, not by `signoff` |
| Shift mode, routed | >= 0 | setup +723.0 ps, hold +15.0 ps | `route_final` |
| Hold at FF, both modes, on the current netlist | >= 0 | not measured on a built tree; -13.8 ps with ideal clocks at placement | `place_main` |
| Static IR drop | within 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run (no GDS yet) | |
| Bench, coverage, mutants | pass | pass: 12 runs; lines 100%, branches 98.9%; mutants 28 of 30 and 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants` |

LANES is 4. Two lanes give 52,554 cells against 79,397 at synthesis, but 754
cycles per problem against the limit of 600 (runs/synth_lanes.rst).

Two mutants survive, within the bars. One holds a clock gate's test enable at 1,
which clocks a pipeline stage that reloads its own value during a stall, so only
power changes. The other inverts bit 4 of a Gray count's pacing counter, which
moves no count step by the trace worked by hand, but the proof did not finish.

Closed: the specification and interface description, the reference model and
its vectors, the full RTL, the top-level testbench with mutants and coverage,
the constraints of both modes, and the flow from synthesis through detailed
placement with scan stitched. Open: the clock tree and routing stages
(flow/scripts/cts.tcl, global_route.tcl, detail_route.tcl) have routed one
earlier placed database cleanly in the router's view (runs/route_first.rst), but
they are not yet in the Makefile, and the final stage, GDS, ECO stage, hand-off
views and the whole sign-off run are still to come. Each miss is listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME, with
its ASAP7 platform and fakeram), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3.

## Use

    make check        # the test command that CI runs
    make place        # synthesis, floorplan, pins, banks, power grid, scan, placement
    signoff run signoff/mmse_slot.toml --only lock,design,bench,coverage,mutants

`make check` runs the design and bench checks of `signoff`, the mutants, the
unit benches, the four-state simulation, the flow through placement, `signoff
run --early` on the placed database, and the floorplan, clock gating and Vt
checks. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, own checks |
| rtl/ | the slot's Verilog, one module per file |
| tb/ | top-level testbench, four-state and scan benches, unit benches |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by mode |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | unit benches and the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and run records |
