The scan_en tree
================

scan_en reaches 8,900 SE pins of the scan flops and 200 clock gates. In the
first placement (place_first) repair_design buffered it for slew alone, as a
chain 23 buffers deep, and its SE paths were the worst in the design. Then
the func constraints began to hold scan_en low by case analysis (commit
947fa59). Repair skips a constant net, so the next run left all 9,162 loads
on the port buffer, which check_floorplan reports:

.. code-block:: none

   FAIL scan_enable: 9162 SE pins, 0 not driven from scan_en, tree of 0 levels
        with at most 9162 loads a net (64 allowed)

The tester switches scan_en between shift and capture, so the net needs a
tree whatever sign-off times. The placement stages therefore lift the case
analysis on scan_en after reading the SDC. Lifted without a bound, scan_en
also timed against the apb_clk registers of chain 7 as an ordinary path
between asynchronous clocks, which repair could not meet (-565 ps at the end
of repair), and the function paths lost from it. With the bound of one core
period that the crossings have, that went away.

The second question was the shape of the tree. Repair for slew alone builds
chains. A fanout limit of 20 during placement repair makes it cluster the
loads by location into a tree. All runs below used the same netlist (commit
df3394f with the lane changes that followed it in the working tree) and
report func as sign-off times it, with scan_en held.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_en in the flow
     - Fanout limit
     - scan_en tree
     - WNS / TNS (ps)
   * - place_held
     - held low
     - none
     - none, 9,162 loads
     - -2.2 / -14
   * - place_free_a
     - free, no bound
     - none
     - chain
     - -29.2 / -8,032
   * - place_free_b
     - free, no bound
     - 20
     - tree
     - -43.4 / -5,085
   * - place_bound_c
     - free, 909 ps bound
     - none
     - 18 levels, up to 91 loads
     - -27.3 / -5,499
   * - place_bound_d
     - free, 909 ps bound
     - 20
     - 9 levels, up to 20 loads
     - -5.1 / -44

The flow keeps place_bound_d: the case analysis lifted, the 909 ps bound, and
a fanout limit of 20 in global placement and repair. Its repair took 97 s
against 247 s for place_bound_c, on four threads each. check_floorplan now fails a scan_en tree
with more than 64 loads on one net.

Not settled here: the scan_en slew at sign-off, which is not timed there
because both modes hold it.
