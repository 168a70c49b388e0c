.. Written by scripts/correlate_slack.py --spef-first --signoff-liberty on the build and sign-off run of run release_1_3.

Slack correlation of mmse_slot_1g2
==================================

Sign-off's run in ``build/signoff/mmse_slot_1g2`` is compared with the flow's timer on ``build/mmse_slot/final/6_final.odb`` and ``build/mmse_slot/final/6_final.spef``, one session for each mode and corner. Slack is in ps, and the difference is the flow's slack less sign-off's.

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
``u_vrf.slice_block[0].entry_block[1].p_register[6]$_DFF_P_/D``   func   SS      10.6            10.6        0.0
``u_vrf.slice_block[2].entry_block[1].x_register[26]$_DFF_P_/D``  func   SS      12.4            12.4        0.0
``u_vrf.slice_block[0].entry_block[1].p_register[2]$_DFF_P_/D``   func   SS      12.6            12.6        0.0
``u_vrf.slice_block[0].entry_block[1].p_register[16]$_DFF_P_/D``  func   SS      12.9            12.9        0.0
``u_vrf.slice_block[2].entry_block[0].x_register[26]$_DFF_P_/D``  func   SS      13.1            13.1        0.0
``u_vrf.slice_block[0].entry_block[1].p_register[4]$_DFF_P_/D``   func   SS      13.2            13.2        0.0
``u_vrf.slice_block[2].entry_block[2].x_register[26]$_DFF_P_/D``  func   SS      13.3            13.3        0.0
``lane_block[2].u_lane.right1_s1[13]$_DFF_P_/D``                  func   SS      13.6            13.6        0.0
``lane_block[1].u_lane.right1_s1[7]$_DFF_P_/D``                   func   SS      13.7            13.7        0.0
``lane_block[3].u_lane.low1_s2[22]$_DFF_P_/D``                    func   SS      14.0            14.0        0.0
``lane_block[0].u_lane.right1_s1[1]$_SDFF_PN0_/D``                func   SS      14.0            14.0        0.0
``u_vrf.slice_block[2].entry_block[3].x_register[26]$_DFF_P_/D``  func   SS      14.0            14.0        0.0
``u_vrf.slice_block[0].entry_block[1].p_register[15]$_DFF_P_/D``  func   SS      14.2            14.2        0.0
``lane_block[0].u_lane.right1_s1[7]$_DFF_P_/D``                   func   SS      14.2            14.2        0.0
``u_vrf.slice_block[2].entry_block[3].x_register[25]$_DFF_P_/D``  func   SS      14.4            14.4        0.0
``u_vrf.slice_block[2].entry_block[1].x_register[25]$_DFF_P_/D``  func   SS      14.4            14.4        0.0
``u_vrf.slice_block[2].entry_block[2].x_register[25]$_DFF_P_/D``  func   SS      14.4            14.4        0.0
``u_vrf.slice_block[0].entry_block[1].p_register[9]$_DFF_P_/D``   func   SS      14.5            14.5        0.0
``u_vrf.slice_block[2].entry_block[0].x_register[25]$_DFF_P_/D``  func   SS      14.7            14.7        0.0
``lane_block[2].u_lane.right1_s1[9]$_DFF_P_/D``                   func   SS      15.0            15.0        0.0
``u_core_reset_notice_sync.sync_stage1$_DFF_P_/D``                shift  SS      619.6           619.6       0.0
``u_idle_sync.sync_stage1$_DFF_P_/D``                             shift  SS      651.5           651.5       0.0
``u_apb_reset_notice_sync.sync_stage1$_DFF_P_/D``                 shift  SS      658.6           658.6       0.0
``u_apb_regs.u_count_sync.sync_stage1[23]$_DFF_P_/D``             shift  SS      681.4           681.4       0.0
``u_apb_regs.u_count_sync.sync_stage1[15]$_DFF_P_/D``             shift  SS      684.5           684.5       0.0
``u_apb_regs.u_count_sync.sync_stage1[7]$_DFF_P_/D``              shift  SS      686.7           686.7       0.0
``u_enable_sync.sync_stage1$_DFF_P_/D``                           shift  SS      716.2           716.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[1]$_DFF_P_/D``              shift  SS      716.7           716.7       0.0
``u_apb_regs.u_count_sync.sync_stage1[16]$_DFF_P_/D``             shift  SS      723.3           723.3       0.0
``u_apb_regs.u_count_sync.sync_stage1[13]$_DFF_P_/D``             shift  SS      726.2           726.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[14]$_DFF_P_/D``             shift  SS      726.5           726.5       0.0
``u_apb_regs.u_count_sync.sync_stage1[8]$_DFF_P_/D``              shift  SS      727.8           727.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[3]$_DFF_P_/D``              shift  SS      728.0           728.0       0.0
``u_apb_regs.u_count_sync.sync_stage1[17]$_DFF_P_/D``             shift  SS      728.4           728.4       0.0
``u_apb_regs.u_count_sync.sync_stage1[11]$_DFF_P_/D``             shift  SS      728.6           728.6       0.0
``u_apb_regs.u_count_sync.sync_stage1[12]$_DFF_P_/D``             shift  SS      728.8           728.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[0]$_DFF_P_/D``              shift  SS      728.8           728.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[5]$_DFF_P_/D``              shift  SS      728.9           728.9       0.0
``u_apb_regs.u_count_sync.sync_stage1[19]$_DFF_P_/D``             shift  SS      729.4           729.4       0.0
``u_apb_regs.u_count_sync.sync_stage1[6]$_DFF_P_/D``              shift  SS      729.5           729.5       0.0
================================================================  =====  ======  ==============  ==========  ==========

