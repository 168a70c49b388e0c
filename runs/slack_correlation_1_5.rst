.. Written by scripts/correlate_slack.py --spef-first --signoff-liberty on the build and sign-off run of run release_1_5.

Slack correlation of mmse_slot_compact
======================================

Sign-off's run in ``build/signoff/mmse_slot_compact`` is compared with the flow's timer on ``build/mmse_slot_compact/final/6_final.odb`` and ``build/mmse_slot_compact/final/6_final.spef``, one session for each mode and corner. Slack is in ps, and the difference is the flow's slack less sign-off's.

Summary
-------

=====  =====  ======  =========  =================  ===============  ==================  ===============
Check  Mode   Corner  Endpoints  Timed by the flow  Mean difference  Largest difference  Most optimistic
=====  =====  ======  =========  =================  ===============  ==================  ===============
setup  func   SS      20         20                 0.0              0.0                 0.0
setup  shift  SS      20         20                 0.0              0.0                 0.0
hold   func   FF      20         20                 0.0              0.0                 0.0
hold   shift  FF      20         20                 0.0              0.0                 0.0
setup  all    SS      40         40                 0.0              0.0                 0.0
hold   all    FF      40         40                 0.0              0.0                 0.0
=====  =====  ======  =========  =================  ===============  ==================  ===============

Worst 20 setup endpoints at SS
------------------------------

================================================================  =====  ======  ==============  ==========  ==========
Endpoint                                                          Mode   Corner  Sign-off slack  Flow slack  Difference
================================================================  =====  ======  ==============  ==========  ==========
``lane_block[1].u_lane.right0_s1[8]$_DFF_P_/D``                   func   SS      13.0            13.0        0.0
``lane_block[1].u_lane.right0_s1[13]$_DFF_P_/D``                  func   SS      16.5            16.5        0.0
``lane_block[1].u_lane.right0_s1[11]$_DFF_P_/D``                  func   SS      16.7            16.7        0.0
``lane_block[1].u_lane.right0_s1[12]$_DFF_P_/D``                  func   SS      16.9            16.9        0.0
``lane_block[0].u_lane.right0_s1[7]$_DFF_P_/D``                   func   SS      17.1            17.1        0.0
``lane_block[1].u_lane.right0_s1[3]$_DFF_P_/D``                   func   SS      17.9            17.9        0.0
``lane_block[1].u_lane.right0_s1[4]$_DFF_P_/D``                   func   SS      18.6            18.6        0.0
``lane_block[1].u_lane.right0_s1[2]$_DFF_P_/D``                   func   SS      18.7            18.7        0.0
``lane_block[1].u_lane.right0_s1[15]$_DFF_P_/D``                  func   SS      19.0            19.0        0.0
``lane_block[3].u_lane.low0_s2[24]$_DFF_P_/D``                    func   SS      19.4            19.4        0.0
``lane_block[3].u_lane.high1_s2[20]$_DFF_P_/D``                   func   SS      19.6            19.6        0.0
``lane_block[1].u_lane.product_re[28]$_DFF_P_/D``                 func   SS      19.7            19.7        0.0
``lane_block[1].u_lane.right0_s1[0]$_SDFF_PN0_/D``                func   SS      19.9            19.9        0.0
``lane_block[2].u_lane.right0_s1[5]$_DFF_P_/D``                   func   SS      20.0            20.0        0.0
``lane_block[1].u_lane.right0_s1[16]$_DFF_P_/D``                  func   SS      20.4            20.4        0.0
``lane_block[1].u_lane.right0_s1[9]$_DFF_P_/D``                   func   SS      21.1            21.1        0.0
``lane_block[2].u_lane.right0_s1[8]$_DFF_P_/D``                   func   SS      21.4            21.4        0.0
``u_vrf.slice_block[0].entry_block[3].p_register[25]$_DFF_P_/D``  func   SS      21.9            21.9        0.0
``lane_block[3].u_lane.high1_s2[24]$_DFF_P_/D``                   func   SS      22.1            22.1        0.0
``lane_block[2].u_lane.right0_s1[1]$_SDFF_PN0_/D``                func   SS      22.2            22.2        0.0
``u_core_reset_notice_sync.sync_stage1$_DFF_P_/D``                shift  SS      425.3           425.3       0.0
``u_idle_sync.sync_stage1$_DFF_P_/D``                             shift  SS      658.2           658.2       0.0
``u_enable_sync.sync_stage1$_DFF_P_/D``                           shift  SS      761.0           761.0       0.0
``u_count_clear_sync.sync_stage1$_DFF_P_/D``                      shift  SS      787.7           787.7       0.0
``u_apb_regs.u_count_sync.sync_stage1[4]$_DFF_P_/D``              shift  SS      795.5           795.5       0.0
``u_core_reset_sync.sync_stage1$_DFF_P_/D``                       shift  SS      798.3           798.3       0.0
``u_apb_regs.u_count_sync.sync_stage1[10]$_DFF_P_/D``             shift  SS      803.9           803.9       0.0
``u_apb_regs.u_count_sync.sync_stage1[22]$_DFF_P_/D``             shift  SS      804.0           804.0       0.0
``u_apb_regs.u_count_sync.sync_stage1[11]$_DFF_P_/D``             shift  SS      804.8           804.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[13]$_DFF_P_/D``             shift  SS      804.9           804.9       0.0
``u_apb_regs.u_count_sync.sync_stage1[19]$_DFF_P_/D``             shift  SS      805.0           805.0       0.0
``u_apb_regs.u_count_sync.sync_stage1[14]$_DFF_P_/D``             shift  SS      805.1           805.1       0.0
``u_apb_regs.u_count_sync.sync_stage1[18]$_DFF_P_/D``             shift  SS      805.1           805.1       0.0
``u_apb_regs.u_count_sync.sync_stage1[23]$_DFF_P_/D``             shift  SS      805.2           805.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[15]$_DFF_P_/D``             shift  SS      805.3           805.3       0.0
``u_apb_regs.u_count_sync.sync_stage1[8]$_DFF_P_/D``              shift  SS      805.4           805.4       0.0
``u_apb_regs.u_count_sync.sync_stage1[12]$_DFF_P_/D``             shift  SS      806.2           806.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[9]$_DFF_P_/D``              shift  SS      806.5           806.5       0.0
``u_apb_regs.u_count_sync.sync_stage1[21]$_DFF_P_/D``             shift  SS      806.8           806.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[20]$_DFF_P_/D``             shift  SS      806.9           806.9       0.0
================================================================  =====  ======  ==============  ==========  ==========

