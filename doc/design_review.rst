Design review of the slot plan
==============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a failing case that they could
show, with the change that the plan took and the test or run that covers it.
Cases 10 to 12 came from a second reading of the plan and the requirements,
cases 13 to 15 from the first full passes to GDS, and cases 16 and 17 from
the hand-off of release 1.0.

Cases 20 to 22 came from the review of release 1.2.1 and are acted on in the
1.2 GHz grade. Cases 23 to 27 came from the review of the grade's plan and
limits, by a reviewer who had the requirements, the plan and the measured
figures of release 1.2.1. Each is covered by the grade's trials or by its
release build (run ``release_1_3``).

Cases 28 to 32 came from the review of the compact slot's plan, locked
limits and work request, by a reviewer who had the requirements, the plan,
the flow scripts and the measured figures of releases 1.2.1 and 1.3. Cases
33 to 36 came from the review of release 1.3 and are acted on in the compact
slot. Each is covered by the compact's trials, its release build (run
``release_1_4``) or the sign-off of release 1.3 at the head (run
``signoff_1_3_head``).

Cases 37 and 38 concern the status counts and their crossing to the APB side,
and changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stall rises while two solver reads are in flight (one word on the SRAM output, one in the capture
       register). The stalled operand register takes neither, one word is overwritten, and Ap or the loaded r
       and p come out wrong with no status.
     - high
     - Each bank has a two-entry read buffer outside the stall gate that catches both words and hands them on
       first after the release. The sequencer issues no read while stalled.
     - Bench run ``test=backpressure``, bit-exact against the model. As built, a back-pressure stall can
       rise only at a retirement, which falls in the next problem's initialization while its b reads are in
       flight, and a starvation stall only with the pipeline empty, so the ports cannot raise the stall in
       every cycle of a matrix-pass row. The solver's own bench (``scripts/unit_core.sh``) forces the stall
       register high in 20 to 40% of random cycles, matrix passes included, and stays bit-exact.
   * - 2
     - One problem arrives and the input goes idle. A starvation stall freezes the copy of x, so the last
       solution never leaves. A stall taken two edges after ``sol_tready`` falls overflows a two-entry skid,
       and a receiver that waits for ``sol_tvalid`` deadlocks a stall keyed to ``sol_tready``.
     - high
     - A four-beat output FIFO holds a whole solution. A problem retires only into an empty FIFO, the stall
       comes from FIFO occupancy and the slot ring, and ``sol_tready`` reads only the FIFO. Starvation stalls
       only after the copy is complete.
     - Bench runs ``test=starvation`` (one problem, then 5,000 idle cycles, within the latency bound) and
       ``test=backpressure`` (random and long ``sol_tready`` lows, and a receiver that waits for
       ``sol_tvalid``).
   * - 3
     - The ingest writes a beat in the last free cycle before a pass. Its words for B1 and B3 pass through
       channel registers and reach those banks in the first cycle of the pass, where the solver's read wins
       and two entries are lost. This recurs at every pass start and stall release.
     - high
     - Arbitration is decided at each bank's own port, every bank's write path has the same number of
       registers, and the sequencer raises its read request a fixed number of cycles ahead of each pass.
     - Bench run ``test=workload`` with ``gram_tvalid`` held high, bit-exact, and the assertion in
       ``mmse_sram_bank`` that a read and a write never meet in one cycle.
   * - 4
     - ``core_rst_n`` falls just before an edge. The two-flop synchronizer resets the ingest two edges later,
       while ``gram_tready`` is still high, so a beat is taken on the edge that clears it. ``apb_pready`` lags
       ``apb_rst_n`` in the same way, and an APB write is acknowledged and dropped.
     - high
     - ``gram_tready``, ``sol_tvalid``, ``apb_pready`` and ``apb_irq`` are gated by their domain's
       synchronized reset after their flops, and the specification states port behaviour from the second
       edge after the pin falls.
     - Bench run ``test=reset_alone``: each reset alone, asserted at every phase of a Gram beat, a solution
       beat and an APB access; it fails on any handshake in a cycle that the specification calls in reset.
   * - 5
     - A retired count of 5 is Gray 111. A core-only reset clears it in one step, and the APB synchronizer can
       capture a value that never existed, so status reads a false count and an interrupt can pulse.
     - medium
     - Core-side Gray counts are cleared only in a reset of both domains, step at most once in 32 core
       cycles, and the APB side loads its last-seen registers from the synchronizers during its own reset.
     - Bench run ``test=reset_counts``: a core-only reset at each apb_clk phase after 5 and after 7
       retirements, reading STATUS, RETIRED and ``apb_irq`` every cycle.
   * - 6
     - Fusing p^H Ap into the matrix pass and r^H r into the update needs about ten more multipliers (about
       12,000 cells), because those passes already use every lane product.
     - medium
     - pAp and rs_new are separate four-cycle lane passes, and the cycle table is restated at about 125 to
       140 cycles an iteration.
     - ``FIGURE cycles_per_problem`` from ``test=workload`` (limit 600), and cells by unit from the first
       synthesis.
   * - 7
     - An 18 x 18 product takes about 1.4 ns at SS in LVT, so two-stage multiplies would need SLVT on about 39%
       of cells, against the 28% limit.
     - medium
     - The lanes' complex multiply and the α multiply take three stages. The lane repeater register is
       dropped, since the centre is under 110 um from every lane, so the α path stays at 14 cycles.
     - ``mmse_lane`` synthesized alone at SS in LVT, with its WNS, and the SLVT share after repair.
   * - 8
     - The flop count is about 6,700, not 4,500, and cell area after scan swap about 6,700 um², so the core at
       56% is about 137 x 105 um rather than 126 x 97.
     - medium
     - Flops and area are budgeted again, and the outline is set from the scan-swapped netlist of the first
       synthesis.
     - Area and flop count of the first synthesis, and the utilization check in CI.
   * - 9
     - In shift both clocks run at 5 ns, and an APB budget of 5 ns each way leaves nothing inside the block.
     - medium
     - In shift every port is held to 40% of the 5 ns period each way. The 5 ns APB budget applies in func.
     - ``signoff run --early`` in both modes.
   * - 10
     - Once the residual is at the rounding floor, Ap rounds to zero, pAp = 0 while rs is not, and α = rs / 0
       would saturate and throw a converged x far off. A model with the same rule would agree bit for bit.
     - high
     - When pAp <= 0 or rs = 0, α and β are 0 for the rest of the problem, with the schedule unchanged
       (specification, Conjugate gradient). The model has the same rule.
     - Case set ``edge`` of the model's vectors (a problem that reaches pAp = 0 in its second iteration, and
       b = 0), in bench run ``test=counts``.
   * - 11
     - A request toggle kept through a one-sided reset fires a request nobody made once the other side's
       last-value register is cleared.
     - medium
     - The slot has no request toggles. The only counter-like crossings are the Gray counts, whose APB-side
       last-seen registers load from the running synchronizers during an APB reset, and whose core side is
       cleared only in a reset of both domains (specification, Clock-domain crossings).
     - Bench runs ``test=reset_counts`` and ``test=reset_length`` (odd and even counts, each reset alone).
   * - 12
     - A core reset in mid-frame leaves the Gram builder sending the rest of the frame. If the ingest counts 68
       beats, every later problem is shifted and wrong until the next reset.
     - high
     - ``gram_tlast`` always ends a frame, beats after 67 are dropped until ``gram_tlast``, and each short or
       long frame returns one all-zero solution with the framing bit set (specification, Framing).
     - Bench runs ``test=frames`` and ``test=reset_alone`` (a core reset in mid-frame, then recovery).
   * - 13
     - The clock slew limit of 60 ps held by 2.3 ps, and only through buffers added after the tree at the end
       of long leaf wires. core_clk skew was 120.6 ps at SS, and the banks' clock pins, hung on the nearest
       leaf net, read 61 to 79 ps.
     - medium
     - The tree is built with at most 8 sinks a leaf and BUFx16f leaves (12 sinks from release 1.1; the
       40 ps and 40 fF characterization limit that 1.0 also set was inert, since the command takes seconds
       and farads).
       Each bank gets its own clock buffer at the latency of its port registers, and ungated leaves move to
       a tree net of matching arrival (runs/clock_tree_construction.rst).
     - ``check_clock_tree.tcl`` per register, gate group and bank at SS and FF, and sign-off's ``clocks``
       check on the release layout.
   * - 14
     - Hold repair inserted 8,672 buffers, 9.5% of the cells, most of them on scan links between flops under
       different clock gates, where the early and late clocks differ by 11.6 ps after pessimism removal.
     - medium
     - After the tree, each chain is ordered so that neighbours share a leaf clock net, keeping its flops,
       length, ports and inversion (runs/hold_scan_paths.rst).
     - Hold buffer count at the tree stage, scan shift of the final netlist, and sign-off's ``slack`` in
       both modes at FF.
   * - 15
     - Synthesis recoded the sequencer's phase and the ingest's slot flags and replaced constant registers
       of the reciprocal, so 167 of 9,032 registers could not be proved against the RTL.
     - high
     - The reciprocal holds no constant or unread register, and synthesis keeps the RTL's encoding
       (runs/signoff_rtl_proof.rst).
     - Sign-off's ``rtl`` and ``equiv`` checks on the synthesized and the final netlist.
   * - 16
     - The release 1.0 record called the stall and broadcast figures of ``report_critical.tcl`` "without OCV",
       while the SDC that the report reads sets the 5% derate.
     - low
     - The report prints the derates it applies and the pessimism removal (cell and net delays 5% late and
       early, the banks' cells 10%, clock reconvergence pessimism removal on, same_pin), and exits with 1 when
       the SDC sets no derate. The release records and the README say the same (runs/release_1_0.rst,
       runs/release_1_1.rst).
     - ``report_critical.tcl`` in ``make signoff``, seen to fail on constraints without
       ``set_timing_derate``.
   * - 17
     - The worst hold path of 1.0 (+8.2 ps at FF) ends at a bank data input and rests on the banks'
       typical-only view, and the bank clock gate of release 1.1 moves each bank's clock arrival.
     - medium
     - Each bank gate's clock is hung on the tree net whose arrival matches the bank's port registers, and
       the bank paths' hold is reported at FF on the new layout with their share of the worst 100 hold
       paths: at FF, 38 of the worst 100 end at a bank input (18 on the 1.0 layout), and the worst,
       +2.8 ps at u_bank1, is an estimate on the typical view (runs/release_1_1.rst).
     - ``report_bank_paths.tcl`` at SS and FF in ``make signoff``, which also times each bank gate's
       enable; sign-off's ``slack`` at FF.
   * - 18
     - The worst hold of release 1.1 (+2.8 ps at FF, ``u_bank1`` ``wd_in[4]``) rests on the banks'
       typical-only view, and bank 1's clock reached the bank 21 ps after its write-data register at FF:
       the tree stage chose each bank gate's tap on the SS arrival alone and kept the last of its three
       rounds even where an earlier one came nearer.
     - medium
     - Each tap is chosen by the larger of its errors at SS (late) and FF (early) against the bank's port
       registers, every round is measured and the nearest kept, and hold repair gives the banks' clock
       pins 10 ps more uncertainty. On the 1.2 layout every bank input holds at least 14.2 ps at FF, none
       of the worst 100 hold endpoints is a bank input (38 in 1.1), with 2,754 hold buffers (3,011 in 1.1)
       (runs/release_1_2.rst).
     - The tree stage's bank lines, ``report_bank_paths.tcl`` at SS and FF in ``make signoff``, and
       sign-off's ``slack`` at FF.
   * - 19
     - The read path of release 1.2.1 needs four NOR3 and three NAND3 beside the APB block, and a
       cluster of the spare plan holds one of each, so one NOR3 of the change comes from a cluster
       whose cell lies 25.0 um from the mean of its pins, beyond the plan's 20 um.
     - low
     - None in 1.2.1, since a metal-only change adds no cell; the new paths still meet setup and hold
       with at least +13.5 ps. From release 1.3 the three clusters within 20 um of the APB pins
       (c2_r5, c3_r5, c4_r5) hold two NOR3 and two NAND3 (Integration notes, Spare cells and
       Metal-only changes).
     - The ECO stage's list of used spares with each one's distance from its pins, and sign-off's
       ``frozen`` and ``slack`` on the release 1.2.1 layout. For the grade, the spare choice of the
       ECO stage run again on release 1.2's layout with the six added cells took every three-input
       gate of the read path within 12.5 um, and the floorplan check found 1,062 spares, all
       isolated, on the release 1.3 layout.
   * - 20
     - The three flops of the IDLE change (``core_idle`` and both stages of ``u_idle_sync``) were
       taken from spare flops in metal only and joined no scan chain, because a flop can join a chain
       in metal only by changing its neighbours' SI nets and the chain lengths that the patterns rely
       on. Scan tests none of them, and a stuck fault on them shows only through the IDLE bit.
     - medium
     - Fixed in release 1.3. The register and its synchronizer are RTL flops, swapped for scan flops and
       stitched by location with the others, so ``scan_shift.sh`` counts them in the chains
       (specification, Idle status).
     - The floorplan check on the grade's placement (``make check`` at commit 8bed543): 8 of 8
       chains whole with 8,957 scan registers, 0 in no chain and 0 flops of a metal-only change
       left out (release 1.2.1: 8,954 and 3). ``scan_shift.sh`` shifted every chain of the final
       netlist of run ``release_1_3``, and the final floorplan check found the same 8,957.
   * - 21
     - Release 1.2.1 keeps the core_clk port registers within 43.0 ps at SS against a limit of 45.5 ps
       (5% of 909 ps), a margin of 2.5 ps. The grade's limit is 41.6 ps (5% of 833 ps), so the same
       tree misses it by 1.4 ps.
     - high
     - To be fixed in the grade's clock tree, which must bring the port registers within 41.6 ps at
       every corner. The limit is not relaxed (specification, Floorplan and sizes).
     - Sign-off's ``clocks`` check on the grade's release build (run ``release_1_3``): 21.0 ps at SS,
       17.1 ps at TT and 16.3 ps at FF, 0 of 445 port registers over 41.6 ps. The tree step moved 5
       port registers. ``check_clock_tree.tcl`` passed at SS and FF in both modes.
   * - 22
     - On release 1.2.1, ``report_bank_paths.tcl`` reads the worst hold on the flow's SPEF as +5.9 ps
       at a scan input, while sign-off, which extracts the parasitics afresh, reads +9.8 ps at a lane
       register (``lane_block[2].u_lane.low2_s2[6]`` to ``product2_s3[6]``). Nothing shows whether the
       flow's slack errs the same way at the other endpoints, and the grade's repair works from it.
     - medium
     - The flow's slack is correlated with sign-off's at the worst 20 setup and the worst 20 hold
       endpoints by ``scripts/correlate_slack.py``.
     - ``correlate_slack.py`` on release 1.2.1 (runs/slack_correlation_1_2_1.rst) found the cause, the
       port budgets' reference register chosen before the SPEF was read, and on the grade's release
       build (runs/slack_correlation_1_3.rst) the flow's slack equals sign-off's at all 80 endpoints.
       ``report_bank_paths.tcl`` now reads sign-off's worst hold (+9.8 ps on 1.2.1, +10.2 ps on 1.3).
   * - 23
     - The outline is fixed, and release 1.2 starts at 55.5% at the floorplan. A netlist only 4% larger
       from the synthesis at 833 ps starts above the floorplan check's 57.5% and misses the starting
       utilization of 56%, while the first plan of the grade allowed 5% more cell area.
     - high
     - Timing is taken from Vt first, since an SLVT cell has the footprint of its LVT twin, and the
       scan-swapped netlist must start at 57.5% or less.
     - The floorplan check's starting utilization on the grade's netlist, which synthesis at
       833 ps leaves as it was: 55.6% at the floorplan and 56.1% with the spares (run ``g1`` and
       ``make check`` at commit 8bed543), and 59.9% placed with the spares.
   * - 24
     - The drop-in proof compared the pins with release 1.2's pin stage, which has no VDD or VSS pins,
       because the M9 straps that the chip connects to are made at the power grid stage. The frozen
       ports and pins would then fail on the supplies or hold none of them.
     - high
     - The frozen start is release 1.2's database at or after its power grid stage, namely the final
       database that ``make base`` builds.
     - Sign-off's ``frozen`` check on the grade's release build against release 1.2's final database
       rebuilt from 4c3fb00 by ``make base``: 0 changes to ports, pins (the M9 supply straps
       included), pin order and outline.
   * - 25
     - The goal of 392 ns at 833 ps leaves 470 cycles, 16 above the 454 of release 1.2.1. One stage
       between the lanes' product registers and the VRF write costs about 11 cycles and a second about
       11 more (about 476 cycles, 396.5 ns). The α path already takes all 14 cycles that the
       requirements allow.
     - high
     - At most 470 cycles, with each stage costed from the schedule before it is added. The scalar
       unit, the broadcast and the stall close by Vt, sizing and placement only (specification, Time
       at each clock).
     - No stage was added, since every group of paths was within 12 ps at the first placement (run
       ``g1``). Sign-off's goals on the release build: 454 cycles a problem and ``ns_per_problem``
       378.2 ns (at most 392). The unit benches, ``core_tb`` with its α budget assertion among them,
       passed in ``make check``.
   * - 26
     - With the bench locked at release 1.2.1's, a sign-off run at the commit of release 1.0, 1.1, 1.2
       or 1.2.1 finds another bench and no limits of the grade, so its lock check fails, while the
       README says that each release is judged at its own commit.
     - medium
     - The README says that earlier releases rebuild from their own commits and that their verdicts
       stand in their run records. The configuration of release 1.2.1 stays runnable at the head.
     - ``make signoff_1_2_1`` at commit 9a1c113 (run ``signoff_1_2_1_head``): release 1.2.1 built by
       the make of its own commit, its change equal byte for byte to the signed-off one, and
       ``signoff run signoff/mmse_slot.toml`` at the head gave SIGNOFF PASS with 30 checks, the lock
       and the record among them. The ten own checks of release 1.2.1 passed.
   * - 27
     - The grade's power draws 15% more current than release 1.2.1 through the same supply straps. The
       slot's own static drop, which the chip adds to its own, then rises from about 1.0% to about
       1.2%, and the integration notes would leave that change unstated.
     - medium
     - The slot keeps the requirements' limit of 3%, and the integration notes give the grade's drop
       beside release 1.2.1's as a change that the chip sees (Integration notes, Power).
     - Sign-off's ``ir`` check on the grade's release build with each bank at 4.4 mW: VDD 1.12% and
       VSS 1.09% (release 1.2.1 1.02% and 1.00%), given in the integration notes (The 1.2 GHz grade).
   * - 28
     - Global placement runs at a fixed density of 0.62, chosen for 56% of the rows. In the compact
       outline the cells fill about 63% of the rows left by the banks and halos, so the placer would
       stop or raise the density by itself, and the first trial's congestion and stall figures would
       rest on a setting nobody chose.
     - high
     - The density is a setting of the level (``flow/levels.mk``): its fill plus the slot's margin,
       0.69 for the compact slot, and each trial records the density used.
     - The run table's trial rows (``c1_place``: density 0.69, raised by the placer's timing-driven
       passes to 0.745 and 0.712) and the compact's global placement log, which prints the level and
       the density.
   * - 29
     - The design description held core_clk at 0.833 ns since the grade, and sign-off runs the bench
       and the power workload at that period. A compact configuration naming it would fail ``power``
       at 909 ps, or read 1.2 GHz activity against the 56.0 mW goal.
     - high
     - Each level has its own design description: ``design.json`` at 0.909 ns for the compact slot,
       ``design_1g2.json`` at 0.833 ns for the grade.
     - Sign-off's ``bench`` (16 runs, 454 cycles a problem) and ``power`` on the compact's release
       build (run ``release_1_4``).
   * - 30
     - The compact's limits in the lock make the lock check fail at release 1.3's commit f648889, so
       signing 1.3 off at its own commit fails, and a fallback that rebuilds the grade from its commit
       only would leave 1.3 with no passing sign-off anywhere.
     - high
     - Release 1.3 is built by the make of f648889 and signed off again at the head by its
       configuration there (``make signoff_1_3``), as release 1.2.1 is by that of ec9e3c2.
     - ``make signoff_1_3`` at the head (run ``signoff_1_3_head``).
   * - 31
     - The tree and repair scripts change for the compact, so a proof that the grade's placement is
       unchanged would miss its tree, routing and slack, and release 1.4's ``--record`` would rewrite
       the grade's rows from a build that is not 1.3.
     - medium
     - The grade is built only by its own commit's make. The record's rows for the grade change only
       from such a build.
     - Run ``signoff_1_3_head`` on the build of f648889's make, and the diff of runs/signoff.csv at
       release 1.4, whose grade rows are those of that run or of ``release_1_3``.
   * - 32
     - Moving CI's placement and early check to the compact leaves the grade's constraints, now shared
       and set by the level, with no early check in CI, and a second placement would take CI past its
       time.
     - medium
     - CI places the compact and runs the early check on it, and runs the early check of the grade's
       configuration on the synthesized netlist, which is the same at every level.
     - ``make check`` (``signoff_early`` on the compact's placement, ``signoff_early_1g2`` on the
       netlist: lock, sdc, constrained and exceptions at 833 ps).
   * - 33
     - The core_clk skew of release 1.3 is 77.3 ps, set between clock gate branches, and the tree
       costs about 60 ps of setup before repair. The lanes' operand and partial product branches were
       not rebalanced.
     - medium
     - Find the branches that set it and balance them at the cause in the compact's tree, and give the
       skew by branch and the setup before repair beside 1.2.1's and 1.3's, aiming at 50 ps or below.
     - runs/clock_gate_branches.rst (the cause on 1.3's final database, the trials ``c1`` to ``c1d``)
       and sign-off's ``clocks`` on run ``release_1_4``.
   * - 34
     - The grade's cell area rose by 648.9 um², nearly all of it buffering that timing-driven global
       placement keeps (11,995 buffers at 833 ps against 4,227 at 909 ps).
     - medium
     - Count that buffering at each trial of the compact and keep it to what the paths need.
     - The run table (``c1_place``: 3,910 buffers kept) and the release record (run ``release_1_4``).
   * - 35
     - The README carries five releases' narratives in 22,000 characters, ahead of what a reader
       taking the block over needs first.
     - low
     - The README keeps the state, a table of releases, the figure table, tools and use. Each
       release's narrative moves to the release history, true to the run records.
     - The release history and the README at release 1.4.
   * - 36
     - The repair margins were set from release 1.2.1's correlation of the flow's slack with
       sign-off's; the compact slot has no table of its own.
     - medium
     - Correlate the flow's slack with sign-off's at the worst 20 setup and 20 hold endpoints of each
       mode of the compact, commit the table, and set the margins from it.
     - runs/slack_correlation_1_4.rst (final: equal at all 80 endpoints) and
       runs/slack_correlation_1_4_tree.rst (after the tree: at most 6.7 ps optimistic in setup, 17.5 ps
       in hold) on run ``release_1_4``. The tree's hold margin of 15 ps is 2.5 ps short of that table,
       and its setup margin 5 ps more than it needs. Release 1.4 keeps the margins it was built with.
       From release 1.5 the tree repairs setup with 10 ps in hand. Its hold margin stays at 15 ps, since
       18 ps put 6,621 hold buffers on the scan inputs against 2,794 (run ``release_1_5_cts_hold18``) and
       the repair after global route takes the estimate's optimism back. Release 1.5's own tables
       (runs/slack_correlation_1_5.rst, runs/slack_correlation_1_5_tree.rst) read the estimate after the
       tree at most 17.1 ps optimistic in setup and 9.7 ps in hold, so the 10 ps setup margin is 7.1 ps
       short of them, and the repair after global route closed setup (+0.04 ps, +13.0 ps signed off).
   * - 37
     - 420 one-beat frames back to back, with ``sol_tready`` high. The framing-error solutions retire about
       every 10 core_clk cycles while a Gray count steps at most once in 32, so the queue of steps grows to
       about 289. The queue was the difference of two 8-bit counts and read as empty at 256, so RETIRED and
       the framing error count in ERRORS stepped 164 times, and 256 steps never set their IRQ_STATUS bit.
     - medium
     - The start of a frame waits while a count has 128 or more steps queued, so a queue holds at most 132
       and no step is lost for any input (interface, Gram stream and Registers).
     - Bench test ``backlog`` in run ``test=frames,then=backlog`` (420 one-beat frames, past the old
       limit, with every step of RETIRED and the framing error count seen by frequent reads), and the unit
       benches ``io_event_count`` and ``io_stream_in``.
   * - 38
     - ``apb_rst_n`` rises after 8 apb_clk cycles low, and ``core_rst_n`` falls 1 ns later for 8 cycles,
       so the pins are never low together. The core cleared its counts in its own reset while the APB reset,
       seen through a second synchronizer, was still present, up to about 22 ns after ``apb_rst_n`` rose. Every core
       reset that fell up to about 16 ns after ``apb_rst_n`` rose cleared RETIRED 4 and ERRORS 0x0004 to 0
       and set IRQ_STATUS to 0x3, since the Gray counts jumped after the APB reset had ended.
     - medium
     - The APB side requests the clear only after its reset and the core reset notice have been seen together
       on three consecutive apb_clk edges, the core clears only in its own reset, and the APB reset is held
       five apb_clk cycles after the request falls (specification, Resets and Clock-domain crossings).
     - Bench test ``reset_order`` in run ``test=reset_length,seed=5,then=reset_order`` (the core reset
       falling 0 to 30 ns after ``apb_rst_n`` rises and the other order, in several apb_clk phases, with the
       counts kept and IRQ_STATUS clear, and overlaps of 1 to 7 and of 8 or more cycles), and the unit
       benches ``io_count_clear`` and ``io_counts`` (both orders at 0 to 30 ns, 909 and 833 ps).
