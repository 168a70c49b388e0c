.. Written by scripts/correlate_slack.py --spef-first --signoff-liberty on the build and sign-off run of run release_1_4.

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

=====================================================  =====  ======  ==============  ==========  ==========
Endpoint                                               Mode   Corner  Sign-off slack  Flow slack  Difference
=====================================================  =====  ======  ==============  ==========  ==========
``lane_block[0].u_lane.right1_s1[16]$_DFF_P_/D``       func   SS      17.7            17.7        0.0
``lane_block[1].u_lane.high0_s2[25]$_DFF_P_/D``        func   SS      18.6            18.6        0.0
``lane_block[1].u_lane.high0_s2[23]$_DFF_P_/D``        func   SS      20.2            20.2        0.0
``lane_block[0].u_lane.right0_s1[16]$_DFF_P_/D``       func   SS      20.4            20.4        0.0
``lane_block[3].u_lane.low1_s2[25]$_DFF_P_/D``         func   SS      21.4            21.4        0.0
``lane_block[3].u_lane.low1_s2[21]$_DFF_P_/D``         func   SS      21.5            21.5        0.0
``lane_block[3].u_lane.high0_s2[22]$_DFF_P_/D``        func   SS      21.6            21.6        0.0
``lane_block[0].u_lane.high0_s2[19]$_DFF_P_/D``        func   SS      21.9            21.9        0.0
``lane_block[1].u_lane.high0_s2[20]$_DFF_P_/D``        func   SS      22.2            22.2        0.0
``lane_block[1].u_lane.high0_s2[19]$_DFF_P_/D``        func   SS      22.4            22.4        0.0
``lane_block[0].u_lane.high3_s2[15]$_DFF_P_/D``        func   SS      22.8            22.8        0.0
``lane_block[1].u_lane.high3_s2[23]$_DFF_P_/D``        func   SS      22.8            22.8        0.0
``lane_block[1].u_lane.right0_s1[9]$_DFF_P_/D``        func   SS      23.0            23.0        0.0
``lane_block[2].u_lane.product_re[26]$_DFF_P_/D``      func   SS      23.0            23.0        0.0
``lane_block[2].u_lane.product_im[34]$_DFF_P_/D``      func   SS      23.0            23.0        0.0
``lane_block[1].u_lane.high0_s2[21]$_DFF_P_/D``        func   SS      23.4            23.4        0.0
``lane_block[3].u_lane.low0_s2[23]$_DFF_P_/D``         func   SS      23.6            23.6        0.0
``lane_block[3].u_lane.high2_s2[20]$_DFF_P_/D``        func   SS      23.7            23.7        0.0
``lane_block[3].u_lane.high0_s2[21]$_DFF_P_/D``        func   SS      24.0            24.0        0.0
``lane_block[1].u_lane.low2_s2[21]$_DFF_P_/D``         func   SS      24.0            24.0        0.0
``u_core_reset_notice_sync.sync_stage1$_DFF_P_/D``     shift  SS      629.5           629.5       0.0
``u_idle_sync.sync_stage1$_DFF_P_/D``                  shift  SS      722.1           722.1       0.0
``u_apb_reset_notice_sync.sync_stage1$_DFF_P_/D``      shift  SS      722.4           722.4       0.0
``u_enable_sync.sync_stage1$_DFF_P_/D``                shift  SS      728.3           728.3       0.0
``u_apb_regs.u_count_sync.sync_stage1[15]$_DFF_P_/D``  shift  SS      757.8           757.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[23]$_DFF_P_/D``  shift  SS      758.8           758.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[7]$_DFF_P_/D``   shift  SS      759.0           759.0       0.0
``u_apb_regs.u_count_sync.sync_stage1[2]$_DFF_P_/D``   shift  SS      801.4           801.4       0.0
``u_apb_regs.u_count_sync.sync_stage1[1]$_DFF_P_/D``   shift  SS      803.1           803.1       0.0
``u_apb_regs.u_count_sync.sync_stage1[3]$_DFF_P_/D``   shift  SS      803.1           803.1       0.0
``u_apb_regs.u_count_sync.sync_stage1[4]$_DFF_P_/D``   shift  SS      803.3           803.3       0.0
``u_apb_regs.u_count_sync.sync_stage1[13]$_DFF_P_/D``  shift  SS      803.3           803.3       0.0
``u_apb_regs.u_count_sync.sync_stage1[11]$_DFF_P_/D``  shift  SS      803.8           803.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[8]$_DFF_P_/D``   shift  SS      804.1           804.1       0.0
``u_apb_regs.u_count_sync.sync_stage1[5]$_DFF_P_/D``   shift  SS      804.2           804.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[16]$_DFF_P_/D``  shift  SS      804.2           804.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[19]$_DFF_P_/D``  shift  SS      805.6           805.6       0.0
``u_apb_regs.u_count_sync.sync_stage1[22]$_DFF_P_/D``  shift  SS      805.8           805.8       0.0
``u_apb_regs.u_count_sync.sync_stage1[0]$_DFF_P_/D``   shift  SS      806.2           806.2       0.0
``u_apb_regs.u_count_sync.sync_stage1[18]$_DFF_P_/D``  shift  SS      806.2           806.2       0.0
=====================================================  =====  ======  ==============  ==========  ==========