Worst 20 hold endpoints at FF
-----------------------------

=================================================================  =====  ======  ==============  ==========  ==========
Endpoint                                                           Mode   Corner  Sign-off slack  Flow slack  Difference
=================================================================  =====  ======  ==============  ==========  ==========
``u_seq.copy_data[110]$_SDFF_PP0_/SI``                             func   FF      11.1            11.1        0.0
``u_saturation_count.sent[0]$_SDFF_PP0_/SI``                       func   FF      11.2            11.2        0.0
``u_retired_count.sent[1]$_SDFF_PP0_/SI``                          func   FF      11.4            11.4        0.0
``lane_block[1].u_lane.product3_s3[2]$_DFF_P_/D``                  func   FF      11.5            11.5        0.0
``lane_block[1].u_lane.product1_s3[7]$_DFF_P_/D``                  func   FF      11.8            11.8        0.0
``lane_block[1].u_lane.product3_s3[6]$_DFF_P_/D``                  func   FF      12.0            12.0        0.0
``lane_block[1].u_lane.product3_s3[1]$_DFF_P_/D``                  func   FF      12.4            12.4        0.0
``lane_block[1].u_lane.product2_s3[7]$_DFF_P_/D``                  func   FF      12.5            12.5        0.0
``lane_block[1].u_lane.product1_s3[4]$_DFF_P_/D``                  func   FF      12.6            12.6        0.0
``lane_block[0].u_lane.right0_s1[8]$_DFF_P_/SI``                   func   FF      12.9            12.9        0.0
``lane_block[3].u_lane.high3_s2[15]$_DFF_P_/SI``                   func   FF      13.1            13.1        0.0
``u_vrf.slice_block[3].entry_block[1].p_register[29]$_DFF_P_/SI``  func   FF      13.1            13.1        0.0
``lane_block[1].u_lane.high0_s2[12]$_DFF_P_/SI``                   func   FF      13.2            13.2        0.0
``u_stream_in.buffer[1].data[34]$_DFF_P_/SI``                      func   FF      13.3            13.3        0.0
``lane_block[1].u_lane.product0_s3[0]$_DFF_P_/SI``                 func   FF      13.3            13.3        0.0
``u_scalar.recip.newton3_seed[0]$_DFF_P_/D``                       func   FF      13.4            13.4        0.0
``lane_block[1].u_lane.entry_s3[1]$_DFF_P_/D``                     func   FF      13.6            13.6        0.0
``u_scalar.recip.newton3_tag[2]$_DFF_P_/D``                        func   FF      13.7            13.7        0.0
``u_stream_out.spare_data[29]$_DFF_P_/D``                          func   FF      13.8            13.8        0.0
``u_scalar.recip.newton3_seed[4]$_DFF_P_/D``                       func   FF      13.9            13.9        0.0
``u_seq.copy_data[110]$_SDFF_PP0_/SI``                             shift  FF      11.1            11.1        0.0
``u_saturation_count.sent[0]$_SDFF_PP0_/SI``                       shift  FF      11.2            11.2        0.0
``u_retired_count.sent[1]$_SDFF_PP0_/SI``                          shift  FF      11.4            11.4        0.0
``lane_block[1].u_lane.product3_s3[2]$_DFF_P_/D``                  shift  FF      11.5            11.5        0.0
``lane_block[1].u_lane.product1_s3[7]$_DFF_P_/D``                  shift  FF      11.8            11.8        0.0
``lane_block[1].u_lane.product3_s3[6]$_DFF_P_/D``                  shift  FF      12.0            12.0        0.0
``lane_block[1].u_lane.product3_s3[1]$_DFF_P_/D``                  shift  FF      12.4            12.4        0.0
``lane_block[1].u_lane.product2_s3[7]$_DFF_P_/D``                  shift  FF      12.5            12.5        0.0
``lane_block[1].u_lane.product1_s3[4]$_DFF_P_/D``                  shift  FF      12.6            12.6        0.0
``lane_block[0].u_lane.right0_s1[8]$_DFF_P_/SI``                   shift  FF      12.9            12.9        0.0
``lane_block[3].u_lane.high3_s2[15]$_DFF_P_/SI``                   shift  FF      13.1            13.1        0.0
``u_vrf.slice_block[3].entry_block[1].p_register[29]$_DFF_P_/SI``  shift  FF      13.1            13.1        0.0
``lane_block[1].u_lane.high0_s2[12]$_DFF_P_/SI``                   shift  FF      13.2            13.2        0.0
``u_stream_in.buffer[1].data[34]$_DFF_P_/SI``                      shift  FF      13.3            13.3        0.0
``lane_block[1].u_lane.product0_s3[0]$_DFF_P_/SI``                 shift  FF      13.3            13.3        0.0
``u_scalar.recip.newton3_seed[0]$_DFF_P_/D``                       shift  FF      13.4            13.4        0.0
``lane_block[1].u_lane.entry_s3[1]$_DFF_P_/D``                     shift  FF      13.6            13.6        0.0
``u_scalar.recip.newton3_tag[2]$_DFF_P_/D``                        shift  FF      13.7            13.7        0.0
``u_stream_out.spare_data[29]$_DFF_P_/D``                          shift  FF      13.8            13.8        0.0
``u_scalar.recip.newton3_seed[4]$_DFF_P_/D``                       shift  FF      13.9            13.9        0.0
=================================================================  =====  ======  ==============  ==========  ==========

