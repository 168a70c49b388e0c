Release 1.2: spare cells in the base
====================================

Release 1.2 keeps the slot's function, ports, outline and every target of
release 1.1, and adds 48 clusters of spare cells to the base layers, so that a
late change of the function can be made in metal alone (Integration notes,
Spare cells). It also mends the choice of the bank gates' clock taps, on which
the worst hold path of release 1.1 rested. ``git diff ff18b3e -- rtl tb`` is
empty.

The release build is run ``release_1_2``: a clean clone of commit b4cc11e
with an empty build folder and an empty HOME, which ran ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record``. It rebuilt the slot from the RTL to GDS
and its views and ran the sign-off command and the own checks in 138
minutes (8,287 s), 59 of them in detailed route, which ended with no
violation; the ECO stage found nothing to fix. All nine checks of ``make
signoff``, the sign-off run and eight own checks, passed ("9 passed, 0
failed"). Before the sign-off step the
clone was moved to commit b8853fe, whose changes after b4cc11e are own check
scripts, documents and the sign-off configuration's open items, none of them
an input of a build stage, so no stage was rebuilt. The sign-off run with
``--record`` gave:

.. code-block:: none

   PASS  structure    7 of 7 items passed, 50 s
   PASS  constrained  19 of 19 items passed, 660 s
           note: nothing fails under the pending row mmse_slot:constrained:clock/func in signoff 1.6d: remove the row if its fault is mended
   PASS  clocks       16 of 16 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 1113 s
           note: not a full proof: 674 of 27305 compare points rest on 20000 random cycles (lane_block[0].u_lane.high0_s2[10], ...)
   figures: bench_cycles_per_problem=454 synth_cells=78571 die_area_um2=22597 core_area_um2=21306 cell_area_um2=11362 wire_length_um=3.8114e+05 power_mw=53.371 period_ns=0.909 setup_slack_ns=0.008498 hold_slack_ns=0.009817 timed_endpoints=36926 exceptions=8 excepted_endpoints=116 max_delays_ns=0.909
   SIGNOFF PASS mmse_slot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its runs/signoff.csv was committed as 4c3fb00. ``signoff run --release`` on
the same build, from a clean clone of 4c3fb00 with an empty HOME, is the
release run (17 minutes):

.. code-block:: none

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mmse_slot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Spare cells
-----------

``flow/scripts/spares.tcl`` is a floorplan stage after the power grid. It
places the 48 clusters (1,056 cells, 114.07 um²) on their grid, rows nearest
each site first, stepping over taps, and marks them FIRM and do-not-touch, so
that global placement, repair and the tree build around them. Global
placement removed exactly as many buffers as in release 1.1 (4,047), so no
spare was taken for a synthesized buffer. The placement summary reports them
(``spare_cells 1056``, ``spare_area_um2 114.1``). On the final layout they are
1.2% of the 85,811 cells and 1.0% of the 11,361.7 um² of cell area.

The first two builds with spares stopped early. Sign-off's netlist reader
refused a tie cell that had the name of its net (``Cannot add cell
`\ecospare_c0_r0_tie0' because a signal with the same name was already
created``), and the tie loop had taken signal pins only, which left the 144
clock pins of the spare flops and clock gates open and showed as undriven
pins in the structure check and as unclocked registers in the early run. Both
were mended before the release build (commits 105c5c6 and b4cc11e). Open
items written against the second fault were removed once the release build
showed nothing failing under them. With every input on a tie net and every
output open, the structure check finds nothing to list, so the configuration
needs no ``[[allow]]`` entry for the spares.

The own checks set the spares apart: ``final_floorplan`` ("spare_isolation:
1056 spare cells in 48 clusters (144 ties, 96 flops, 48 clock gates), all
isolated", "8954 scan registers, 0 in no chain, 96 spare flops left out, 0 of
them on a chain"), ``final_gating`` ("8861 of 8954 flops behind 198 live clock
gates (98.96%), 96 spare flops left out") and ``final_vt`` ("SLVT 3178 of
84755 cells (3.75%), fill, decap, tap and spare cells excluded").

Bank gate taps
--------------

Release 1.1's worst hold path, +2.8 ps at FF at ``u_bank1`` ``wd_in[4]``,
rests on the banks' typical-only view. Bank 1's clock reached the bank 21 ps
after its write-data register at FF, because the tree stage chose each bank
gate's tap net by the SS arrival alone and kept the last of its three rounds,
which for bank 0 was 20 ps late where an earlier round had been 16 ps early. The tree stage
now chooses each tap by the larger of the two errors, the late arrival at SS
and the early one at FF, against the mean of the bank's port registers,
measures every round and keeps the nearest. The hold repairs of the tree and
global route stages also give the banks' clock pins 10 ps more hold
uncertainty than the SDC's 8 ps, since the bank inputs lost 12 ps from the
tree stage's estimate to sign-off in release 1.1.

.. code-block:: none

   cts: u_bank_ctrl.u_bank0.u_ram kept on clknet_leaf_17_core_clk, 13.4 ps from its port registers
   cts: u_bank_ctrl.u_bank1.u_ram kept on clknet_leaf_22_core_clk, 15.3 ps from its port registers
   cts: u_bank_ctrl.u_bank2.u_ram kept on delaynet_93_core_clk, 2.8 ps from its port registers
   cts: u_bank_ctrl.u_bank3.u_ram kept on delaynet_38_core_clk, 0.7 ps from its port registers

Every bank's clock is at or before its port registers at both corners (bank 0
13.4 ps early at SS and 6.8 ps at FF, bank 1 15.3 and 7.1 ps early). No nearer
tap lay within 60 um for banks 0 and 1. On the final SPEF at SS
(``check_clock_tree.tcl``) the banks are 18.0, 22.7 and 4.9 ps early and 1.6 ps
late against their port registers. At FF (``report_bank_paths.tcl``, the
flow's final SPEF, func, the SDC's derates):

.. code-block:: none

   report_bank_paths: of the worst 100 hold endpoints, 0 end at a bank input and 0 start at a bank output
   report_bank_paths: u_bank_ctrl.u_bank0.u_ram input hold 16.7 ps at u_bank_ctrl.u_bank0.u_ram/addr_in[6]
   report_bank_paths: u_bank_ctrl.u_bank1.u_ram input hold 17.2 ps at u_bank_ctrl.u_bank1.u_ram/wd_in[1]
   report_bank_paths: u_bank_ctrl.u_bank2.u_ram input hold 25.8 ps at u_bank_ctrl.u_bank2.u_ram/wd_in[7]
   report_bank_paths: u_bank_ctrl.u_bank3.u_ram input hold 14.2 ps at u_bank_ctrl.u_bank3.u_ram/wd_in[4]

Every bank input holds at least 14.2 ps at FF (1.0: +8.2 ps, 1.1: +2.8 ps), and
none of the worst 100 hold endpoints is a bank input (1.1: 38). The layout has
2,754 hold buffers (1.1: 3,011).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release_1_1``)
     - Release 1.2 (``release_1_2``)
   * - Power on the workload, TT
     - 53.31 mW
     - 53.37 mW (clock 6.14, logic 17.10, registers 5.66, banks 24.46, leakage 0.64)
   * - Setup, SS
     - +10.8 ps
     - +8.5 ps (func), +654.7 ps (shift)
   * - Hold, FF
     - +2.8 ps at a bank input
     - +9.8 ps (func and shift); bank inputs at least +14.2 ps
   * - Clock pin slew, TT (at most 60 ps)
     - 42.7 ps
     - 45.3 ps
   * - Port register skew, core_clk, SS (at most 45.5 ps)
     - 36.2 ps
     - 43.2 ps
   * - core_clk insertion and skew, SS
     - mean 303.6 ps, skew 68.7 ps
     - mean 305.4 ps, skew 77.3 ps
   * - Static IR drop (at most 3%)
     - VDD 1.02%, VSS 1.00%
     - VDD 1.02%, VSS 1.00%
   * - Cell area (not above 11,641.8 um²)
     - 11,255.1 um²
     - 11,361.7 um², spares included
   * - Cells, synthesized / routed
     - 78,571 / 84,894
     - 78,571 / 85,811
   * - Hold buffers / clock tree cells
     - 3,011 / 1,829
     - 2,754 / 1,855
   * - SLVT share (at most 28%)
     - 2.11%
     - 3.75%
   * - Flops behind clock gates (at least 85%)
     - 98.96%
     - 98.96%, 96 spare flops left out
   * - Exceptions
     - 8, 116 endpoints
     - 8, 116 endpoints
   * - Stall paths, setup SS / hold FF (func)
     - +174 / +94 ps
     - +207 / +92 ps
   * - Broadcast paths, setup SS / hold FF (func)
     - +411 / +51 ps
     - +429 / +58 ps

The stages of the release build, against release 1.1's: tree stage setup
-7.5 ps and hold +13.6 ps with 2,574 hold buffers (-8.3, +11.6, 2,668), global
route -2.6 ps and +15.0 ps with 180 more (-1.9, +14.8, 343), the final report
+8.5 ps and +9.8 ps (+10.8, +2.8).

Base layers
-----------

``scripts/base_digest.tcl`` digests every instance of the final database with
its master, place, orientation and status, fill and taps included, and no
wire. A rebuild of release 1.2 must give the same digest:

.. code-block:: none

   base_digest: 366339 instances, sha256 846f3dfc17c61c1e7e405e39069363baf7730cca5f66544742a6bbef66429481

Weaknesses and what was not checked
-----------------------------------

- The port register skew rose to 43.2 ps against a limit of 45.5 ps, at
  ``u_vrf.slice_block[0].entry_block[2].x_register[6]``, the register before
  ``scan_out[3]``, 348.6 ps against a mean of 305.4 ps. It passes with 2.3 ps to
  spare (1.1: 9.3 ps).
- Setup fell by 2.3 ps and the core_clk skew rose by 8.6 ps. The tree stage's
  setup before repair was -86.9 ps (1.1: -45.8 ps) on the same RTL; the
  placement differs, and no run isolated the spares' share of that.
- ``report_bank_paths.tcl`` reads the worst hold at FF in func as 5.8 ps at a
  scan input (``lane_block[1].u_lane.right2_s1[7]`` SI) on the flow's SPEF,
  while sign-off, which extracts afresh and holds scan_en in func, gives
  +9.8 ps in both modes. The two were equal on the 1.1 layout, where the worst
  path was a bank input.
- The bank taps of banks 0 and 1 stay 13 to 15 ps early at SS, because no
  tap within 60 um comes nearer. Their paths meet setup and hold.
- Still standing from 1.1: the banks' Liberty is typical only, so bank paths
  are estimates; DRC ran on 51 of 252 windows; the kit has no antenna rules and
  no LVS device deck; 674 of 27,305 rtl compare points rest on random
  simulation; the shift-mode broadcast group is unchecked.
