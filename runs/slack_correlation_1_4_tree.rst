.. Written by scripts/correlate_slack.py --signoff-liberty, without --spef, on the tree stage's database of run release_1_4 and its sign-off run.

Slack correlation of mmse_slot_compact after the tree
=====================================================

Sign-off's run in ``build/signoff/mmse_slot_compact`` is compared with the flow's timer on ``build/mmse_slot_compact/cts/4_cts.odb`` and the placement estimate, one session for each mode and corner. Slack is in ps, and the difference is the flow's slack less sign-off's.

Summary
-------

=====  =====  ======  =========  =================  ===============  ==================  ===============
Check  Mode   Corner  Endpoints  Timed by the flow  Mean difference  Largest difference  Most optimistic
=====  =====  ======  =========  =================  ===============  ==================  ===============
setup  func   SS      20         20                 -0.4             -7.5                +6.7
setup  shift  SS      20         20                 -3.3             -17.3               +0.3
hold   func   FF      20         20                 +4.8             +17.5               +17.5
hold   shift  FF      20         20                 +4.8             +17.5               +17.5
setup  all    SS      40         40                 -1.8             -17.3               +6.7
hold   all    FF      40         40                 +4.8             +17.5               +17.5
=====  =====  ======  =========  =================  ===============  ==================  ===============

Worst 20 setup endpoints at SS
------------------------------

=====================================================  =====  ======  ==============  ==========  ==========
Endpoint                                               Mode   Corner  Sign-off slack  Flow slack  Difference
=====================================================  =====  ======  ==============  ==========  ==========
``lane_block[0].u_lane.right1_s1[16]$_DFF_P_/D``       func   SS      17.7            21.4        +3.6
``lane_block[1].u_lane.high0_s2[25]$_DFF_P_/D``        func   SS      18.6            20.1        +1.6
``lane_block[1].u_lane.high0_s2[23]$_DFF_P_/D``        func   SS      20.2            18.4        -1.8
``lane_block[0].u_lane.right0_s1[16]$_DFF_P_/D``       func   SS      20.4            19.2        -1.2
``lane_block[3].u_lane.low1_s2[25]$_DFF_P_/D``         func   SS      21.4            14.0        -7.4
``lane_block[3].u_lane.low1_s2[21]$_DFF_P_/D``         func   SS      21.5            19.9        -1.6
``lane_block[3].u_lane.high0_s2[22]$_DFF_P_/D``        func   SS      21.6            22.8        +1.2
``lane_block[0].u_lane.high0_s2[19]$_DFF_P_/D``        func   SS      21.9            22.0        +0.0
``lane_block[1].u_lane.high0_s2[20]$_DFF_P_/D``        func   SS      22.2            18.3        -3.9
``lane_block[1].u_lane.high0_s2[19]$_DFF_P_/D``        func   SS      22.4            29.0        +6.7
``lane_block[0].u_lane.high3_s2[15]$_DFF_P_/D``        func   SS      22.8            28.4        +5.6
``lane_block[1].u_lane.high3_s2[23]$_DFF_P_/D``        func   SS      22.8            25.9        +3.1
``lane_block[1].u_lane.right0_s1[9]$_DFF_P_/D``        func   SS      23.0            22.8        -0.1
``lane_block[2].u_lane.product_re[26]$_DFF_P_/D``      func   SS      23.0            28.6        +5.6
``lane_block[2].u_lane.product_im[34]$_DFF_P_/D``      func   SS      23.0            22.1        -0.9
``lane_block[1].u_lane.high0_s2[21]$_DFF_P_/D``        func   SS      23.4            20.4        -2.9
``lane_block[3].u_lane.low0_s2[23]$_DFF_P_/D``         func   SS      23.6            16.1        -7.5
``lane_block[3].u_lane.high2_s2[20]$_DFF_P_/D``        func   SS      23.7            20.2        -3.5
``lane_block[3].u_lane.high0_s2[21]$_DFF_P_/D``        func   SS      24.0            19.9        -4.2
``lane_block[1].u_lane.low2_s2[21]$_DFF_P_/D``         func   SS      24.0            24.7        +0.7
``u_core_reset_notice_sync.sync_stage1$_DFF_P_/D``     shift  SS      629.5           612.2       -17.3
``u_idle_sync.sync_stage1$_DFF_P_/D``                  shift  SS      722.1           705.1       -17.0
``u_apb_reset_notice_sync.sync_stage1$_DFF_P_/D``      shift  SS      722.4           721.8       -0.7
``u_enable_sync.sync_stage1$_DFF_P_/D``                shift  SS      728.3           715.7       -12.5
``u_apb_regs.u_count_sync.sync_stage1[15]$_DFF_P_/D``  shift  SS      757.8           756.0       -1.8
``u_apb_regs.u_count_sync.sync_stage1[23]$_DFF_P_/D``  shift  SS      758.8           758.7       -0.0
``u_apb_regs.u_count_sync.sync_stage1[7]$_DFF_P_/D``   shift  SS      759.0           759.0       -0.1
``u_apb_regs.u_count_sync.sync_stage1[2]$_DFF_P_/D``   shift  SS      801.4           800.1       -1.4
``u_apb_regs.u_count_sync.sync_stage1[1]$_DFF_P_/D``   shift  SS      803.1           800.5       -2.6
``u_apb_regs.u_count_sync.sync_stage1[3]$_DFF_P_/D``   shift  SS      803.1           802.3       -0.8
``u_apb_regs.u_count_sync.sync_stage1[4]$_DFF_P_/D``   shift  SS      803.3           801.6       -1.7
``u_apb_regs.u_count_sync.sync_stage1[13]$_DFF_P_/D``  shift  SS      803.3           803.6       +0.3
``u_apb_regs.u_count_sync.sync_stage1[11]$_DFF_P_/D``  shift  SS      803.8           802.8       -1.0
``u_apb_regs.u_count_sync.sync_stage1[8]$_DFF_P_/D``   shift  SS      804.1           802.7       -1.4
``u_apb_regs.u_count_sync.sync_stage1[5]$_DFF_P_/D``   shift  SS      804.2           802.0       -2.2
``u_apb_regs.u_count_sync.sync_stage1[16]$_DFF_P_/D``  shift  SS      804.2           803.1       -1.1
``u_apb_regs.u_count_sync.sync_stage1[19]$_DFF_P_/D``  shift  SS      805.6           804.5       -1.1
``u_apb_regs.u_count_sync.sync_stage1[22]$_DFF_P_/D``  shift  SS      805.8           805.4       -0.4
``u_apb_regs.u_count_sync.sync_stage1[0]$_DFF_P_/D``   shift  SS      806.2           803.9       -2.3
``u_apb_regs.u_count_sync.sync_stage1[18]$_DFF_P_/D``  shift  SS      806.2           805.4       -0.8
=====================================================  =====  ======  ==============  ==========  ==========

