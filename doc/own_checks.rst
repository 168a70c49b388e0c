Own sign-off checks
===================

The sign-off command judges timing, layout and the netlist, but some targets
of the slot are not among its checks: the Vt mix, the share of gated flops, the
slack of the stall and broadcast paths, the slew of every clock tree pin and
the scan chains. The scripts below measure these on the database and netlist
that the flow writes. Each prints what it read and what it left out, prints its
figures, and exits with 1 on a miss or when it cannot run (a missing file, a
database without a clock tree, a path group that matches nothing).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 24

   * - Script
     - Measures
     - Limit
     - Inputs
   * - ``scripts/check_floorplan.tcl``
     - Utilization at the floorplan and after placement (fill and decap
       left out), the outline, the banks' orientation, position, halo and
       supply vias, the pin edges and layers, and the scan chains and
       scan_en tree as the placement wrote them; each bank's clock gate
       must have its SE tied low and is left out of the scan_en count.
       Spare cells are left out of both utilizations (and shown beside
       them), of the chains and of the SE count, and must be isolated.
     - the level's starting utilization +/- 1.5 at the floorplan (62% for
       the compact slot, 56% for the slot's outline), at most 70% placed,
       1.3:1 +/- 0.02, no spare on a chain
     - ``FLOORPLAN_ODB``, ``PLACED_ODB``, ``START_UTILIZATION_PCT``
   * - ``scripts/check_vt.tcl``
     - SLVT cells as a share of the placed standard cells. Fill, decap, tap
       and endcap cells are left out of the binding count, as are the banks.
       The share with fill, decap and tap counted is printed beside it.
       Spare cells are left out of both and must be isolated.
     - at most 28%
     - ``ODB``
   * - ``scripts/check_gating.tcl``
     - Flops whose clock pin is reached through a clock gate, walking up the
       clock net through buffers and inverters. A gate whose enable is tied
       high or open does not count. Ungated flops are listed by module.
       Spare flops are left out, a spare clock gate gates no design flop,
       and every spare must be isolated.
     - at least 85%
     - ``ODB``, ``UNGATED_LIST``
   * - ``scripts/report_critical.tcl``
     - Worst setup and hold slack of the stall paths (the stall register in
       ``u_seq`` to every clock-gate enable that it reaches) and of the
       broadcast paths (the step register in ``u_scalar`` to the lane
       registers that it reaches), found from the netlist's own connections,
       with the endpoint counts and the worst path of each group. Every
       exception of the mode, the flow's false path from ``scan_en``
       included, is checked against those endpoints. Prints the derates that
       the SDC sets and whether clock reconvergence pessimism is removed,
       then one line a group and side, such as ``stall setup func SS 0.422
       ns``. Fails when the SDC sets no derate.
     - slack not negative, every endpoint timed in one cycle with no exception
     - ``ODB``, ``SDC``, ``MODE``, ``CORNER`` (SS or FF), ``SPEF``
   * - ``scripts/check_clock_tree.tcl``
     - Insertion delay and skew of ``core_clk`` and ``apb_clk`` at the
       registers, over the ungated registers, for each clock-gate group and
       for each bank against the registers at its ports. Where the SDC sets
       ``set_max_transition -clock_path``, the slew at every pin of the tree
       (the port, buffers, inverters, clock gates, muxes and register clock
       pins), with the worst of registers, banks and gates. Spare
       registers and clock gates are left out of the sinks and the pin
       slews, and every spare must be isolated.
     - the SDC's clock path slew limit, and ``SLEW_LIMIT`` and
       ``SKEW_LIMIT`` in ps where given
     - ``ODB``, ``SDC``, ``MODE``, ``CORNER``, ``SPEF``
   * - ``scripts/check_views.py``
     - The hand-off views against each other: outline of LEF, GDS and
       database, pin names, directions, layers, positions and edges against
       the pin order and the interface, every GDS pin label on its LEF pin,
       supply pins of the Liberty views. Setup, hold and clock-to-output of the
       Liberty views at 22 ports of the four interfaces, and the clock
       latency that they carry, against the block's own timing at SS and FF
       (``scripts/check_views.tcl`` on the final database).
     - exact match of names and shapes, timing within 2 ps
     - the build folder after ``make views``, and ``--name``, the level's
       name that the view files carry
   * - ``scripts/scan_shift.sh``
     - Traces each chain from ``scan_in[k]`` to ``scan_out[k]`` through
       buffers and inverters, with its length and inversion, then shifts a
       random pattern of 256 bits through every chain of the netlist in
       Verilator with ``scan_en`` high and compares each bit that comes out.
       Spare flops and clock gates are left out of the chains and the flop
       and SE counts. Fails on a netlist in which a cell has the name of a
       net, which Verilog does not allow.
     - every chain shifts every bit, every flop is on a chain, every scan
       flop and clock gate has SE on the ``scan_en`` tree, except the bank
       clock gates, whose SE must be tied low, no spare on a chain and every
       spare isolated
     - a routed ``.odb`` or a netlist
   * - ``scripts/report_bank_paths.tcl``
     - Hold slack of the worst paths, one per endpoint, and how many of them
       end at a bank input or start at a bank output, with the worst hold
       into each bank, then the setup and hold slack of each bank gate's
       enable. Fails when it finds no bank, no path, or a bank without its
       clock gate.
     - none; a report for the bank paths, whose figures are estimates
     - ``ODB``, ``SPEF``, ``SDC``, ``CORNER`` (FF), ``COUNT`` (100)
   * - ``scripts/correlate_slack.py`` with ``scripts/correlate_slack.tcl``
     - The flow's slack at sign-off's worst 20 setup endpoints at SS and worst
       20 hold endpoints at FF in each mode, from the sign-off run's own
       timing reports, timed again on the flow's SPEF one session a mode and
       corner, with the difference and its mean and extremes as an RST table.
       Fails when a report section, a slack item or an endpoint cannot be
       found, or an endpoint has no check in the flow.
     - none; a table for the run records and the repair margins
     - ``--signoff``, ``--odb``, ``--spef``, ``--sdc MODE=FILE``, ``--out``

   * - ``scripts/base_digest.tcl``
     - A digest (SHA-256) of the base layers of a database: every instance,
       fill and taps included, with its master, place, orientation and
       placement status, and no wire. With ``DIGEST`` it compares the digest
       with a recorded one.
     - equal to the recorded digest
     - ``ODB``, ``DIGEST``, ``LISTING``

