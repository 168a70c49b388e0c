Clock gate branches of core_clk
===============================

Release 1.3 reads 77.3 ps of core_clk skew at TT over the registers, and
82.9 ps at SS. The clock tree check on its final database, at SS with the
signed-off parasitics, groups the registers by the clock gate above them:
193 gate groups have their own skew of at most 27.3 ps, while the group
means run from 301.4 ps to 379.9 ps. The skew is therefore set between
gate branches, not inside them.

Cause
-----

The tree builder hangs each gate on its top tree by an estimate of the delay
below the gate. It put the large branches up to 116 ps earlier on the top
tree than the small ones, while the large branches take only about 40 ps
more below their gate. The early end is the large branches (stream egress
FIFO, sequencer copy, scalar multiply, lane partial products), the late end
the small VRF and bank port branches at the leaves of the top tree.
Release 1.3, SS, final parasitics (run ``release_1_3``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Arrival at CLK, ps
     - Gate to registers, ps
     - Register mean, ps
   * - ``u_stream_out.fifo[0].u_entry_gate``
     - 128
     - 191.2
     - 110.2
     - 301.4
   * - ``u_seq.copy_data_gate``
     - 144
     - 199.2
     - 110.0
     - 309.2
   * - ``u_scalar.multiply1_gate``
     - 109
     - 211.3
     - 96.3
     - 307.5
   * - ``lane_block[3].u_lane.partial_gate``
     - 224
     - 199.1
     - 119.7
     - 318.9
   * - ``lane_block[3].u_lane.operand_gate``
     - 116
     - 219.5
     - 107.7
     - 327.2
   * - ``lane_block[2].u_lane.partial_gate``
     - 224
     - 218.3
     - 112.2
     - 330.4
   * - ``lane_block[2].u_lane.operand_gate``
     - 116
     - 237.6
     - 108.1
     - 345.7
   * - ``u_seq.problem_gate``
     - 15
     - 307.2
     - 63.9
     - 371.1
   * - ``u_vrf.slice_block[0].entry_block[2].p_gate``
     - 36
     - 307.0
     - 72.1
     - 379.1
   * - ``u_vrf.slice_block[0].entry_block[1].r_gate``
     - 36
     - 306.8
     - 73.1
     - 379.9

Each lane's operand branch comes 8 to 15 ps after its partial product
branch, which the paths from the operand registers into the partial
products (the worst group at placement in the grade) pay in setup.

Fix in the compact slot
-----------------------

After the builder, each core_clk gate on the top tree whose registers'
mean arrival at SS lies more than 12 ps from the median of all core_clk
registers moves its CLK pin to the top tree net within 60 um whose arrival
makes up the difference (``flow/scripts/cts.tcl``, clock gate branches to
the median). A gate below another gate keeps its clock, and so does a gate
that is the only load of its net. A move that leaves over 40 ps of slew at
the gate, or gains less than 5 ps, is undone. The trials ran on the
placement of run ``c1``, with the register arrivals at SS on the placement
estimate after all tree steps:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register arrivals
     - Setup, hold before repair
   * - ``c1``
     - no gate step
     - 319.9 to 386.6 ps (66.7 ps)
     - -28.8 ps, -61.9 ps
   * - ``c1b``
     - gates to the median, every gate
     - 332.4 to 388.4 ps (56.0 ps)
     - -29.3 ps, -49.3 ps; the repair then crashed
   * - ``c1c``
     - gates to the upper quartile, late gates within 30 um only
     - 336.8 to 408.8 ps (72.0 ps)
     - not run to the repair
   * - ``c1d``, ``release_1_4``
     - gates to the median, gates on the top tree that share their net
     - 332.4 to 388.4 ps (56.0 ps)
     - -28.8 ps, -47.3 ps

Trial ``c1b`` also moved gates that sit below another gate off their upper
gate's clock, and removed the buffers that its moves left without a load,
after which the repair stopped with a segmentation fault. The committed step
leaves both alone. In ``c1c`` the raised target left the ungated registers'
step unable to follow, and the span grew.

Result
------

Sign-off's ``clocks`` on the release builds:

.. list-table::
   :header-rows: 1

   * - Release
     - core_clk skew
     - Mean arrival, SS
     - Setup before the tree's repair
   * - 1.2 and 1.2.1 (run ``release_1_2_1``)
     - 77.3 ps
     - 305.5 ps
     - -86.9 ps (release 1.2's tree stage)
   * - 1.3 (run ``release_1_3``)
     - 77.3 ps
     - 312.2 ps
     - -61.2 ps
   * - 1.4 (run ``release_1_4``)
     - 54.1 ps
     - 302.9 ps
     - -28.8 ps

By branch at SS on the compact's final parasitics, ``check_clock_tree.tcl``
reads 193 gate groups with group means from 311.9 ps (lane 3's partial
products, 224 registers) to 362.3 ps (lane 1's control, 18 registers), and
at most 40.4 ps inside one group (the ingest buffer 3, whose port registers
the tree's port step moves). Both end branches lay within the step's 12 ps
band on the placement estimate and were left where the builder put them, so
the routed tree misses the 50 ps aimed at by 4.1 ps. A band of 8 ps, or a
second pass of the step on the global route's parasitics, is what would be
tried next.
