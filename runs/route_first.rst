First routing of the slot
=========================

The first clock tree and routing run took a placed database of the RTL of
commit 0e57dda, made with the placement stages as first committed in 7f1d6d0,
through the stages of commit b3a6d98 (``flow/scripts/cts.tcl``,
``global_route.tcl`` and ``detail_route.tcl``) on six threads. It was a
development run in its own build folder, not a run of ``make``, and its scan_en
tree predates the bounded buffering of be45242.

Global routing reached no overflow on any layer, with M2 at 51% and M3 at 34%
of their resources after 45% of M2 was held back:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              383139        194405           50.74%             0 /  0 /  0
   Total          2995678        641234           21.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 501931 um

Detailed routing took 1 h 29 min and ended clean in the router's view
(``[INFO DRT-0199] Number of violations = 0``, 5,564 at the first pass).
Timing after extraction, each mode in a session of its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - clock tree, after repair
     - func
     - -12.0
     - -446.5
     - +8.8
   * - detailed route
     - func
     - -10.6
     - -29.7
     - +3.3
   * - detailed route
     - shift
     - +723.0
     - 0
     - +15.0

The run left 90,218 cells (11,684 um²); the tree and repair added about 10,300
cells to the placed 79,900. The remaining setup misses are lane paths of the
kind that placement already showed within 20 ps of the period.

The first try of the ECO stage stopped with ``eco: some nets are not routed``.
Its final form swaps four cells to SLVT without rerouting, and the run then met
setup by 0.2 ps and hold by 1.7 ps (runs/route_first_pass.rst and the rows
route_eco and route_final of runs/runs.csv). Not run on this database: any check
of ``signoff``, DRC and LVS of the GDS.
