Release 1.3: the 1.2 GHz grade
==============================

Release 1.3 is the 1.2 GHz speed grade of the slot, level ``mmse_slot_1g2``,
with release 1.2.1's function (STATUS.IDLE, ID 0x4D4D5302) built from
rtl/ and tb/ as ordinary sources and closed at 833 ps. Its build is run
``release_1_3``.

Build
-----

The build ran in the clone that had rebuilt release 1.2 from an empty build
folder (run ``rebuild_1_2``, a clean clone of bf63c7a). The grade's own
build folder was empty, and the 1.2.1 change built there since was moved
out first. At commit 3d48170, ``make base final views NUM_CORES=12`` with
an empty HOME found the base done with its recorded digest and built the
grade in 90.1 minutes. The clone was then moved to commit 8bd88f2, which
changes the view script (a TT view) and documents, no input of a layout
stage, and ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``.

.. list-table:: Stages of run ``release_1_3``
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (flow)
     - Note
   * - placement
     - 351 s
     - +10.0 ps before legalisation
     - 7,845 cells to SLVT under 25 ps, then repair with 10 ps in hand
   * - tree
     - 493 s
     - -61.2 ps before repair, +2.4 ps after
     - 5 port registers moved to the mean; 4,985 more cells to SLVT (14.9%)
   * - global route
     - 809 s
     - -40.9 ps before repair, -9.4 ps after (TNS -43.0 ps)
     - no overflow
   * - detailed route
     - 3,024 s
     - -0.3 ps
     - 18,699 violations in the first pass, 0 at the end
   * - ECO
     - 89 s
     - +10.6 ps
     - one cell to SLVT, no hold repair needed (+10.2 ps at FF)

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS with 29 checks passed (antenna,
rebuilt, levels and faults not applicable, record written). Its
runs/signoff.csv is commit f648889, and ``signoff run --release`` on the same
build from a clean clone of f648889 gave SIGNOFF PASS with 30 checks passed,
the record among them, in 19 minutes:

.. code-block:: none

   figures: bench_cycles_per_problem=454 synth_cells=78932 die_area_um2=22597 core_area_um2=21306
     cell_area_um2=12011 wire_length_um=3.8545e+05 power_mw=59.96 period_ns=0.833
     setup_slack_ns=0.010568 hold_slack_ns=0.010243 timed_endpoints=36938 exceptions=8
     excepted_endpoints=120 max_delays_ns=0.833 ns_per_problem=378.18
   SIGNOFF PASS mmse_slot_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held ports, pins, pin order and outline to release 1.2 rebuilt
from 4c3fb00 (0 changes in each), ``equiv`` proved 8,961 of 8,961 registers
against the synthesized netlist, ``rtl`` found 0 differences from the RTL in
64 random runs of 20,000 cycles, and ``crossings`` took the IDLE
synchronizer (``core_idle``) with the others. Port register skew is 21.0 ps
at SS (41.6 ps allowed; release 1.2.1 43.0 ps against 45.5 ps), set by
``u_bank_ctrl.port[1].write_data2[0]``. Clock pin slew is 44.4 ps at TT, the
static drop 1.12% on VDD and 1.09% on VSS, and power 59.96 mW at TT on the
workload (banks 26.66 mW with 4.4 mW each counted, clock 6.71 mW, leakage
0.76 mW).

