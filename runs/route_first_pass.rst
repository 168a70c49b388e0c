First pass from placement to GDS
================================

The run took the placed database of the full design (81,000 cells, WNS
-31.6 ps at placement) through the clock tree, global and detailed route,
the ECO stage and the final stage on six threads. Every stage's timing was
read in func and in shift, one mode a session, at SS for setup and FF for
hold. The placement scripts were still changing, so the input was a copy
of their database at that time.

Clock tree
----------

The tree builder inserted 132 delay buffers on core_clk to balance the
gated branches against the 35 ungated registers. The banks joined the
ungated leaf nets after the tree, so they are clocked about 100 ps before
the registers behind the clock gates.

.. code-block:: none

   clock core_clk func SS insertion 194.6 to 366.5 ps, mean 299.6 ps, skew 141.1 ps over 8543 sinks
   clock apb_clk func SS insertion 156.3 to 201.2 ps, mean 175.8 ps, skew 15.4 ps over 150 sinks
   [INFO RSZ-0032] Inserted 2017 hold buffers.

Hold repair at FF took 2,017 buffers (3.5% of the cell area), most of them
on scan paths (SI pins) between neighbouring registers of different
clock gate branches.

Detailed route
--------------

Global route left no overflow with 45% of M2 held back (M2 51%, M3 34%,
M4 24% used). Detailed route took 95 minutes and 22.6 GB, and ended with
no violation after 17,537 in the first iteration. The seven setup misses
left on extracted wires all run from the lane 0 update control
(``lane_block[0].u_lane.kind_s5``) through about 750 ps of logic to the
VRF write registers of slice 0.

ECO
---

The resizer's setup repair fixed the seven endpoints with 19 Vt swaps,
but it also dropped the wires of the 46 nets on the swapped cells:

.. code-block:: none

   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   after repair: 0 _002264_ _004517_ ... net26829

Routing those nets again made the detailed router rebuild every net, as
long as the first route. An LVT cell and its SLVT twin share one layout,
so the ECO now swaps the slowest LVT cell of each failing path itself
(``swapMaster``), which keeps every wire. Four swaps met setup, and no net
was routed again. Hold buffers, which need wires, still go through the
resizer and the router.

Figures
-------

=============  ===============  ==============  =============  ============  =========
Stage          Setup WNS (ps)   Setup TNS (ps)  Hold WNS (ps)  Shift hold    Cells
=============  ===============  ==============  =============  ============  =========
cts            -12.0            -446.5          4.1            8.9           89,676
global route   -8.4             -353.1          9.6            15.5          90,218
detail route   -10.6            -29.7           3.3            15.0          90,218
eco, final     0.2              0.0             1.7            15.0          90,218
=============  ===============  ==============  =============  ============  =========

Setup is at SS and hold at FF, both in func. Shift setup was met by more
than 700 ps at every stage. The cell area after routing is 11,683.8 um²
without taps and fill. On the final database the stall paths meet setup
by 119 ps and the broadcast paths by 446 ps at SS, with hold met at both
corners.

Not checked
-----------

The hold margin at FF is 1.7 ps, inside the few ps by which sign-off's
own extraction can differ. Sign-off itself, DRC and LVS of the GDS, and
the port register skew were not run on this database. In shift, OpenSTA
gives no edge through a clock gate whose SE is held at 1, so the gated
registers are timed in func only.