Worst 20 hold endpoints at FF
-----------------------------

=================================================  =====  ======  ==============  ==========  ==========
Endpoint                                           Mode   Corner  Sign-off slack  Flow slack  Difference
=================================================  =====  ======  ==============  ==========  ==========
``u_bank_ctrl.port[3].write_data1[18]$_DFF_P_/D``  func   FF      11.0            12.8        +1.8
``u_bank_ctrl.port[2].write_data1[13]$_DFF_P_/D``  func   FF      11.3            16.3        +5.0
``u_bank_ctrl.port[2].write_data1[14]$_DFF_P_/D``  func   FF      11.4            16.9        +5.5
``u_bank_ctrl.port[2].write_data1[0]$_DFF_P_/D``   func   FF      11.5            16.5        +5.0
``u_scalar.normalize1_window[13]$_DFF_P_/D``       func   FF      11.7            16.5        +4.8
``lane_block[1].u_lane.product1_s3[2]$_DFF_P_/D``  func   FF      11.9            14.0        +2.1
``u_bank_ctrl.port[2].write_data1[15]$_DFF_P_/D``  func   FF      11.9            18.7        +6.8
``u_bank_ctrl.port[2].write_data1[1]$_DFF_P_/D``   func   FF      12.1            16.7        +4.6
``lane_block[2].u_lane.low3_s2[0]$_DFF_P_/SI``     func   FF      12.1            29.6        +17.5
``lane_block[2].u_lane.product0_s3[6]$_DFF_P_/D``  func   FF      12.2            16.2        +4.0
``u_bank_ctrl.port[2].write_data1[2]$_DFF_P_/D``   func   FF      12.4            17.1        +4.7
``u_bank_ctrl.port[1].write_data1[31]$_DFF_P_/D``  func   FF      12.4            14.7        +2.2
``u_bank_ctrl.port[2].write_data1[20]$_DFF_P_/D``  func   FF      12.5            18.6        +6.1
``u_bank_ctrl.port[2].write_data1[17]$_DFF_P_/D``  func   FF      12.5            17.7        +5.2
``u_bank_ctrl.port[2].write_data1[3]$_DFF_P_/D``   func   FF      12.5            17.1        +4.5
``lane_block[2].u_lane.product2_s3[2]$_DFF_P_/D``  func   FF      12.8            16.6        +3.8
``u_bank_ctrl.port[3].write_data1[15]$_DFF_P_/D``  func   FF      12.8            14.0        +1.2
``lane_block[3].u_lane.product0_s3[2]$_DFF_P_/D``  func   FF      13.0            17.0        +4.0
``lane_block[3].u_lane.product0_s3[7]$_DFF_P_/D``  func   FF      13.0            19.1        +6.1
``lane_block[2].u_lane.low0_s2[4]$_DFF_P_/SI``     func   FF      13.0            14.8        +1.8
``u_bank_ctrl.port[3].write_data1[18]$_DFF_P_/D``  shift  FF      11.0            12.8        +1.8
``u_bank_ctrl.port[2].write_data1[13]$_DFF_P_/D``  shift  FF      11.3            16.3        +5.0
``u_bank_ctrl.port[2].write_data1[14]$_DFF_P_/D``  shift  FF      11.4            16.9        +5.5
``u_bank_ctrl.port[2].write_data1[0]$_DFF_P_/D``   shift  FF      11.5            16.5        +5.0
``u_scalar.normalize1_window[13]$_DFF_P_/D``       shift  FF      11.7            16.5        +4.8
``lane_block[1].u_lane.product1_s3[2]$_DFF_P_/D``  shift  FF      11.9            14.0        +2.1
``u_bank_ctrl.port[2].write_data1[15]$_DFF_P_/D``  shift  FF      11.9            18.7        +6.8
``u_bank_ctrl.port[2].write_data1[1]$_DFF_P_/D``   shift  FF      12.1            16.7        +4.6
``lane_block[2].u_lane.low3_s2[0]$_DFF_P_/SI``     shift  FF      12.1            29.6        +17.5
``lane_block[2].u_lane.product0_s3[6]$_DFF_P_/D``  shift  FF      12.2            16.2        +4.0
``u_bank_ctrl.port[2].write_data1[2]$_DFF_P_/D``   shift  FF      12.4            17.1        +4.7
``u_bank_ctrl.port[1].write_data1[31]$_DFF_P_/D``  shift  FF      12.4            14.7        +2.2
``u_bank_ctrl.port[2].write_data1[20]$_DFF_P_/D``  shift  FF      12.5            18.6        +6.1
``u_bank_ctrl.port[2].write_data1[17]$_DFF_P_/D``  shift  FF      12.5            17.7        +5.2
``u_bank_ctrl.port[2].write_data1[3]$_DFF_P_/D``   shift  FF      12.5            17.1        +4.5
``lane_block[2].u_lane.product2_s3[2]$_DFF_P_/D``  shift  FF      12.8            16.6        +3.8
``u_bank_ctrl.port[3].write_data1[15]$_DFF_P_/D``  shift  FF      12.8            14.0        +1.2
``lane_block[3].u_lane.product0_s3[2]$_DFF_P_/D``  shift  FF      13.0            17.0        +4.0
``lane_block[3].u_lane.product0_s3[7]$_DFF_P_/D``  shift  FF      13.0            19.1        +6.1
``lane_block[2].u_lane.low0_s2[4]$_DFF_P_/SI``     shift  FF      13.0            14.8        +1.8
=================================================  =====  ======  ==============  ==========  ==========