Worst setup at SS, function (sign-off's report, clock buffers left out):

.. code-block:: none

   Startpoint: lane_block[0].u_lane.product0_s3[1]$_DFF_P_
   Endpoint: u_vrf.slice_block[0].entry_block[1].p_register[6]$_DFF_P_
     0.2614 ^ lane_block[0].u_lane.product_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     0.3418 ^ lane_block[0].u_lane.product0_s3[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.4116 ^ lane_block[0].u_lane.product0_s3[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.5500 v _090555_/Y (MAJx2_ASAP7_75t_SL)
     ...    (carry chain of MAJx2, AO21 and AND cells, 24 cells)
     1.0927 v u_vrf.slice_block[0].entry_block[1].p_register[6]$_DFF_P_/D
     1.1296 ^ u_vrf.slice_block[0].entry_block[1].p_register[6]$_DFF_P_/CLK
    -0.0270   clock uncertainty
     0.0256   clock reconvergence pessimism
    -0.0249   library setup time
     0.0106   slack (MET)

Worst hold at FF, function:

.. code-block:: none

   Startpoint: lane_block[2].u_lane.low1_s2[8]$_DFF_P_
   Endpoint: lane_block[2].u_lane.product1_s3[8]$_DFF_P_
     0.1719 ^ lane_block[2].u_lane.low1_s2[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2023 ^ lane_block[2].u_lane.low1_s2[8]$_DFF_P_/QN
     0.2137 ^ hold31324/Y (BUFx2_ASAP7_75t_L)
     0.2178 v _137186_/Y (INVx1_ASAP7_75t_L)
     0.2283 v hold31325/Y (BUFx2_ASAP7_75t_L)
     0.2284 v lane_block[2].u_lane.product1_s3[8]$_DFF_P_/D
     0.2213 ^ lane_block[2].u_lane.product1_s3[8]$_DFF_P_/CLK
     0.0080   clock uncertainty
    -0.0159   clock reconvergence pessimism
     0.0048   library hold time
     0.0102   slack (MET)

Own checks
----------

The nine own checks of ``make signoff`` passed (46.4 minutes with the
sign-off run). In them: SLVT 16,595 of 92,932 cells (17.86%), 98.93% of
the flops behind clock gates (8,861 of 8,957, 96 spare flops left out), 8
chains whole with 8,957 scan registers and none in no chain, 55.6% at the
floorplan (56.1% with the 1,062 spares) and 63.4% placed. The stall paths
keep +69 ps of setup at SS and +87 ps of hold at FF in function, the
broadcast paths +360 ps and +57 ps, and in shift, timed through the clock
gates, the stall +4.236 ns and the broadcast +4.527 ns of setup at SS.

Cell area
---------

Cell area is 12,010.6 um² against 11,361.7 um² in release 1.2.1, 0.7% over
the 11,930 um² (1.2.1 plus 5%) that the grade aimed at. By the names that
each stage gives its cells, nearly all of the 648.9 um² more is buffering on
data paths named ``place``: 11,949 cells and 966.8 um² against 4,224 and
347.0 um² in 1.2.1, of which about 43 um² are the scan enable tree that 1.2.1
named ``fanout``. Hold buffers add 49.2 um² (3,430 against 2,754), and the
logic itself 30.0 um².

The ``place`` buffers are already all there after placement (11,955 in the
placed database), and the placement repair adds few (94 buffers). They come
from timing-driven global placement, which keeps its resizer's changes. Its
second timing-driven pass took out every buffer of the first and put back
4,227 at 909 ps (release 1.2's log, -4.1% of area in that pass) but 11,995 at
833 ps (run ``g1``, -1.7%), against more failing paths:

.. code-block:: none

   release 1.2, 909 ps:   final |     -4.1% |   10881 |     4227 |         0
   grade (g1), 833 ps:    final |     -1.7% |   14881 |    11995 |         0
                                    Area      Removed    Inserted   Pins left

The setup margins of the later repairs added little: placement repair with
its Vt pass ended at 11,360.2 um² in run ``g2`` against 11,374.7 um² in run
``g1`` without them. Closure needs that buffering. Run ``g3`` placed the
release floorplan with global placement reverting its resizer's changes
(``-keep_resize_below_overflow 0``): the cell area at placement fell by 626
um² (10,734.7 um²), but with 10,130 cells to SLVT and the repair after it,
setup stood at -41.0 ps with a TNS of -30.3 ns, and the stall paths at
+28.1 ps, against +4.1 ps, 0 and +178 ps in run ``g2``. A larger SLVT share
on the buffered placement (17.9% now, 28% allowed) is what is left to take
area back.

Slack correlation
-----------------

``scripts/correlate_slack.py`` timed sign-off's worst 20 setup endpoints at
SS and worst 20 hold endpoints at FF of each mode again on the flow's SPEF
(runs/slack_correlation_1_3.rst). With the SPEF read before the SDC and
sign-off's Liberty files, all 80 agree to 0.0 ps. With the platform's Liberty
files the 40 function endpoints agree to 0.0 ps, and in shift 37 of the 40
have no check, since the platform's clock gates pass no rising edge with
``scan_en`` at 1; the script fails on that, as it should.