Spare cells
-----------

The floorplan places 48 clusters of spare cells for metal-only ECOs. A
spare is a top-level instance whose name begins with ``ecospare_`` and the
cluster (``ecospare_c3_r2_nand2xp5_1``). Each cluster has 19 cells, among
them a clock gate and two scan flops, and three TIELOx1 cells
(``ecospare_<cluster>_tie0`` to ``tie2``, driving the nets
``ecospare_<cluster>_tie0_low`` to ``tie2_low``). The stream output's own
``spare_*`` registers, its clock gate ``u_stream_out.u_spare_gate.u_icg``
and the buffers of ``u_stream_out.spare_clk`` are inside ``u_stream_out``,
so the prefix never takes them.

``scripts/spare_cells.tcl`` finds the spares and tests them, and the
floorplan, Vt, gating and clock tree checks and the chain tracer of
``scan_shift.sh`` (``scripts/scan_chains.tcl``) read it. A spare is isolated
when:

- every input, the clock pins included, is on a net of its own cluster whose
  name begins with ``ecospare_<cluster>_tie`` and which exactly one of the
  cluster's TIELO cells drives,
- every output of a cell other than a TIELO is open,
- a TIELO feeds only spares of its own cluster.

A metal-only change takes some spares into the design. ``SPARES_USED``
names the list that the ECO stage writes (``spares_used.txt``, one spare a
line, its name first), and every check then counts those cells as design
cells, while every other spare must still be isolated. The change's flops
are in no scan chain by design, so the floorplan check and the chain tracer
count them apart from the chains and the SE pins. A name on the list that is
not a spare gate or flop of the block fails the check.

Each of these checks prints how many spares it set apart, gives the count
left out beside each design figure, and fails when a spare is not isolated,
with the number of faults and the first three. A spare on a chain, a spare
gate in the clock tree and a design flop renamed into the prefix therefore
fail, and so does a spare renamed out of it, through the tie that still
feeds it.

Runs
----

