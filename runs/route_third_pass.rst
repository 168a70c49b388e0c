Third pass: clock tree with far registers buffered
==================================================

The placement of the second pass (runs/route_second_pass.rst) went through
the flow again from the clock tree, with the change of commit 5d701d2: after
the tree is built, registers whose clock slew exceeds 60 ps at SS in the
placement estimate get a BUFx4 beside them, one for each group within
20 um on one net, ahead of timing repair. Everything else was unchanged.
The run is ``pass4``, on twelve threads.

.. code-block:: none

   cts: u_seq.stall$_SDFF_PP0_/CLK slew 89.8 ps on clknet_2_2_0_core_clk_regs
   cts: u_stream_out.copy_ready$_SDFF_PP1_/CLK slew 94.8 ps on clknet_2_2_0_core_clk_regs
   cts: clknet_far19157 takes 2 clock pins off clknet_2_2_0_core_clk_regs
   [INFO RSZ-0032] Inserted 8672 hold buffers.

The estimate found exactly the four registers that sign-off had flagged,
and three buffers took them. Global route left no overflow (M2 50.4%), and
detailed route ended with no violation after 58 minutes (peak 27.6 GB). The
ECO stage found nothing to fix.

=============  ===============  ==============  =============  ============  =========
Stage          Setup WNS (ps)   Setup TNS (ps)  Hold WNS (ps)  Shift hold    Cells
=============  ===============  ==============  =============  ============  =========
cts            -4.9             -140.4          12.3           16.0          91,098
global route   -2.2             -28.8           14.9           16.1          91,670
detail route   +4.9             0.0             9.0            15.4          91,670
=============  ===============  ==============  =============  ============  =========

Setup is at SS and hold at FF, both in func, as the flow reads them.

Own checks
----------

``make signoff``'s own checks ran on this final database and all passed:
floorplan (62.3% placed), SLVT 2.75%, 98.96% of flops gated, the stall and
broadcast paths in both modes at SS and FF, the clock tree read-out, the
scan shift of all eight chains and the four-state simulation.

.. code-block:: none

   stall setup func SS 0.124 ns
   stall hold func FF 0.124 ns
   broadcast setup func SS 0.449 ns
   broadcast hold func FF 0.059 ns

Sign-off
--------

``signoff run`` whole (14 threads, 42 minutes, figures recorded in
runs/signoff.csv) passed 26 checks. It ended SIGNOFF FAIL only because the
pending row for ``clocks`` no longer failed, and that row is now removed.
``rtl`` stays open with the same 167 registers as before, since the
synthesized netlist is the same (runs/signoff_rtl_proof.rst).

.. code-block:: none

   fail pending/*: nothing fails under the pending row mmse_slot:clocks: remove the row
   SIGNOFF FAIL mmse_slot (not signed off): 26 passed; failed: clocks; open: rtl

=============================  =======================================
Figure                         Value
=============================  =======================================
Setup, func, SS                +4.852 ps
Hold, func and shift, FF       +8.967 ps
Setup, shift, SS               +731.9 ps
Clock pin slew, TT             57.7 ps (at most 60)
Port register skew, SS         25.9 ps (at most 45.5)
core_clk skew, SS              120.6 ps, mean insertion 306.6 ps
IR drop                        VDD 1.19%, VSS 1.16%
Power, workload at TT          58.3 mW
Router and DRC violations      0 (DRC on 51 of 252 windows)
Utilization                    62.3%
=============================  =======================================

The clock slew now meets its limit by 2.3 ps, and the register skew rose
from 93.7 to 120.6 ps, both because the three new buffers stand at the end
of long wires. Balancing them against the rest of the tree is left for the
next pass.