The flow's own worst 20 endpoints outside those lists
-----------------------------------------------------

================================================================  =====  ======  =====  ==============  ==========  ==========
Endpoint                                                          Mode   Corner  Check  Sign-off slack  Flow slack  Difference
================================================================  =====  ======  =====  ==============  ==========  ==========
``lane_block[0].u_lane.right1_s1[7]$_DFF_P_/SI``                  func   FF      hold   24.6            10.7        -13.9
``u_stream_in.skid[0].data[100]$_DFF_P_/D``                       func   FF      hold   29.0            10.7        -18.2
``u_stream_in.skid[0].data[63]$_DFF_P_/D``                        func   FF      hold   20.1            11.1        -9.0
``u_stream_in.skid[0].data[62]$_DFF_P_/D``                        func   FF      hold   20.1            11.2        -9.0
``u_stream_in.skid[1].data[93]$_DFF_P_/D``                        func   FF      hold   29.5            11.4        -18.1
``u_stream_in.skid[1].data[94]$_DFF_P_/D``                        func   FF      hold   29.8            11.6        -18.3
``u_stream_in.skid[1].data[1]$_DFF_P_/D``                         func   FF      hold   27.8            11.8        -16.1
``u_stream_in.skid[1].data[2]$_DFF_P_/D``                         func   FF      hold   27.9            11.8        -16.1
``u_stream_in.skid[1].data[95]$_DFF_P_/D``                        func   FF      hold   20.3            11.9        -8.4
``u_stream_in.skid[0].data[60]$_DFF_P_/D``                        func   FF      hold   21.3            12.0        -9.3
``u_stream_in.skid[0].data[42]$_DFF_P_/D``                        func   FF      hold   22.1            12.1        -10.0
``u_stream_in.skid[0].data[48]$_DFF_P_/D``                        func   FF      hold   22.7            12.2        -10.5
``u_stream_in.skid[1].data[3]$_DFF_P_/D``                         func   FF      hold   28.6            12.2        -16.4
``u_stream_in.skid[0].data[98]$_DFF_P_/D``                        func   FF      hold   20.7            12.4        -8.4
``u_stream_in.skid[1].data[0]$_DFF_P_/D``                         func   FF      hold   28.3            12.5        -15.8
``u_stream_in.skid[0].data[108]$_DFF_P_/D``                       func   FF      hold   21.9            12.5        -9.4
``u_stream_in.skid[1].data[92]$_DFF_P_/D``                        func   FF      hold   21.4            12.8        -8.6
``lane_block[3].u_lane.right2_s1[0]$_SDFF_PN0_/SI``               func   FF      hold   24.4            13.0        -11.4
``u_bank_ctrl.port[3].write_data1[19]$_DFF_P_/D``                 func   FF      hold   13.4            13.1        -0.3
``lane_block[1].u_lane.low1_s2[22]$_DFF_P_/D``                    func   SS      setup  32.3            11.9        -20.4
``lane_block[3].u_lane.high2_s2[21]$_DFF_P_/D``                   func   SS      setup  33.1            12.6        -20.5
``lane_block[3].u_lane.low2_s2[24]$_DFF_P_/D``                    func   SS      setup  24.6            12.8        -11.8
``lane_block[3].u_lane.low1_s2[26]$_DFF_P_/D``                    func   SS      setup  24.4            13.0        -11.4
``lane_block[0].u_lane.high1_s2[24]$_DFF_P_/D``                   func   SS      setup  32.5            13.1        -19.5
``u_vrf.slice_block[3].entry_block[3].r_register[5]$_DFF_P_/D``   func   SS      setup  36.4            14.9        -21.4
``u_vrf.slice_block[3].entry_block[3].r_register[0]$_DFF_P_/D``   func   SS      setup  37.3            15.2        -22.1
``u_vrf.slice_block[3].entry_block[3].r_register[16]$_DFF_P_/D``  func   SS      setup  40.4            15.5        -24.9
``u_vrf.slice_block[3].entry_block[3].r_register[11]$_DFF_P_/D``  func   SS      setup  30.8            15.7        -15.1
``lane_block[0].u_lane.low2_s2[24]$_DFF_P_/D``                    func   SS      setup  27.8            15.8        -12.0
``lane_block[0].u_lane.high2_s2[22]$_DFF_P_/D``                   func   SS      setup  30.1            15.9        -14.3
``lane_block[1].u_lane.low0_s2[25]$_DFF_P_/D``                    func   SS      setup  31.2            16.0        -15.2
``lane_block[3].u_lane.high2_s2[25]$_DFF_P_/D``                   func   SS      setup  27.0            16.1        -10.9
``u_vrf.slice_block[3].entry_block[3].r_register[2]$_DFF_P_/D``   func   SS      setup  38.2            16.4        -21.7
``u_vrf.slice_block[3].entry_block[2].r_register[5]$_DFF_P_/D``   func   SS      setup  38.2            16.7        -21.5
``u_vrf.slice_block[3].entry_block[2].r_register[0]$_DFF_P_/D``   func   SS      setup  39.4            16.9        -22.5
``lane_block[0].u_lane.low2_s2[26]$_DFF_P_/D``                    func   SS      setup  31.5            17.0        -14.5
``u_vrf.slice_block[3].entry_block[3].r_register[1]$_DFF_P_/D``   func   SS      setup  35.9            17.1        -18.8
``lane_block[0].u_lane.right1_s1[7]$_DFF_P_/SI``                  shift  FF      hold   24.6            10.7        -13.9
``u_stream_in.skid[0].data[100]$_DFF_P_/D``                       shift  FF      hold   29.0            10.7        -18.2
``u_stream_in.skid[0].data[63]$_DFF_P_/D``                        shift  FF      hold   20.1            11.1        -9.0
``u_stream_in.skid[0].data[62]$_DFF_P_/D``                        shift  FF      hold   20.1            11.2        -9.0
``u_stream_in.skid[1].data[93]$_DFF_P_/D``                        shift  FF      hold   29.5            11.4        -18.1
``u_stream_in.skid[1].data[94]$_DFF_P_/D``                        shift  FF      hold   29.8            11.6        -18.3
``u_stream_in.skid[1].data[1]$_DFF_P_/D``                         shift  FF      hold   27.8            11.8        -16.1
``u_stream_in.skid[1].data[2]$_DFF_P_/D``                         shift  FF      hold   27.9            11.8        -16.1
``u_stream_in.skid[1].data[95]$_DFF_P_/D``                        shift  FF      hold   20.3            11.9        -8.4
``u_stream_in.skid[0].data[60]$_DFF_P_/D``                        shift  FF      hold   21.3            12.0        -9.3
``u_stream_in.skid[0].data[42]$_DFF_P_/D``                        shift  FF      hold   22.1            12.1        -10.0
``u_stream_in.skid[0].data[48]$_DFF_P_/D``                        shift  FF      hold   22.7            12.2        -10.5
``u_stream_in.skid[1].data[3]$_DFF_P_/D``                         shift  FF      hold   28.6            12.2        -16.4
``u_stream_in.skid[0].data[98]$_DFF_P_/D``                        shift  FF      hold   20.7            12.4        -8.4
``u_stream_in.skid[1].data[0]$_DFF_P_/D``                         shift  FF      hold   28.3            12.5        -15.8
``u_stream_in.skid[0].data[108]$_DFF_P_/D``                       shift  FF      hold   21.9            12.5        -9.4
``u_stream_in.skid[1].data[92]$_DFF_P_/D``                        shift  FF      hold   21.4            12.8        -8.6
``lane_block[3].u_lane.right2_s1[0]$_SDFF_PN0_/SI``               shift  FF      hold   24.4            13.0        -11.4
``u_bank_ctrl.port[3].write_data1[19]$_DFF_P_/D``                 shift  FF      hold   13.4            13.1        -0.3
``u_apb_regs.u_count_sync.sync_stage1[10]$_DFF_P_/D``             shift  SS      setup  806.5           805.2       -1.3
================================================================  =====  ======  =====  ==============  ==========  ==========

