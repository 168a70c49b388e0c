Release 1.5: the compact slot with the status-count repair
==========================================================

Release 1.5 is the level ``mmse_slot_compact`` built again on RTL that
repairs two faults of the status counts: a queue of 256 count steps that
read as empty, and a clear of the counts by a core reset that began just
after an APB reset. The slot's ports, outline, pin order and floorplan
scripts are those of release 1.4, and its views are its own. Its build is run ``release_1_5``: ``make final views
NUM_CORES=12`` from an empty build folder for the level on a new machine,
on the RTL of d4f2949 and the flow of a1665db, followed by ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` with release 1.2 rebuilt from its
commit beside it (run ``rebuild_1_2_s15``, base-layer digest equal).

RTL change
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Change
   * - 420 one-beat frames back to back gave 164 steps of RETIRED and ERRORS.FRAME instead of 420
     - the queue of steps is the difference of two 8-bit counts, and framing-error solutions retire
       about every 10 core_clk cycles against one step in 32, so it reached 256 and read as empty
     - each count flags 128 or more queued steps (``backlog_high``), and the ingest holds
       ``gram_tready`` low at a frame start while a flag is up; a queue holds at most 132
   * - an APB reset, then a core reset falling up to about 16 ns after ``apb_rst_n`` rose, cleared
       the counts and set IRQ_STATUS to 0x3
     - the core cleared its counts while in reset with the APB reset seen through a second
       synchronizer, which trails ``apb_rst_n`` by up to about 22 ns
     - ``mmse_count_clear`` requests the clear after three consecutive apb_clk edges with the APB
       reset and the core reset notice high together, the core clears only in its own reset, and
       the APB reset is held five cycles after the request falls

The bench's new tests fail on the RTL before the change and pass on it
(run ``func_d4f2949``):

.. code-block:: none

   ERROR 12887.390 ns: backlog: RETIRED stepped 168 times and ERRORS.FRAME 168 times, expected 424 each (420 one-beat frames and 4 of 24 beats)
   ERROR 1113.989 ns: reset_order, APB reset, then core reset 0.0 ns after apb_rst_n rose: RETIRED reads 0, expected 4
   ERROR 1174.211 ns: reset_order, APB reset, then core reset 0.0 ns after apb_rst_n rose: IRQ_STATUS reads 3, expected 0

Synthesis gives 79,334 cells against release 1.4's 78,932. The request's
ten flops (eight of its own and two in its synchronizer) run on the free
apb_clk and core_clk, so 98.84% of the flops are behind clock gates against
98.93%.

Build
-----

.. list-table:: The flow's stages, run ``release_1_5``
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup, SS
     - Hold, FF
     - Note
   * - placement
     - 7
     - +8.9 ps (report of the repair)
     -
     - density 0.69, raised by the placer to 0.745 and 0.713; 4,516 cells to SLVT (5.6%)
   * - clock tree and repair
     - 10
     - -54.0 ps before repair, +6.2 ps after
     - -48.3 ps before repair, +8.9 ps after
     - 45 gates moved to the median; 2,716 more cells to SLVT (8.7%); 2,794 hold buffers
   * - global route and repair
     - 12
     - -30.8 ps before repair, +0.04 ps after
     - +15.0 ps
     - no overflow; 102 buffers and 230 hold buffers
   * - detailed route
     - 56
     - +13.0 ps
     - +11.1 ps
     - 0 violations after the seventh pass
   * - ECO
     - 1.5
     - +13.0 ps
     - +11.1 ps
     - nothing to fix

The tree stage repairs setup with 10 ps in hand, from release 1.4's
correlation after the tree (at most 6.7 ps optimistic in setup). A first
tree stage with an 18 ps hold margin (run ``release_1_5_cts_hold18``) put
6,621 hold buffers on the scan inputs, against 2,794 at 15 ps, so the hold
margin stayed at 15 ps and that run was stopped before global route. Before
repair the tree read 22 setup endpoints below zero after the Vt swap, at
worst -12.9 ps. The estimated congestion of the global route is as in
release 1.4 (bins up to 100%, tiles of 16 x 12.5 um at most 68.4%,
doc/images/congestion_compact.png).

Sign-off
--------

The sign-off run inside ``make signoff`` failed ``crossings`` alone (28
passed): the configuration named the request register
``u_count_clear.request_reg``, and sign-off names it by its output net.

.. code-block:: none

   FAIL  crossings    7 of 9 items passed, 197 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_count_clear.request (apb_clk) to u_count_clear_sync.sync_stage1 (core_clk).

With the name corrected (commit 9fea721), ``make check-signoff_run
SIGNOFF_FLAGS=--record`` on the same build gave SIGNOFF PASS with 29
checks. Its runs/signoff.csv is commit 4f5cca0:

.. code-block:: none

   PASS  crossings    9 of 9 items passed, 214 s
   PASS  frozen       2 of 2 items passed, 316 s
   PASS  power        4 of 4 items passed, 501 s
   PASS  rtl          7 of 7 items passed, 1156 s
   figures: bench_cycles_per_problem=454 synth_cells=79334 die_area_um2=20295 core_area_um2=19073
     cell_area_um2=11392 wire_length_um=3.7071e+05 power_mw=53.258 period_ns=0.909
     setup_slack_ns=0.013049 hold_slack_ns=0.011148 timed_endpoints=36994 exceptions=8
     excepted_endpoints=120 max_delays_ns=0.909
   SIGNOFF PASS mmse_slot_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes to the ports and the pin order against release
1.2 rebuilt from its commit. ``rtl`` proved 8,296 of 9,053 registers' next
states and all 176 outputs, with 0 differences in 64 random runs of 20,000
cycles for the rest. The eight own checks of ``make signoff`` passed.
``signoff run --release`` on the same build from a clean clone of 4f5cca0
gave SIGNOFF PASS with 30 checks, the lock and the record among them (run
``signoff_release_1_5_release``, 18 minutes).

.. list-table:: Figures, run ``release_1_5``
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup at SS, func and shift
     - +17.7 ps, +629.5 ps
     - +13.0 ps, +425.3 ps
   * - Hold at FF, func and shift
     - +11.0 ps, +15.2 ps
     - +11.1 ps, +11.1 ps
   * - Bank inputs, hold at FF (estimate)
     - at least +19.8 ps
     - at least +19.1 ps
   * - Workload power at TT
     - 53.391 mW
     - 53.258 mW (clock 6.131, registers 5.624, logic 17.096, banks 24.407, leakage 0.675 within them)
   * - core_clk skew, mean insertion, SS
     - 54.1 ps, 302.9 ps
     - 58.7 ps, 301.7 ps
   * - Port register skew, core_clk, SS
     - 17.0 ps
     - 33.2 ps (at most 45.5 ps)
   * - Clock pin slew, TT
     - 46.7 ps
     - 46.4 ps
   * - Static IR drop
     - VDD 1.13%, VSS 1.16%
     - VDD 1.12%, VSS 1.16%
   * - Cell area, cells
     - 11,342.8 um², 85,912
     - 11,392.3 um², 86,218
   * - Hold buffers, clock tree cells
     - 3,111, 1,826
     - 3,024, 1,842
   * - Utilization at the floorplan and placed (with spares)
     - 62.1% / 66.7% (62.7% / 67.3%)
     - 62.3% / 67.0% (62.9% / 67.6%)
   * - SLVT share, gated flops
     - 8.61%, 98.93%
     - 8.61%, 98.84%

The worst setup path at SS runs again from the sequencer's operation entry
into a lane's operand register (``u_seq.op_entry[1]`` to
``lane_block[1].u_lane.right0_s1[8]``). The worst hold path at FF ends at a
scan input, from the output FIFO into the sequencer's copy register
(``u_stream_out.fifo[2].data[103]`` to ``u_seq.copy_data[110]/SI``), in both
modes. The worst shift setup path is now the crossing from the core's reset
synchronizer into the APB side's notice synchronizer, held to one core_clk
period by the SDC.

The stall paths have +206 ps setup at SS and +100 ps hold at FF in
function, the broadcast paths +479 ps and +64 ps, and in shift +4.297 ns and
+4.570 ns setup at SS (``report_critical.tcl``). The bank gate enables have
at least +206.4 ps setup at SS and +99.3 ps hold at FF.

What changed and what was not met
---------------------------------

The power is 0.13 mW below release 1.4's and within the 53.38 mW aimed at.
The core_clk skew is 58.7 ps against the 50 ps aimed at (54.1 ps in 1.4).
The tree step that brings clock gate branches to the median still works on
the placement estimate with a 12 ps band, and the branches that it leaves
inside that band end further apart once routed. The port register skew
rose from 17.0 ps to 33.2 ps, at ``u_stream_out.out_valid``, whose branch
the step could not reach (no net of its branch within reach), and stays
within its 45.5 ps. The setup slack is 4.7 ps lower than 1.4's, with the
tree's setup margin 5 ps smaller, and the shift hold now has the function's
worst endpoint, a scan input.

The flow's final slack equals sign-off's at sign-off's worst 20 setup and
20 hold endpoints of each mode (runs/slack_correlation_1_5.rst). After the
tree the placement estimate was at most 17.1 ps optimistic in setup (mean
+3.4 ps in function) and 9.7 ps in hold (runs/slack_correlation_1_5_tree.rst),
against 6.7 ps and 17.5 ps in release 1.4. The tree's setup margin of 10 ps,
set from 1.4's table, is 7.1 ps short of this build's, and the repair after
global route took the difference back. Its hold margin of 15 ps covers this
build's 9.7 ps.

Not run for this release: DRC outside the 45 of 221 windows that sign-off
drew, antenna rules (the kit has none) and LVS at device level (no deck).