``make signoff`` runs them all on the final database of the level, the
compact slot by default, after the signoff command itself: the floorplan, Vt and gating checks,
``report_critical.tcl`` and ``check_clock_tree.tcl`` in func and shift at SS
and FF with the final SPEF, ``report_bank_paths.tcl`` in func at SS and FF, the
views reading with the SS, TT and FF views, the scan shift on the final
netlist and the four-state simulation of the RTL. ``make signoff_1_2_1`` runs
release 1.2.1's own set, from the make of its commit ec9e3c2, on its final
database, the metal-only change on the rebuilt release 1.2: the same checks
with the list of used spares, the four-state simulation of the base RTL and of
the patched RTL, and the base-layer comparison on a rebuilt base with one
filler moved by one site (``scripts/move_one_filler.tcl``), which must fail.
The rebuilt base itself must give the digest of release 1.2 before the change
runs on it. ``make signoff_1_3`` runs release 1.3's own set, from the make of
its commit f648889, on the grade's final database built by that make.
Each is counted as passed or failed, and the target fails if any of them
does. ``make check`` runs the floorplan, Vt and gating checks on the placed
database.

The Tcl scripts run in OpenROAD, for example::

    ODB=build/mmse_slot/place/3_place.odb SDC=constraints/func.sdc CORNER=SS \
      openroad -no_init -no_splash -exit scripts/report_critical.tcl

``report_critical.tcl`` and ``check_clock_tree.tcl`` take one mode and one
corner a run, and sign-off needs both modes at SS and FF. Without ``SPEF`` they
estimate the wires from the placement. The clocks are propagated when the
database holds a built tree (nets named ``clknet_*``), and ideal before it.
Liberty views are those of the platform for each Vt flavour that the database
uses, and the banks' typical view at every corner.

With ``scan_en`` held at 1, as in shift, the platform's clock gates pass only
the falling edge in OpenSTA. One of their CLK to GCLK arcs is conditioned on
``ENA + !ENA * SE``, which then reads as a constant 1, and OpenSTA turns off the
unconditioned arc beside it. ``report_critical.tcl`` therefore reads, in shift,
run-time copies of the SEQ Liberty files with that one condition removed in
each clock gate, as sign-off does, made in a temporary folder and deleted after
the run. It counts each group's endpoints again with ``scan_en`` at 0 and fails
when shift times fewer, or a group has no timed endpoint. On release 1.2.1's
layout the broadcast group is then timed at all 136 endpoints in shift (setup
+4.520 ns at SS, hold +0.058 ns at FF). ``check_clock_tree.tcl`` reads the
platform's files, so in shift the gated registers have no arrival there and are
left out of insertion and skew. Slew is computed there all the same.

The timing checks read the SPEF before the SDC as well as after it. The SDC
picks the reference register of the port budgets (``at_mean_arrival``) on the
parasitics loaded when it is read, and with the SPEF read after it alone the
inputs' hold read 8.2 ps low at FF in release 1.2.1, which was the 5.9 ps that
``report_bank_paths.tcl`` gave against sign-off's 9.8 ps
(``scripts/correlate_slack.py``).

The scan simulation uses Yosys models written from the TT Liberty files. Clock
gates get a latch model, fill, decap and tap cells an empty module, and the
banks the platform's own model. Chains 0 to 6 run on ``core_clk`` and chain 7
on ``apb_clk``. Both clocks run in phase, since no chain mixes them. The scan
flops give QN only, so a chain inverts when its scan flops and inverters add up
to an odd number.

Power is judged by the signoff command alone. Two scripts break its figures
down for the run records and measure nothing against a limit:
``scripts/power_breakdown.py`` splits the instance power of a sign-off run
(``power/instances.tsv`` with ``layout/final.v``) by class, unit and register
group, and ``scripts/clock_power.tcl`` gives the clock tree, clock gate,
register and bank power of any stage's database at TT with the activity of a
sign-off workload run. The second stops when fewer than 95% of the register
clock pins, or any clock gate, find an activity in that file, which happens
once synthesis renames registers after an RTL change.

