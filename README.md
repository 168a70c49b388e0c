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

![routed slot](doc/images/routed.png)

The picture is the routed layout of run `pass4`, with the banks in the four
corners and the lanes between them.

## State

The slot has been routed to GDS and judged by whole sign-off runs. It is
**not signed off**: the last run passed 26 checks and left `rtl` open. It
ended SIGNOFF FAIL only on a pending row for `clocks`, which that run closed
and which is now removed, so one item stays in `signoff/pending`. Layout
and sign-off figures come from run `pass4`, built by `make` with the flow of
commit 5d701d2, and from the whole `signoff run` on that layout
(runs/route_third_pass.rst). Bench figures are from the same run, and
run `pass3` (runs/route_second_pass.rst) is the layout before the clock fix.

The RTL is ready to freeze as of commit 5d701d2 (last RTL change 947fa59).
The bench, gate-level simulation of the final netlist, the equivalence of
the final and synthesized netlists and the mutants all pass. The open `rtl`
check comes from synthesis, which recodes a state machine and replaces
registers whose input is constant. The RTL itself needs no change
(runs/signoff_rtl_proof.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, func, SS | slack >= 0 at 909 ps | +4.9 ps | `pass4`, sign-off |
| Hold, func and shift, FF | slack >= 0 | +9.0 ps | `pass4`, sign-off |
| Shift setup, SS | slack >= 0 at 5 ns | +731.9 ps | `pass4`, sign-off |
| Stall paths, setup and hold | >= 0, no exception | setup +124 ps at SS, hold +124 ps at FF (func) | `pass4`, `report_critical.tcl` |
| Broadcast paths, setup and hold | >= 0, no exception | setup +449 ps at SS, hold +59 ps at FF (func) | `pass4`, `report_critical.tcl` |
| Clock pin slew at TT | at most 60 ps | 57.7 ps | `pass4`, sign-off |
| Port register skew, core_clk | within 5% of the period or 30 ps | 25.9 ps at SS | `pass4`, sign-off |
| Clock insertion and skew, core_clk | | mean 307 ps at SS, skew 120.6 ps | `pass4`, sign-off |
| Static IR drop | at most 3% | VDD 1.19%, VSS 1.16% | `pass4`, sign-off |
| Power on the workload, TT | | 58.3 mW, 28.4 mW of it in the banks | `pass4`, sign-off |
| DRC, LVS, routing, antennas | clean | clean (DRC on 51 of 252 windows; no antenna rules in the kit; LVS traced, no device deck) | `pass4`, sign-off |
| Final netlist against the RTL | proved | **not met: 167 of 9,032 registers unproved** | `pass4`, sign-off |
| Cycles per four-iteration CG problem | at most 600 | 454 | sign-off `bench`, run `test=workload` |
| Cells | 100,000 planned, 150,000 allowed | 78,920 synthesized, 91,670 after routing | `pass4` |
| Utilization | 56% at the floorplan, at most 70% placed | 55.7% and 62.3% | `pass4`, sign-off |
| Outline | 1.3:1 | 171.504 x 131.760 um, 1.302:1 | `pass4`, `check_floorplan.tcl` |
| SLVT share | at most 28% | 2.75% | `pass4`, `check_vt.tcl` |
| Flops behind clock gates | at least 85% | 98.96% | `pass4`, `check_gating.tcl` |
| Scan | 8 chains, none broken | 8 chains, 8,961 flops, shift passes | `pass4`, `scan_shift.sh` |
| Bench, coverage, mutants | pass; 90% lines and branches | pass: lines 100%, branches 100% (8 points excluded with reasons), mutants 28 of 30 and 20 of 20 | `pass4`, sign-off |

Most hold repair went into scan paths: with the SI pins timed, the tree
stage added 8,672 hold buffers. The second pass (runs/route_second_pass.rst)
left four register clock pins at up to 95 ps of slew. An ECO on the routed
database stopped in detailed route, and the tree stage now buffers such
registers before repair, which closed the `clocks` check.

LANES is 4. Two lanes give 52,554 cells against 79,397 at synthesis, but 754
cycles per problem against the limit of 600 (runs/synth_lanes.rst).

Two mutants survive, within the bars. One holds a clock gate's test enable at 1,
which clocks a pipeline stage that reloads its own value during a stall, so only
power changes. The other inverts bit 4 of a Gray count's pacing counter, which
moves no count step by the trace worked by hand, but the proof did not finish.

Closed: the specification and interface description, the reference model and
its vectors, the full RTL, the top-level testbench with mutants and coverage,
the constraints of both modes, the flow from synthesis to GDS and hand-off
views with `make`, and whole sign-off runs. Open: the RTL proof above, in
`signoff/pending` with its figure.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME, with
its ASAP7 platform and fakeram), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3.

## Use

    make check        # the test command that CI runs
    make place        # synthesis, floorplan, pins, banks, power grid, scan, placement
    make final views  # clock tree, routing, ECO, fill and GDS, hand-off views
    make signoff      # the above, then signoff run whole and the own checks

`make check` runs the design and bench checks of `signoff`, the mutants, the
unit benches, the four-state simulation, the flow through placement, `signoff
run --early` on the placed database, and the floorplan, clock gating and Vt
checks. `make signoff NUM_CORES=10` takes about two and a half hours and
28 GB, most of it in detailed route and the sign-off run. Build results go to `build/`.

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