Worst 20 hold endpoints at FF
-----------------------------

=================================================  =====  ======  ==============  ==========  ==========
Endpoint                                           Mode   Corner  Sign-off slack  Flow slack  Difference
=================================================  =====  ======  ==============  ==========  ==========
``u_bank_ctrl.port[3].write_data1[18]$_DFF_P_/D``  func   FF      11.0            11.0        0.0
``u_bank_ctrl.port[2].write_data1[13]$_DFF_P_/D``  func   FF      11.3            11.3        0.0
``u_bank_ctrl.port[2].write_data1[14]$_DFF_P_/D``  func   FF      11.4            11.4        0.0
``u_bank_ctrl.port[2].write_data1[0]$_DFF_P_/D``   func   FF      11.5            11.5        0.0
``u_scalar.normalize1_window[13]$_DFF_P_/D``       func   FF      11.7            11.7        0.0
``lane_block[1].u_lane.product1_s3[2]$_DFF_P_/D``  func   FF      11.9            11.9        0.0
``u_bank_ctrl.port[2].write_data1[15]$_DFF_P_/D``  func   FF      11.9            11.9        0.0
``u_bank_ctrl.port[2].write_data1[1]$_DFF_P_/D``   func   FF      12.1            12.1        0.0
``lane_block[2].u_lane.low3_s2[0]$_DFF_P_/SI``     func   FF      12.1            12.1        0.0
``lane_block[2].u_lane.product0_s3[6]$_DFF_P_/D``  func   FF      12.2            12.2        0.0
``u_bank_ctrl.port[2].write_data1[2]$_DFF_P_/D``   func   FF      12.4            12.4        0.0
``u_bank_ctrl.port[1].write_data1[31]$_DFF_P_/D``  func   FF      12.4            12.4        0.0
``u_bank_ctrl.port[2].write_data1[20]$_DFF_P_/D``  func   FF      12.5            12.5        0.0
``u_bank_ctrl.port[2].write_data1[17]$_DFF_P_/D``  func   FF      12.5            12.5        0.0
``u_bank_ctrl.port[2].write_data1[3]$_DFF_P_/D``   func   FF      12.5            12.5        0.0
``lane_block[2].u_lane.product2_s3[2]$_DFF_P_/D``  func   FF      12.8            12.8        0.0
``u_bank_ctrl.port[3].write_data1[15]$_DFF_P_/D``  func   FF      12.8            12.8        0.0
``lane_block[3].u_lane.product0_s3[2]$_DFF_P_/D``  func   FF      13.0            13.0        0.0
``lane_block[3].u_lane.product0_s3[7]$_DFF_P_/D``  func   FF      13.0            13.0        0.0
``lane_block[2].u_lane.low0_s2[4]$_DFF_P_/SI``     func   FF      13.0            13.0        0.0
``u_bank_ctrl.port[3].write_data1[18]$_DFF_P_/D``  shift  FF      11.0            11.0        0.0
``u_bank_ctrl.port[2].write_data1[13]$_DFF_P_/D``  shift  FF      11.3            11.3        0.0
``u_bank_ctrl.port[2].write_data1[14]$_DFF_P_/D``  shift  FF      11.4            11.4        0.0
``u_bank_ctrl.port[2].write_data1[0]$_DFF_P_/D``   shift  FF      11.5            11.5        0.0
``u_scalar.normalize1_window[13]$_DFF_P_/D``       shift  FF      11.7            11.7        0.0
``lane_block[1].u_lane.product1_s3[2]$_DFF_P_/D``  shift  FF      11.9            11.9        0.0
``u_bank_ctrl.port[2].write_data1[15]$_DFF_P_/D``  shift  FF      11.9            11.9        0.0
``u_bank_ctrl.port[2].write_data1[1]$_DFF_P_/D``   shift  FF      12.1            12.1        0.0
``lane_block[2].u_lane.low3_s2[0]$_DFF_P_/SI``     shift  FF      12.1            12.1        0.0
``lane_block[2].u_lane.product0_s3[6]$_DFF_P_/D``  shift  FF      12.2            12.2        0.0
``u_bank_ctrl.port[2].write_data1[2]$_DFF_P_/D``   shift  FF      12.4            12.4        0.0
``u_bank_ctrl.port[1].write_data1[31]$_DFF_P_/D``  shift  FF      12.4            12.4        0.0
``u_bank_ctrl.port[2].write_data1[20]$_DFF_P_/D``  shift  FF      12.5            12.5        0.0
``u_bank_ctrl.port[2].write_data1[17]$_DFF_P_/D``  shift  FF      12.5            12.5        0.0
``u_bank_ctrl.port[2].write_data1[3]$_DFF_P_/D``   shift  FF      12.5            12.5        0.0
``lane_block[2].u_lane.product2_s3[2]$_DFF_P_/D``  shift  FF      12.8            12.8        0.0
``u_bank_ctrl.port[3].write_data1[15]$_DFF_P_/D``  shift  FF      12.8            12.8        0.0
``lane_block[3].u_lane.product0_s3[2]$_DFF_P_/D``  shift  FF      13.0            13.0        0.0
``lane_block[3].u_lane.product0_s3[7]$_DFF_P_/D``  shift  FF      13.0            13.0        0.0
``lane_block[2].u_lane.low0_s2[4]$_DFF_P_/SI``     shift  FF      13.0            13.0        0.0
=================================================  =====  ======  ==============  ==========  ==========

