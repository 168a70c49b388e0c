Release 1.4: the compact slot
=============================

Release 1.4 is the level ``mmse_slot_compact``: the function of releases
1.2.1 and 1.3 at 909 ps in a die of 162.000 x 125.280 um (20,295 um²), with
the ports and pin order of 1.2.1 and 1.3. Its build is run ``release_1_4``:
a clone of commit 45ed57b with an empty build folder for the level and an
empty HOME ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``, in the
clone that holds release 1.2 rebuilt from its commit (run ``rebuild_1_2``).

Build
-----

.. list-table:: The flow's stages, run ``release_1_4``
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup, SS
     - Hold, FF
     - Note
   * - placement
     - 7
     - +3.8 ps (report of the repair)
     -
     - density 0.69, raised by the placer to 0.745 and 0.712; 3,910 buffers kept by its second pass; 4,266 cells to SLVT (5.3%)
   * - clock tree and repair
     - 11
     - -28.8 ps before repair, +11.9 ps after
     - -47.3 ps before repair, +12.8 ps after
     - 58 gates moved to the median; 2,896 more cells to SLVT (8.7%); 2,926 hold buffers
   * - global route and repair
     - 11
     - -1.5 ps, TNS -3.2 ps
     - +15.0 ps
     - no overflow; 120 buffers and 185 hold buffers
   * - detailed route
     - 68
     - +17.7 ps
     - +11.0 ps
     - 0 violations after the sixth pass
   * - ECO
     - 1.5
     - +17.7 ps
     - +11.0 ps
     - nothing to fix

Global placement at the level's density of 0.69 raised its target to 0.745
and then 0.712 in its two timing-driven passes, and the second pass kept
3,910 buffers after taking out 10,862 (run ``c1`` gave the same, release 1.2
kept 4,227 at 909 ps and release 1.3 11,995 at 833 ps). The detailed route
took setup from -1.5 ps to +17.7 ps, so the ECO stage found nothing to fix.

Sign-off
--------

``signoff run signoff/mmse_slot_compact.toml --record`` inside ``make
signoff`` gave SIGNOFF PASS with 29 checks (not applicable: antenna,
rebuilt, levels, faults, and record, which this run wrote). Its
runs/signoff.csv is commit 3a46451, whose grade rows are unchanged:

.. code-block:: none

   PASS  frozen       2 of 2 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  power        4 of 4 items passed, 627 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  rtl          7 of 7 items passed, 1080 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_problem=454 synth_cells=78932 die_area_um2=20295 core_area_um2=19073
     cell_area_um2=11343 wire_length_um=3.7136e+05 power_mw=53.391 period_ns=0.909
     setup_slack_ns=0.017734 hold_slack_ns=0.010964 timed_endpoints=36938 exceptions=8
     excepted_endpoints=120 max_delays_ns=0.909
   SIGNOFF PASS mmse_slot_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's ``frozen`` found 0 changes to the ports and the pin order
against release 1.2 rebuilt from its commit, beside 5,748 cells added,
5,647 removed, 80,166 moved and 89,107 nets rerouted, as a new
implementation has.

Worst paths
-----------

The worst setup path at SS in function runs from the sequencer's operation
entry into a lane's operand register, through the operand select:

.. code-block:: none

   Startpoint: u_seq.op_entry[0]$_SDFF_PP0_
   Endpoint: lane_block[0].u_lane.right1_s1[16]$_DFF_P_
     325.03 ^ u_seq.op_entry[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     410.83 ^ u_seq.op_entry[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     542.78 v place16053/Y (BUFx2_ASAP7_75t_SL)
    1139.17 v lane_block[0].u_lane.right1_s1[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1179.76 ^ lane_block[0].u_lane.right1_s1[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -27.00   clock uncertainty
      25.80   clock reconvergence pessimism
     -21.65   library setup time
      17.73   slack (MET)

The worst hold path at FF ends at a bank port register, from the ingest
buffer that feeds it:

.. code-block:: none

   Startpoint: u_stream_in.buffer[1].data[114]$_DFF_P_
   Endpoint: u_bank_ctrl.port[3].write_data1[18]$_DFF_P_
     161.57 ^ u_stream_in.buffer[1].data[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     211.33 v u_bank_ctrl.port[3].write_data1[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     201.25 ^ u_bank_ctrl.port[3].write_data1[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.00   clock uncertainty
     -12.27   clock reconvergence pessimism
       3.38   library hold time
      10.96   slack (MET)

Power
-----

.. list-table:: Workload power at TT, sign-off's ``power``
   :header-rows: 1

   * - Part
     - Release 1.2.1 (run ``signoff_1_2_1_head14``)
     - Compact (run ``release_1_4``)
   * - Clock
     - 6.144 mW
     - 6.182 mW
   * - Registers
     - 5.665 mW
     - 5.655 mW
   * - Logic
     - 17.103 mW
     - 17.091 mW
   * - Banks
     - 24.465 mW
     - 24.463 mW
   * - Leakage, within the above
     - 0.641 mW
     - 0.674 mW
   * - Total
     - 53.376 mW
     - 53.391 mW

The compact slot is 0.015 mW over the 53.38 mW aimed at, within the 56.0 mW
allowed. Its wires are 2.8% shorter (371,356 um against 381,932 um), which
lowers the logic's switching, but its SLVT share of 8.6% (3.75% in 1.2.1)
adds 0.033 mW of leakage, and its clock tree takes 0.038 mW more. Vt by
slack swapped 4,266 cells at placement (window 25 ps) and 2,896 after the
tree (20 ps), the grade's windows. Narrower windows at 909 ps, not tried
here, are the next step to take the leakage back.

Own checks and correlation
--------------------------

The own checks of ``make signoff`` passed (eight of eight, with the sign-off run nine of nine, in 149 minutes for the whole of make signoff). The flow's final
slack equals sign-off's at its worst 20 setup and 20 hold endpoints of each
mode (runs/slack_correlation_1_4.rst). After the tree, the placement
estimate that the tree's repair works on was at most 6.7 ps optimistic in
setup at those endpoints and 17.5 ps in hold, with means of -1.8 ps and
+4.8 ps (runs/slack_correlation_1_4_tree.rst). The setup margin of 15 ps
there covers the first. The hold margin of 15 ps is 2.5 ps short of the
second, and the repair after global route, also with 15 ps in hand, is what
kept the signed-off hold at +11.0 ps. The next build of the level should
take the tree's hold margin to 18 ps and its setup margin to 10 ps. This
release keeps the margins it was built with, since a change of either is a
new build. With ideal clocks the placement estimate is up to 67.8 ps
optimistic in setup at those endpoints, since it has no clock skew, so the
placement repair's 10 ps is a margin against wire estimates only.