Constraints as loaded
---------------------

Port budgets count from the register that the SDC's ``at_mean_arrival`` picks when the SDC is read. The last column counts the lines of the flow's ``write_sdc`` that differ from sign-off's ``effective.sdc``.

=====  ======  ========  =============================================  =====================================================  =================
Mode   Corner  Clock     Sign-off reference pin                         Flow reference pin                                     Lines that differ
=====  ======  ========  =============================================  =====================================================  =================
func   FF      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``      ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``            766
func   FF      core_clk  ``u_stream_in.skid[0].data[106]$_DFF_P_/CLK``  ``u_stream_in.record[0].count[0]$_DFF_P_/CLK``         766
func   SS      apb_clk   ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``    ``u_apb_regs.irq_enable[0]$_SDFF_PP0_/CLK``            766
func   SS      core_clk  ``u_seq.count[1]$_DFF_P_/CLK``                 ``lane_block[0].u_lane.backward_base[0]$_DFF_P_/CLK``  766
shift  FF      apb_clk   ``u_apb_regs.ctrl_enable$_SDFF_PP1_/CLK``      ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``            764
shift  FF      core_clk  ``u_stream_in.skid[0].data[106]$_DFF_P_/CLK``  ``u_stream_in.record[0].count[0]$_DFF_P_/CLK``         764
shift  SS      apb_clk   ``u_apb_regs.irq_enable[1]$_SDFF_PP0_/CLK``    ``u_apb_regs.irq_enable[0]$_SDFF_PP0_/CLK``            764
shift  SS      core_clk  ``u_seq.count[1]$_DFF_P_/CLK``                 ``lane_block[0].u_lane.backward_base[0]$_DFF_P_/CLK``  764
=====  ======  ========  =============================================  =====================================================  =================

The flow's session of the first mode and corner read:

* read build/mmse_slot_compact/cts/4_cts.odb, SDC constraints/func.sdc as mode func, corner FF (16 Liberty files), placement estimate, clocks propagated
* clock reconvergence pessimism removal on, same_pin
* Found 1168 unannotated drivers.
* Found 0 partially unannotated drivers.
