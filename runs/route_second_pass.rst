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
