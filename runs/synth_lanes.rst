Trial synthesis at four and two lanes
=====================================

The complete RTL (commit 0e57dda) was synthesized with ``flow/synth.sh 4``
and ``flow/synth.sh 2``, with the settings of the flow: flat, LVT only, SS
libraries, ABC mapping against 600 ps, Booth multipliers and Yosys clock
gating. Timing is at SS with the func constraints and ideal clocks. The
area includes the four banks (1,376 um2).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Flops behind clock gates
     - Area (um2)
     - Worst slack (ps)
   * - 4
     - 79,397
     - 8,689
     - 98.9%
     - 11,136
     - +21.0
   * - 2
     - 52,554
     - 7,357
     - 98.7%
     - 8,015
     - +0.4

A hierarchical run at LANES = 4 (``SYNTH_HIERARCHICAL=1``, 79,829 cells)
gives the share of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Lanes (4)
     - 53,393
     - 6,152
   * - VRF
     - 8,362
     - 1,204
   * - Reduction tree
     - 3,533
     - 438
   * - Scalar unit with reciprocal
     - 6,291
     - 757
   * - Stream in
     - 2,330
     - 395
   * - Stream out
     - 2,677
     - 389
   * - Sequencer
     - 971
     - 135
   * - Bank control, APB block, counts, synchronizers
     - 2,272
     - 347
   * - Banks (4 fakeram7_256x32)
     -
     - 1,376

LANES = 4 is kept. Two lanes come nearer the estimate of 50,000 cells, but
the matrix pass then takes 128 cycles of issue and each of the four short
lane passes 8, about 80 cycles more per CG iteration. The solver's own
bench (``scripts/unit_core.sh 2``, at commit 0e57dda) measured 754 cycles
between four-iteration CG retirements at LANES = 2, bit-exact, against the
limit of 600 and 454 at LANES = 4. Four lanes stay within the planned size of
100,000 cells, so the throughput limit decides the lane count.

Each lane is 13,300 cells, twice its share in the plan, the VRF is 8,400
against 5,500 and the scalar unit 6,300 against 5,000. The lane alone meets
the period at SS in LVT with 31 ps to spare (``scripts/unit_timing.sh
mmse_lane LANES=4 INDEX=0``), so the three-stage complex multiply holds
without SLVT before placement.

The stall register (``u_seq.stall``) reaches its worst endpoint, the banks'
chip enables, with 388 ps to spare, and the step register reaches every
lane's operand register with 703 ps, both before wires. Not checked here:
hold and wires. In the LANES = 2 solver bench the latency run missed the
specification's bound for CG counts 7 and 8 (1,545 cycles against 1,500 at
count 8); the bound is written for four lanes.