Worst 20 hold endpoints at FF
-----------------------------

==================================================  =====  ======  ==============  ==========  ==========
Endpoint                                            Mode   Corner  Sign-off slack  Flow slack  Difference
==================================================  =====  ======  ==============  ==========  ==========
``lane_block[2].u_lane.product1_s3[8]$_DFF_P_/D``   func   FF      10.2            10.2        0.0
``lane_block[2].u_lane.product0_s3[6]$_DFF_P_/D``   func   FF      10.4            10.4        0.0
``u_seq.copy_data[136]$_SDFF_PP0_/SI``              func   FF      10.5            10.5        0.0
``lane_block[2].u_lane.product0_s3[4]$_DFF_P_/D``   func   FF      10.6            10.6        0.0
``lane_block[2].u_lane.product2_s3[9]$_DFF_P_/D``   func   FF      10.7            10.7        0.0
``lane_block[2].u_lane.product2_s3[3]$_DFF_P_/D``   func   FF      11.0            11.0        0.0
``lane_block[2].u_lane.product2_s3[6]$_DFF_P_/D``   func   FF      11.2            11.2        0.0
``lane_block[3].u_lane.product0_s3[6]$_DFF_P_/D``   func   FF      11.6            11.6        0.0
``lane_block[0].u_lane.init_s1$_SDFF_PP0_/SI``      func   FF      11.6            11.6        0.0
``lane_block[2].u_lane.product0_s3[2]$_DFF_P_/D``   func   FF      12.0            12.0        0.0
``lane_block[2].u_lane.product0_s3[3]$_DFF_P_/D``   func   FF      12.0            12.0        0.0
``lane_block[2].u_lane.product1_s3[10]$_DFF_P_/D``  func   FF      12.1            12.1        0.0
``lane_block[2].u_lane.product0_s3[1]$_DFF_P_/D``   func   FF      12.2            12.2        0.0
``u_bank_ctrl.port[3].write_data1[28]$_DFF_P_/SI``  func   FF      12.2            12.2        0.0
``u_scalar.multiply3_zero$_DFF_P_/D``               func   FF      12.3            12.3        0.0
``lane_block[2].u_lane.product2_s3[4]$_DFF_P_/D``   func   FF      12.5            12.5        0.0
``lane_block[2].u_lane.product0_s3[0]$_DFF_P_/D``   func   FF      12.5            12.5        0.0
``u_bank_ctrl.u_bank3.u_ram/wd_in[12]``             func   FF      12.6            12.6        0.0
``lane_block[3].u_lane.shift_s3[4]$_DFF_P_/D``      func   FF      12.6            12.6        0.0
``u_scalar.normalize2_mantissa[13]$_DFF_P_/SI``     func   FF      12.7            12.7        0.0
``lane_block[2].u_lane.product1_s3[8]$_DFF_P_/D``   shift  FF      10.2            10.2        0.0
``lane_block[2].u_lane.product0_s3[6]$_DFF_P_/D``   shift  FF      10.4            10.4        0.0
``u_seq.copy_data[136]$_SDFF_PP0_/SI``              shift  FF      10.5            10.5        0.0
``lane_block[2].u_lane.product0_s3[4]$_DFF_P_/D``   shift  FF      10.6            10.6        0.0
``lane_block[2].u_lane.product2_s3[9]$_DFF_P_/D``   shift  FF      10.7            10.7        0.0
``lane_block[2].u_lane.product2_s3[3]$_DFF_P_/D``   shift  FF      11.0            11.0        0.0
``lane_block[2].u_lane.product2_s3[6]$_DFF_P_/D``   shift  FF      11.2            11.2        0.0
``lane_block[3].u_lane.product0_s3[6]$_DFF_P_/D``   shift  FF      11.6            11.6        0.0
``lane_block[0].u_lane.init_s1$_SDFF_PP0_/SI``      shift  FF      11.6            11.6        0.0
``lane_block[2].u_lane.product0_s3[2]$_DFF_P_/D``   shift  FF      12.0            12.0        0.0
``lane_block[2].u_lane.product0_s3[3]$_DFF_P_/D``   shift  FF      12.0            12.0        0.0
``lane_block[2].u_lane.product1_s3[10]$_DFF_P_/D``  shift  FF      12.1            12.1        0.0
``lane_block[2].u_lane.product0_s3[1]$_DFF_P_/D``   shift  FF      12.2            12.2        0.0
``u_bank_ctrl.port[3].write_data1[28]$_DFF_P_/SI``  shift  FF      12.2            12.2        0.0
``u_scalar.multiply3_zero$_DFF_P_/D``               shift  FF      12.3            12.3        0.0
``lane_block[2].u_lane.product2_s3[4]$_DFF_P_/D``   shift  FF      12.5            12.5        0.0
``lane_block[2].u_lane.product0_s3[0]$_DFF_P_/D``   shift  FF      12.5            12.5        0.0
``u_bank_ctrl.u_bank3.u_ram/wd_in[12]``             shift  FF      12.6            12.6        0.0
``lane_block[3].u_lane.shift_s3[4]$_DFF_P_/D``      shift  FF      12.6            12.6        0.0
``u_scalar.normalize2_mantissa[13]$_DFF_P_/SI``     shift  FF      12.7            12.7        0.0
==================================================  =====  ======  ==============  ==========  ==========