The flow's own worst 20 endpoints outside those lists
-----------------------------------------------------

The flow's own worst endpoints are all in the lists above.

Constraints as loaded
---------------------

Port budgets count from the register that the SDC's ``at_mean_arrival`` picks when the SDC is read. The last column counts the lines of the flow's ``write_sdc`` that differ from sign-off's ``effective.sdc``.

=====  ======  ========  =================================================================  =================================================================  =================
Mode   Corner  Clock     Sign-off reference pin                                             Flow reference pin                                                 Lines that differ
=====  ======  ========  =================================================================  =================================================================  =================
func   FF      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          0
func   FF      core_clk  ``lane_block[0].u_lane.product2_s3[27]$_DFF_P_/CLK``               ``lane_block[0].u_lane.product2_s3[27]$_DFF_P_/CLK``               0
func   SS      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          0
func   SS      core_clk  ``u_vrf.slice_block[1].entry_block[2].p_register[5]$_DFF_P_/CLK``  ``u_vrf.slice_block[1].entry_block[2].p_register[5]$_DFF_P_/CLK``  0
shift  FF      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          0
shift  FF      core_clk  ``lane_block[0].u_lane.product2_s3[27]$_DFF_P_/CLK``               ``lane_block[0].u_lane.product2_s3[27]$_DFF_P_/CLK``               0
shift  SS      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          0
shift  SS      core_clk  ``u_vrf.slice_block[1].entry_block[2].p_register[5]$_DFF_P_/CLK``  ``u_vrf.slice_block[1].entry_block[2].p_register[5]$_DFF_P_/CLK``  0
=====  ======  ========  =================================================================  =================================================================  =================

The flow's session of the first mode and corner read:

* read build/mmse_slot_compact/final/6_final.odb, SDC constraints/func.sdc as mode func, corner FF (16 Liberty files), SPEF build/mmse_slot_compact/final/6_final.spef read before and after the SDC, clocks propagated
* clock reconvergence pessimism removal on, same_pin
* Found 1163 unannotated drivers.
* Found 0 partially unannotated drivers.