These checks were seen to fail on a bad input when they changed:
``report_critical.tcl`` on a copy of the constraints without
``set_timing_derate`` (exit 1, "the SDC sets no timing derate"),
``scan_chains.tcl`` on a placed database whose bank gate had SE moved to
``scan_en`` (exit 1, "bank gate ... has SE not tied low"),
``check_floorplan.tcl`` on the same kind of database (exit 1,
"bank_gate_test_enable: 3 bank gates with SE tied low for 4 banks"), and
``report_bank_paths.tcl`` on the layout of release 1.0, whose banks have no
clock gate (exit 1, "0 bank gates found for 4 banks"). In shift, ``report_critical.tcl`` with the platform's own Liberty files
(``LIB_FILES``) timed 0 of the 136 broadcast endpoints and failed ("0 endpoints
timed in mode shift, fewer than the 136 timed with scan_en at 0"), and
``correlate_slack.py`` failed on a sign-off report with its slack items removed
("has no setup or hold items in its slack check").

The checks that read the spares were seen to fail on the first databases
built with spares and on six databases that ``scripts/spare_faults.tcl``
writes from a good one, each with one fault near cluster ``c3_r2``. The
faults were made from the tree-stage database, for example::

    ODB=build/mmse_slot/cts/4_cts.odb OUT_DIR=build/owncheck \
      openroad -no_init -no_splash -exit scripts/spare_faults.tcl
    ODB=build/owncheck/4_cts_spare_gate_loaded.odb \
      openroad -no_init -no_splash -exit scripts/check_vt.tcl

The second database in the table was given to ``scan_shift.sh`` alone.
On every other one, each of the five checks (``check_floorplan.tcl``,
``check_gating.tcl``, ``check_vt.tcl``, ``scan_shift.sh``, and
``check_clock_tree.tcl`` in func at SS) exited with 1 and printed the
isolation line (``spare cells not isolated, ...``, in
``check_floorplan.tcl`` the verdict ``spare_isolation``), and some printed
more.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Database
     - Fault
     - Failing lines
   * - first build
     - the spare script left the clock pins of the 96 spare flops and 48
       spare clock gates open
     - "144 faults, such as ecospare_c0_r0_icgx1_1/CLK is open, ..."
   * - first build, clock pins tied
     - each tie cell had the name of the net that it drove
     - from ``scan_shift.sh`` alone: "144 instances named as a net, such as
       ecospare_c0_r0_tie0"
   * - ``spare_flop_on_clock``
     - ``ecospare_c3_r2_sdfhx1_1`` with CLK on the leaf net
       ``clknet_3_2__leaf_lane_block[2].u_lane.base_clk`` and spliced into
       chain 2 through SI and QN
     - "3 faults, such as ecospare_c3_r2_sdfhx1_1/CLK is on
       clknet_3_2__leaf_lane_block[2].u_lane.base_clk, not a tie net of
       c3_r2, ecospare_c3_r2_sdfhx1_1/QN drives ...", "FAIL scan_chain_2:
       ... through spare ecospare_c3_r2_sdfhx1_1", "chain 2 passes through
       spare ecospare_c3_r2_sdfhx1_1", "96 spare register clock pins left
       out, 1 of them reached by a clock"
   * - ``spare_gate_loaded``
     - ``ecospare_c3_r2_nand2xp5_1`` driving the D pin of a lane register
     - "1 fault, ecospare_c3_r2_nand2xp5_1/Y drives
       ecospare_c3_r2_nand2xp5_1_out"
   * - ``spare_input_on_design_net``
     - input A of ``ecospare_c3_r2_invx1_1`` on a lane register's D net
     - "1 fault, ecospare_c3_r2_invx1_1/A is on _010658_, not a tie net of
       c3_r2"
   * - ``spare_gate_on_clock``
     - ``ecospare_c3_r2_icgx1_1`` fed from a leaf net, clocking a lane
       register
     - "2 faults, such as ecospare_c3_r2_icgx1_1/GCLK drives
       ecospare_c3_r2_icgx1_1_clock, ...", and from the gating check
       "ungated in lane_block[2]: 1 (1 from spare gate)"
   * - ``design_flop_renamed``
     - the lane register ``lane_block[2].u_lane.forward_base[11]$_DFF_P_``
       renamed ``ecospare_c3_r2_sdfhx1_3``
     - "1057 spare cells ... 5 faults, such as ecospare_c3_r2_sdfhx1_3/CLK
       is on clknet_3_2__leaf_lane_block[2].u_lane.base_clk, not a tie net
       of c3_r2, ...", "chain 2 passes through spare
       ecospare_c3_r2_sdfhx1_3", "97 spare register clock pins left out, 1
       of them reached by a clock"
   * - ``spare_renamed_out``
     - the spare flop ``ecospare_c3_r2_sdfhx1_2`` renamed
       ``u_stream_out.spare_data_extra``
     - "4 faults, such as ecospare_c3_r2_tie0/L feeds
       u_stream_out.spare_data_extra/SE outside the spares of c3_r2, ...",
       "1 flops are on no chain, such as u_stream_out.spare_data_extra"

The spare script now ties the clock pins and names the tie nets apart from
their cells. On the placed and tree-stage databases that it then gave,
every check passed with these lines (the tree stage after the slash where
the figure differs):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Passing lines, placed / tree stage
   * - ``check_floorplan.tcl``
     - "utilization_start: 55.5% at the floorplan, target 56 +/- 1.5, 1056
       spare cells (114.1 um2) left out, 56.0% with them", "utilization_placed:
       56.5% / 59.7% with taps and repair, limit 70, 1056 spare cells (114.1
       um2) left out, 57.0% / 60.2% with them", "spare_isolation: 1056 spare
       cells in 48 clusters (144 ties, 96 flops, 48 clock gates), all
       isolated", "scan_chains: 8 of 8 chains whole and pure, 8954 scan
       registers, 0 in no chain, 96 spare flops left out, 0 of them on a
       chain", "scan_enable: 9156 SE pins, 0 not driven from scan_en, ...,
       144 spare SE pins left out", and its 40 other verdicts
   * - ``check_gating.tcl``
     - "8861 of 8954 flops behind 198 live clock gates (98.96%), 96 spare
       flops left out", "PASS, 1056 spare cells, all isolated"
   * - ``check_vt.tcl``
     - "left out of the cell count: 4 macros, 3512 tap, 1056 spare cells
       (1056 LVT)", "PASS, SLVT share 1.23% / 1.73% is within the limit of
       28%", "PASS, 1056 spare cells, all isolated"
   * - ``scan_shift.sh``
     - "8954 of 8954 flops on 8 chains, 96 spare flops left out", "4 bank
       clock gates, SE tied low, 144 spare SE pins left out", "PASS, 8
       chains shift 256 bits each"
   * - ``check_clock_tree.tcl``
     - tree stage only, func and shift at SS and FF: "96 spare register
       clock pins left out, 0 of them reached by a clock", "core_clk func
       SS registers ... skew 81.5 ps over 8804 registers", "PASS, 1056
       spare cells, all isolated"

The list of used spares and the base-layer comparison were seen to fail as
follows, on the trial ECO database ``eco11`` (21 spares taken) and on the
final database of run ``release_1_2``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Failing line
   * - the ECO database without ``SPARES_USED``, ``check_gating.tcl``
     - "FAIL, spare cells not isolated, 66 faults, such as
       ecospare_c3_r2_bufx2_1/A is on u_bank_ctrl.pop, not a tie net of
       c3_r2, ecospare_c3_r2_bufx2_1/Y drives core_idle_stall_n, ..."
   * - the ECO database with a list that names a base register,
       ``check_vt.tcl``
     - "spare_cells: FAIL, u_seq.stall$_SDFF_PP0_ of ... is no spare gate or
       flop of the block"
   * - release 1.2 with ``FILLER_0_2`` moved by one site,
       ``base_digest.tcl``
     - "base_digest: FAIL, expected 846f3dfc...9481" (the digest read
       33ee82de...49f6)

With the list, the same ECO database passes: ``check_floorplan.tcl`` gives
"spare_isolation: 1035 spare cells in 48 clusters (144 ties, 93 flops, 48
clock gates), 21 more taken by a change, all isolated" and "scan_chains: 8 of
8 chains whole and pure, 8954 scan registers, 0 in no chain, 93 spare flops
left out, 0 of them on a chain, 3 flops of a metal-only change left out",
``check_gating.tcl`` 98.93% of 8,957 flops gated, ``check_vt.tcl`` SLVT
3.75%, and ``scan_shift.sh`` shifts 256 bits through each of the 8 chains.