The flow's own worst 20 endpoints outside those lists
-----------------------------------------------------

The flow's own worst endpoints are all in the lists above.

Constraints as loaded
---------------------

Port budgets count from the register that the SDC's ``at_mean_arrival`` picks when the SDC is read. The last column counts the lines of the flow's ``write_sdc`` that differ from sign-off's ``effective.sdc``.

=====  ======  ========  =============================================  =============================================  =================
Mode   Corner  Clock     Sign-off reference pin                         Flow reference pin                             Lines that differ
=====  ======  ========  =============================================  =============================================  =================
func   FF      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``      ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``      0
func   FF      core_clk  ``u_stream_in.skid[0].data[106]$_DFF_P_/CLK``  ``u_stream_in.skid[0].data[106]$_DFF_P_/CLK``  0
func   SS      apb_clk   ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``    ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``    0
func   SS      core_clk  ``u_seq.count[1]$_DFF_P_/CLK``                 ``u_seq.count[1]$_DFF_P_/CLK``                 0
shift  FF      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``      ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``      0
shift  FF      core_clk  ``u_stream_in.skid[0].data[106]$_DFF_P_/CLK``  ``u_stream_in.skid[0].data[106]$_DFF_P_/CLK``  0
shift  SS      apb_clk   ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``    ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``    0
shift  SS      core_clk  ``u_seq.count[1]$_DFF_P_/CLK``                 ``u_seq.count[1]$_DFF_P_/CLK``                 0
=====  ======  ========  =============================================  =============================================  =================

The flow's session of the first mode and corner read:

* read build/mmse_slot_compact/final/6_final.odb, SDC constraints/func.sdc as mode func, corner FF (16 Liberty files), SPEF build/mmse_slot_compact/final/6_final.spef read before and after the SDC, clocks propagated
* clock reconvergence pessimism removal on, same_pin
* Found 1168 unannotated drivers.
* Found 0 partially unannotated drivers.
