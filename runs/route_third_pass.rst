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
