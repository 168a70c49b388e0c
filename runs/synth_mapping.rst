Synthesis mapping and hierarchy
===============================

The first synthesis of the complete RTL (commit 0e57dda, LANES = 4) was
timed at the SS corner with the func constraints, ideal clocks and no wire
load, so the slacks below are upper bounds for placement. Three settings were
compared: the ORFS speed script for ABC, a delay-targeted ABC mapping, and
flat against kept hierarchy.

The stock speed script maps long adders and the scalar unit's 36-bit
products into carry chains of MAJx2 and AO21 cells. Its worst path ended at
the scalar unit's second Newton product::

    Startpoint: u_scalar.multiply1_row0[7]$_DFF_P_
    Endpoint: u_scalar.multiply2_product[35]$_DFF_P_
                            -258.1   slack (VIOLATED)

The synthesis script now gives ABC its own sequence (``strash; dch; map -D
600`` followed by buffering and sizing against the same target). The target
of 600 ps leaves room for clock-to-output, setup, uncertainty and the 5%
derate, which ABC does not see. On a 36-bit three-input sum alone this
mapping took 613 ps where the speed script took 756 ps, for 6% less area.

With kept hierarchy each unit was mapped alone, with its inputs taken as
arriving at the clock edge. The paths that cross units were then left as
ripple chains, and the worst one ran from the sequencer's operand select
through the VRF read multiplexer into a lane and back to a VRF register::

    Startpoint: lane_block[0].u_lane/kind_s5[3]$_SDFF_PP0_
    Endpoint: u_vrf/slice_block[0].entry_block[0].p_register[25]$_DFF_P_
                            -184.9   slack (VIOLATED)

Flat synthesis closes these paths. It merged 3 of 8,692 flops and none
across lanes, because every lane clocks its registers through its own clock
gates. Registers are named inside their unit before flattening, so that the
stall register is ``u_seq.stall`` and not an alias on a lane port.

.. list-table::
   :header-rows: 1

   * - ABC mapping
     - Hierarchy
     - Worst slack (ps)
     - TNS (ps)
     - Cells
     - Area (um2)
   * - ORFS speed script
     - flat
     - -258.1
     - -439,829
     - 77,355
     - 11,208
   * - map -D 600
     - kept
     - -184.9
     - -229,086
     - 79,829
     - 11,194
   * - map -D 600
     - flat
     - +21.0
     - 0
     - 79,397
     - 11,136

Multipliers are built with Booth encoding (``synth -booth``). The lane alone
(``scripts/unit_timing.sh mmse_lane LANES=4 INDEX=0``, LVT only, SS) gave:

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst slack (ps)
     - Cells
     - Area (um2)
   * - speed script, no Booth
     - -255.5
     - 12,515
     - 1,505
   * - speed script, Booth
     - +25.7
     - 12,941
     - 1,537
   * - map -D 600, Booth (chosen)
     - +31.0
     - 13,256
     - 1,530
   * - ORFS area script, Booth
     - +71.0
     - 19,706
     - 2,130

The area script buys 40 ps on the lane for 52% more cells, which the
placement's repair can buy more cheaply with SLVT, so it was not taken.

Not checked here: hold (the clocks are ideal), wire delay, and the SLVT share
that repair will need. The 1,248 VRF write endpoints within 60 ps of the
period are the first to watch after placement.
