Second pass from placement to GDS
=================================

The current placed netlist (run ``place_main``) went through the clock
tree, global and detailed route, the ECO stage and the final stage with
``make`` in a build folder of its own, on the flow of commit 1e6bc17. It
differs from the first pass in three ways. The repair stages after the tree
lift the case analysis on scan_en and make it a false path, so the scan
paths into SI pins are timed and repaired. Hold keeps a 15 ps margin in the
tree and global-route repair, against 10 ps before. The power mesh above
M6 has a 10.8 um pitch (runs/signoff_first_layout.rst). A run of the same
placement with the 21.6 um mesh (``pass2``) was stopped in detailed route.

Clock tree and routing
----------------------

.. code-block:: none

   [INFO RSZ-0032] Inserted 8660 hold buffers.
   M2              381378        192140           50.38%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: 5_route.odb, 4078 s

With the SI paths timed, hold repair at the tree took 8,660 buffers, about
one for each scan flop whose chain neighbour sits in the next row. They add
less than 1% to the cell area. Global route left no overflow, and detailed
route ended with no violation after 68 minutes on ten threads (peak 27.7 GB).

Figures
-------

=============  ===============  ==============  =============  ============  =========
Stage          Setup WNS (ps)   Setup TNS (ps)  Hold WNS (ps)  Shift hold    Cells
=============  ===============  ==============  =============  ============  =========
cts            -4.9             -140.4          12.3           16.0          91,083
global route   -1.7             -21.0           14.9           16.1          91,651
detail route   +3.2             0.0             7.1            15.2          91,651
=============  ===============  ==============  =============  ============  =========

Setup is at SS and hold at FF, both in func, as the flow reads them. The
ECO stage found no setup or hold miss. The cell area after routing is
11,755.8 um² without taps and fill.

Sign-off
--------

``signoff run`` whole (version 1.6d, 12 threads, 42 minutes) on this layout
gave SIGNOFF FAIL. Sixteen checks passed outright, and most of the others
failed only on rows of signoff/pending that no longer fail, which are now
removed. Two stay open:

.. code-block:: none

   fail slew/func/TT: 95.008 ps (at most 60), u_stream_out.copy_ready$_SDFF_PP1_/CLK; 4 of 8961 pins over
   fail registers: 167 of 9032 registers' next states differ from the RTL: u_seq.bank_read_addr[0], ...

=============================  =======================================
Figure                         Value
=============================  =======================================
Setup, func, SS                +3.196 ps
Hold, func and shift, FF       +7.135 ps
Setup, shift, SS               +732.4 ps
Port register skew, SS         26.1 ps (at most 45.5)
IR drop                        VDD 1.19%, VSS 1.16%
Power, workload at TT          58.3 mW
Router and DRC violations      0 (DRC on 51 of 252 windows)
Utilization                    62.2%
=============================  =======================================

The run recorded its figures in runs/signoff.csv. The ``rtl`` check is
described in runs/signoff_rtl_proof.rst.

Clock pin slew
--------------

The four pins over the limit (u_stream_out.copy_ready, u_seq.stall,
u_bank_ctrl.second_full and u_bank_ctrl.previous_unstalled) sit directly on
``clknet_2_2_0_core_clk_regs``, an upper-level net of the tree for the
ungated registers. Its BUFx12f stands at (75, 110) and the four registers at
y = 66 um, 45 to 90 um away, which gives 93 to 101 ps at SS. The banks'
clock pins read 61 to 79 ps at TT, which the check does not count against
the limit.

A scripted ECO on the routed database gave each group of such pins a BUFx4
of its own (four buffers for ten pins, six of them in the ingest at 61 ps)
and routed the changed nets again. The router redid pin access over the
whole block, reported 697 violations after its first pass, mostly M2
spacing, and stopped 35 minutes in:

.. code-block:: none

   [ERROR DRT-1231] Pin u_vrf.slice_block\[3\].entry_block\[2\].ap_register\[32\]$_DFF_P_/SI does not have access point

That pin's net was not touched. The ECO was taken out of the committed
stage, and the fix belongs in the clock tree stage, where far sinks can get
a buffer before routing. The hold margin of +7.1 ps was also at one of these
registers (u_bank_ctrl.previous_unstalled/SI), so a later clock there needs
a hold check.

Own checks
----------

The project's own checks of ``make signoff`` ran on the final database,
SPEF and netlist of this run, each script on its own, and all passed: the
floorplan check (62.2% placed, 1.302:1), the Vt check (SLVT 2.62%), the
gating check (98.96% of flops behind 197 gates), the stall and broadcast
paths in func and shift at SS and FF, the clock tree read-out, the scan
shift (eight chains, 8,961 flops, 256 bits each) and the four-state
simulation. The floorplan check first failed at 96.3%, because it counted
the filler cells of the final database; it now leaves fill and decap out.

.. code-block:: none

   stall setup func SS 0.158 ns
   broadcast hold func FF 0.058 ns
   clock core_clk func SS insertion 245.2 to 388.4 ps, mean 306.1 ps, skew 99.4 ps over 8819 sinks
   scan_shift: PASS, 8 chains shift 256 bits each