The flow's own worst 20 endpoints outside those lists
-----------------------------------------------------

The flow's own worst endpoints are all in the lists above.

Constraints as loaded
---------------------

Port budgets count from the register that the SDC's ``at_mean_arrival`` picks when the SDC is read. The last column counts the lines of the flow's ``write_sdc`` that differ from sign-off's ``effective.sdc``.

=====  ======  ========  ==================================================================  ==================================================================  =================
Mode   Corner  Clock     Sign-off reference pin                                              Flow reference pin                                                  Lines that differ
=====  ======  ========  ==================================================================  ==================================================================  =================
func   FF      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           0
func   FF      core_clk  ``u_vrf.slice_block[3].entry_block[2].p_register[26]$_DFF_P_/CLK``  ``u_vrf.slice_block[3].entry_block[2].p_register[26]$_DFF_P_/CLK``  0
func   SS      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           0
func   SS      core_clk  ``lane_block[0].u_lane.delta_i_s5[5]$_DFF_P_/CLK``                  ``lane_block[0].u_lane.delta_i_s5[5]$_DFF_P_/CLK``                  0
shift  FF      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           0
shift  FF      core_clk  ``u_vrf.slice_block[3].entry_block[2].p_register[26]$_DFF_P_/CLK``  ``u_vrf.slice_block[3].entry_block[2].p_register[26]$_DFF_P_/CLK``  0
shift  SS      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``                           0
shift  SS      core_clk  ``lane_block[0].u_lane.delta_i_s5[5]$_DFF_P_/CLK``                  ``lane_block[0].u_lane.delta_i_s5[5]$_DFF_P_/CLK``                  0
=====  ======  ========  ==================================================================  ==================================================================  =================

The flow's session of the first mode and corner read:

* read build/mmse_slot/final/6_final.odb, SDC constraints/func.sdc as mode func, corner FF (16 Liberty files), SPEF build/mmse_slot/final/6_final.spef read before and after the SDC, clocks propagated
* clock reconvergence pessimism removal on, same_pin
* Found 1191 unannotated drivers.
* Found 0 partially unannotated drivers.
