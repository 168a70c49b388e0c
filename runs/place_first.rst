First placement of the full slot
================================

The flat netlist of commit 0e57dda went through the own stages from
floorplan to detailed placement (``make place``, flow of commit 7f1d6d0,
eight threads). The outline came out at 171.5 x 131.8 um (1.3:1) from
10,393 um2 of scanned cells and 1,404 um2 of banks at 55.4%. The banks sit
flush with the north and south core edges, which leaves a channel of
43.4 um at mid-height instead of the 20 um of the plan, because the cells
are 55% over the plan's estimate and the core is taller.

.. code-block:: none

   floorplan: cells 10392.8 um2, macros 1404.5 um2, core 167.184 x 127.440 um
   scan swap: 8688 flops swapped, 37 clock gate test enables joined to scan_en
   scan stitch: chain 0, core_clk, 1219 registers ... chain 7, apb_clk, 150 registers
   global_place: worst slack max -1025.93
   resize:       worst slack max -17.19 (after repair_timing)

The worst endpoints were the SE pins of the scan flops. Timing-driven
placement and repair_design had strung the 8,900 scan_en loads on a chain of
buffers 23 deep (694 buffers), each peeling off about 15 loads:

.. code-block:: none

   14   19.10   23.42   32.45  768.35 v load_slew32641/Y (BUFx12f_ASAP7_75t_L)
   14   18.84   22.79   34.56  802.92 v load_slew32639/Y (BUFx12f_ASAP7_75t_L)
   ...
   u_vrf.slice_block[1].entry_block[0].r_register[10]$_DFF_P_/SE  -26.57 (VIOLATED)

repair_timing upsized the chain to within 27 ps, and the record on the
scan_en tree (place_scan_enable) follows the fix. The worst function path
ran from ``u_reduce.scalar_value`` to ``u_reduce.ap_write_data`` through
fourteen AND3 gates, the ripple carry of the rounding increment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS at SS, func
     - -31.6 / -21,455 ps
   * - Stall register to 147 of 197 clock gate enables
     - +279.5 ps
   * - Step register to 136 lane registers
     - +526.8 ps
   * - Utilization (cells, taps, banks)
     - 57.1%
   * - Cells, SLVT share
     - 81,000, 1.0%
   * - Run time, synthesis to report
     - 13.5 min (global placement 235 s, repair 284 s)

Not checked here: hold, which waits for the clock tree, and routing
congestion, which waits for global routing.
