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
