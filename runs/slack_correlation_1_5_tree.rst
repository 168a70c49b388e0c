.. Written by scripts/correlate_slack.py --signoff-liberty, without --spef, on the tree stage's database of run release_1_5 and its sign-off run.

Slack correlation of mmse_slot_compact after the tree
=====================================================

Sign-off's run in ``build/signoff/mmse_slot_compact`` is compared with the flow's timer on ``build/mmse_slot_compact/cts/4_cts.odb`` and the placement estimate, one session for each mode and corner. Slack is in ps, and the difference is the flow's slack less sign-off's.

Summary
-------

=====  =====  ======  =========  =================  ===============  ==================  ===============
Check  Mode   Corner  Endpoints  Timed by the flow  Mean difference  Largest difference  Most optimistic
=====  =====  ======  =========  =================  ===============  ==================  ===============
setup  func   SS      20         20                 +3.4             +17.1               +17.1
setup  shift  SS      20         20                 -1.7             -12.1               +1.3
hold   func   FF      20         20                 +4.5             +9.7                +9.7
hold   shift  FF      20         20                 +4.5             +9.7                +9.7
setup  all    SS      40         40                 +0.8             +17.1               +17.1
hold   all    FF      40         40                 +4.5             +9.7                +9.7
=====  =====  ======  =========  =================  ===============  ==================  ===============

Worst 20 setup endpoints at SS
------------------------------

================================================================  =====  ======  ==============  ==========  ==========
Endpoint                                                          Mode   Corner  Sign-off slack  Flow slack  Difference
================================================================  =====  ======  ==============  ==========  ==========
``lane_block[1].u_lane.right0_s1[8]$_DFF_P_/D``                   func   SS      13.0            13.0        -0.1
``lane_block[1].u_lane.right0_s1[13]$_DFF_P_/D``                  func   SS      16.5            19.3        +2.9
``lane_block[1].u_lane.right0_s1[11]$_DFF_P_/D``                  func   SS      16.7            20.1        +3.5
``lane_block[1].u_lane.right0_s1[12]$_DFF_P_/D``                  func   SS      16.9            20.0        +3.1
``lane_block[0].u_lane.right0_s1[7]$_DFF_P_/D``                   func   SS      17.1            23.6        +6.5
``lane_block[1].u_lane.right0_s1[3]$_DFF_P_/D``                   func   SS      17.9            19.5        +1.6
``lane_block[1].u_lane.right0_s1[4]$_DFF_P_/D``                   func   SS      18.6            19.0        +0.4
``lane_block[1].u_lane.right0_s1[2]$_DFF_P_/D``                   func   SS      18.7            21.0        +2.3
``lane_block[1].u_lane.right0_s1[15]$_DFF_P_/D``                  func   SS      19.0            26.4        +7.5
``lane_block[3].u_lane.low0_s2[24]$_DFF_P_/D``                    func   SS      19.4            20.3        +0.9
``lane_block[3].u_lane.high1_s2[20]$_DFF_P_/D``                   func   SS      19.6            31.3        +11.7
``lane_block[1].u_lane.product_re[28]$_DFF_P_/D``                 func   SS      19.7            35.9        +16.2
``lane_block[1].u_lane.right0_s1[0]$_SDFF_PN0_/D``                func   SS      19.9            23.2        +3.4
``lane_block[2].u_lane.right0_s1[5]$_DFF_P_/D``                   func   SS      20.0            15.3        -4.8
``lane_block[1].u_lane.right0_s1[16]$_DFF_P_/D``                  func   SS      20.4            6.2         -14.2
``lane_block[1].u_lane.right0_s1[9]$_DFF_P_/D``                   func   SS      21.1            21.2        +0.1
``lane_block[2].u_lane.right0_s1[8]$_DFF_P_/D``                   func   SS      21.4            18.5        -2.9
``u_vrf.slice_block[0].entry_block[3].p_register[25]$_DFF_P_/D``  func   SS      21.9            39.0        +17.1
``lane_block[3].u_lane.high1_s2[24]$_DFF_P_/D``                   func   SS      22.1            31.1        +9.0
``lane_block[2].u_lane.right0_s1[1]$_SDFF_PN0_/D``                func   SS      22.2            25.1        +2.9
``u_core_reset_notice_sync.sync_stage1$_DFF_P_/D``                shift  SS      425.3           423.1       -2.3
``u_idle_sync.sync_stage1$_DFF_P_/D``                             shift  SS      658.2           646.0       -12.1
``u_enable_sync.sync_stage1$_DFF_P_/D``                           shift  SS      761.0           752.8       -8.2
``u_count_clear_sync.sync_stage1$_DFF_P_/D``                      shift  SS      787.7           783.8       -3.9
``u_apb_regs.u_count_sync.sync_stage1[4]$_DFF_P_/D``              shift  SS      795.5           792.6       -2.9
``u_core_reset_sync.sync_stage1$_DFF_P_/D``                       shift  SS      798.3           796.5       -1.7
``u_apb_regs.u_count_sync.sync_stage1[10]$_DFF_P_/D``             shift  SS      803.9           804.0       +0.1
``u_apb_regs.u_count_sync.sync_stage1[22]$_DFF_P_/D``             shift  SS      804.0           803.6       -0.4
``u_apb_regs.u_count_sync.sync_stage1[11]$_DFF_P_/D``             shift  SS      804.8           806.0       +1.3
``u_apb_regs.u_count_sync.sync_stage1[13]$_DFF_P_/D``             shift  SS      804.9           805.0       +0.1
``u_apb_regs.u_count_sync.sync_stage1[19]$_DFF_P_/D``             shift  SS      805.0           803.4       -1.6
``u_apb_regs.u_count_sync.sync_stage1[14]$_DFF_P_/D``             shift  SS      805.1           804.4       -0.6
``u_apb_regs.u_count_sync.sync_stage1[18]$_DFF_P_/D``             shift  SS      805.1           804.0       -1.1
``u_apb_regs.u_count_sync.sync_stage1[23]$_DFF_P_/D``             shift  SS      805.2           805.5       +0.3
``u_apb_regs.u_count_sync.sync_stage1[15]$_DFF_P_/D``             shift  SS      805.3           804.8       -0.5
``u_apb_regs.u_count_sync.sync_stage1[8]$_DFF_P_/D``              shift  SS      805.4           805.4       -0.0
``u_apb_regs.u_count_sync.sync_stage1[12]$_DFF_P_/D``             shift  SS      806.2           806.7       +0.5
``u_apb_regs.u_count_sync.sync_stage1[9]$_DFF_P_/D``              shift  SS      806.5           806.2       -0.4
``u_apb_regs.u_count_sync.sync_stage1[21]$_DFF_P_/D``             shift  SS      806.8           806.2       -0.6
``u_apb_regs.u_count_sync.sync_stage1[20]$_DFF_P_/D``             shift  SS      806.9           806.5       -0.4
================================================================  =====  ======  ==============  ==========  ==========

Worst 20 hold endpoints at FF
-----------------------------

=================================================================  =====  ======  ==============  ==========  ==========
Endpoint                                                           Mode   Corner  Sign-off slack  Flow slack  Difference
=================================================================  =====  ======  ==============  ==========  ==========
``u_seq.copy_data[110]$_SDFF_PP0_/SI``                             func   FF      11.1            17.0        +5.9
``u_saturation_count.sent[0]$_SDFF_PP0_/SI``                       func   FF      11.2            16.5        +5.3
``u_retired_count.sent[1]$_SDFF_PP0_/SI``                          func   FF      11.4            20.3        +8.9
``lane_block[1].u_lane.product3_s3[2]$_DFF_P_/D``                  func   FF      11.5            16.8        +5.3
``lane_block[1].u_lane.product1_s3[7]$_DFF_P_/D``                  func   FF      11.8            15.5        +3.7
``lane_block[1].u_lane.product3_s3[6]$_DFF_P_/D``                  func   FF      12.0            15.5        +3.5
``lane_block[1].u_lane.product3_s3[1]$_DFF_P_/D``                  func   FF      12.4            16.6        +4.2
``lane_block[1].u_lane.product2_s3[7]$_DFF_P_/D``                  func   FF      12.5            17.4        +4.8
``lane_block[1].u_lane.product1_s3[4]$_DFF_P_/D``                  func   FF      12.6            15.2        +2.6
``lane_block[0].u_lane.right0_s1[8]$_DFF_P_/SI``                   func   FF      12.9            19.1        +6.2
``lane_block[3].u_lane.high3_s2[15]$_DFF_P_/SI``                   func   FF      13.1            19.4        +6.3
``u_vrf.slice_block[3].entry_block[1].p_register[29]$_DFF_P_/SI``  func   FF      13.1            18.2        +5.0
``lane_block[1].u_lane.high0_s2[12]$_DFF_P_/SI``                   func   FF      13.2            15.7        +2.5
``u_stream_in.buffer[1].data[34]$_DFF_P_/SI``                      func   FF      13.3            16.2        +2.9
``lane_block[1].u_lane.product0_s3[0]$_DFF_P_/SI``                 func   FF      13.3            18.3        +5.0
``u_scalar.recip.newton3_seed[0]$_DFF_P_/D``                       func   FF      13.4            16.0        +2.6
``lane_block[1].u_lane.entry_s3[1]$_DFF_P_/D``                     func   FF      13.6            23.3        +9.7
``u_scalar.recip.newton3_tag[2]$_DFF_P_/D``                        func   FF      13.7            16.3        +2.6
``u_stream_out.spare_data[29]$_DFF_P_/D``                          func   FF      13.8            15.1        +1.3
``u_scalar.recip.newton3_seed[4]$_DFF_P_/D``                       func   FF      13.9            16.3        +2.4
``u_seq.copy_data[110]$_SDFF_PP0_/SI``                             shift  FF      11.1            17.0        +5.9
``u_saturation_count.sent[0]$_SDFF_PP0_/SI``                       shift  FF      11.2            16.5        +5.3
``u_retired_count.sent[1]$_SDFF_PP0_/SI``                          shift  FF      11.4            20.3        +8.9
``lane_block[1].u_lane.product3_s3[2]$_DFF_P_/D``                  shift  FF      11.5            16.8        +5.3
``lane_block[1].u_lane.product1_s3[7]$_DFF_P_/D``                  shift  FF      11.8            15.5        +3.7
``lane_block[1].u_lane.product3_s3[6]$_DFF_P_/D``                  shift  FF      12.0            15.5        +3.5
``lane_block[1].u_lane.product3_s3[1]$_DFF_P_/D``                  shift  FF      12.4            16.6        +4.2
``lane_block[1].u_lane.product2_s3[7]$_DFF_P_/D``                  shift  FF      12.5            17.4        +4.8
``lane_block[1].u_lane.product1_s3[4]$_DFF_P_/D``                  shift  FF      12.6            15.2        +2.6
``lane_block[0].u_lane.right0_s1[8]$_DFF_P_/SI``                   shift  FF      12.9            19.1        +6.2
``lane_block[3].u_lane.high3_s2[15]$_DFF_P_/SI``                   shift  FF      13.1            19.4        +6.3
``u_vrf.slice_block[3].entry_block[1].p_register[29]$_DFF_P_/SI``  shift  FF      13.1            18.2        +5.0
``lane_block[1].u_lane.high0_s2[12]$_DFF_P_/SI``                   shift  FF      13.2            15.7        +2.5
``u_stream_in.buffer[1].data[34]$_DFF_P_/SI``                      shift  FF      13.3            16.2        +2.9
``lane_block[1].u_lane.product0_s3[0]$_DFF_P_/SI``                 shift  FF      13.3            18.3        +5.0
``u_scalar.recip.newton3_seed[0]$_DFF_P_/D``                       shift  FF      13.4            16.0        +2.6
``lane_block[1].u_lane.entry_s3[1]$_DFF_P_/D``                     shift  FF      13.6            23.3        +9.7
``u_scalar.recip.newton3_tag[2]$_DFF_P_/D``                        shift  FF      13.7            16.3        +2.6
``u_stream_out.spare_data[29]$_DFF_P_/D``                          shift  FF      13.8            15.1        +1.3
``u_scalar.recip.newton3_seed[4]$_DFF_P_/D``                       shift  FF      13.9            16.3        +2.4
=================================================================  =====  ======  ==============  ==========  ==========

The flow's own worst 20 endpoints outside those lists
-----------------------------------------------------

================================================================  =====  ======  =====  ==============  ==========  ==========
Endpoint                                                          Mode   Corner  Check  Sign-off slack  Flow slack  Difference
================================================================  =====  ======  =====  ==============  ==========  ==========
``lane_block[0].u_lane.shift_s3[0]$_DFF_P_/D``                    func   FF      hold   25.4            8.9         -16.5
``lane_block[0].u_lane.shift_s3[0]$_DFF_P_/SI``                   func   FF      hold   18.7            10.5        -8.3
``lane_block[0].u_lane.shift_s3[1]$_DFF_P_/D``                    func   FF      hold   18.3            10.9        -7.3
``lane_block[0].u_lane.product1_s3[3]$_DFF_P_/D``                 func   FF      hold   20.8            11.3        -9.5
``lane_block[0].u_lane.product3_s3[0]$_DFF_P_/D``                 func   FF      hold   18.3            11.6        -6.7
``u_stream_in.skid[1].last$_DFF_P_/D``                            func   FF      hold   26.6            11.7        -14.9
``u_stream_in.skid[0].last$_DFF_P_/D``                            func   FF      hold   25.9            11.7        -14.2
``lane_block[1].u_lane.low2_s2[9]$_DFF_P_/SI``                    func   FF      hold   26.2            11.9        -14.3
``lane_block[2].u_lane.shift_s2[1]$_DFF_P_/D``                    func   FF      hold   22.2            12.4        -9.8
``u_stream_in.buffer[3].data[1]$_DFF_P_/SI``                      func   FF      hold   27.9            12.6        -15.3
``lane_block[2].u_lane.shift_s2[3]$_DFF_P_/D``                    func   FF      hold   22.8            12.7        -10.2
``lane_block[0].u_lane.product3_s3[5]$_DFF_P_/D``                 func   FF      hold   21.1            12.9        -8.2
``lane_block[0].u_lane.product2_s3[33]$_DFF_P_/SI``               func   FF      hold   16.6            13.2        -3.4
``u_retired_count.total[3]$_SDFF_PP0_/SI``                        func   FF      hold   22.7            13.4        -9.3
``lane_block[2].u_lane.product1_s3[32]$_DFF_P_/SI``               func   FF      hold   20.7            13.5        -7.3
``u_bank_ctrl.port[2].write_data2[10]$_DFF_P_/D``                 func   FF      hold   22.7            13.6        -9.1
``lane_block[0].u_lane.product3_s3[9]$_DFF_P_/D``                 func   FF      hold   28.8            14.0        -14.8
``u_bank_ctrl.port[1].write_data2[20]$_DFF_P_/D``                 func   FF      hold   21.8            14.1        -7.8
``u_vrf.slice_block[0].entry_block[1].p_register[5]$_DFF_P_/SI``  func   FF      hold   25.2            14.1        -11.1
``u_bank_ctrl.port[2].write_data2[25]$_DFF_P_/D``                 func   FF      hold   22.7            14.1        -8.6
``lane_block[0].u_lane.low1_s2[25]$_DFF_P_/D``                    func   SS      setup  36.1            9.9         -26.2
``lane_block[0].u_lane.low1_s2[24]$_DFF_P_/D``                    func   SS      setup  34.3            10.7        -23.6
``lane_block[3].u_lane.right0_s1[7]$_DFF_P_/D``                   func   SS      setup  35.0            11.2        -23.8
``lane_block[1].u_lane.right1_s1[7]$_DFF_P_/D``                   func   SS      setup  30.3            12.2        -18.1
``lane_block[0].u_lane.right0_s1[16]$_DFF_P_/D``                  func   SS      setup  24.2            12.4        -11.8
``lane_block[3].u_lane.right0_s1[2]$_DFF_P_/D``                   func   SS      setup  38.4            13.2        -25.2
``lane_block[0].u_lane.high1_s2[22]$_DFF_P_/D``                   func   SS      setup  40.2            13.9        -26.3
``lane_block[0].u_lane.low1_s2[26]$_DFF_P_/D``                    func   SS      setup  37.2            14.1        -23.1
``lane_block[1].u_lane.low0_s2[24]$_DFF_P_/D``                    func   SS      setup  24.2            14.4        -9.8
``lane_block[0].u_lane.low2_s2[25]$_DFF_P_/D``                    func   SS      setup  41.1            14.9        -26.3
``lane_block[2].u_lane.right0_s1[4]$_DFF_P_/D``                   func   SS      setup  23.7            15.1        -8.6
``u_vrf.slice_block[3].entry_block[2].p_register[21]$_DFF_P_/D``  func   SS      setup  50.7            15.2        -35.5
``lane_block[0].u_lane.low0_s2[24]$_DFF_P_/D``                    func   SS      setup  35.9            15.3        -20.6
``u_vrf.slice_block[3].entry_block[3].p_register[21]$_DFF_P_/D``  func   SS      setup  50.9            15.4        -35.6
``lane_block[3].u_lane.right0_s1[9]$_DFF_P_/D``                   func   SS      setup  38.7            15.4        -23.3
``lane_block[1].u_lane.right1_s1[2]$_DFF_P_/D``                   func   SS      setup  41.2            15.6        -25.6
``lane_block[3].u_lane.right0_s1[12]$_DFF_P_/D``                  func   SS      setup  41.2            16.2        -25.0
``lane_block[0].u_lane.shift_s3[0]$_DFF_P_/D``                    shift  FF      hold   25.4            8.9         -16.5
``lane_block[0].u_lane.shift_s3[0]$_DFF_P_/SI``                   shift  FF      hold   18.7            10.5        -8.3
``lane_block[0].u_lane.shift_s3[1]$_DFF_P_/D``                    shift  FF      hold   18.3            10.9        -7.3
``lane_block[0].u_lane.product1_s3[3]$_DFF_P_/D``                 shift  FF      hold   20.8            11.3        -9.5
``lane_block[0].u_lane.product3_s3[0]$_DFF_P_/D``                 shift  FF      hold   18.3            11.6        -6.7
``u_stream_in.skid[1].last$_DFF_P_/D``                            shift  FF      hold   26.6            11.7        -14.9
``u_stream_in.skid[0].last$_DFF_P_/D``                            shift  FF      hold   25.9            11.7        -14.2
``lane_block[1].u_lane.low2_s2[9]$_DFF_P_/SI``                    shift  FF      hold   26.2            11.9        -14.3
``lane_block[2].u_lane.shift_s2[1]$_DFF_P_/D``                    shift  FF      hold   22.2            12.4        -9.8
``u_stream_in.buffer[3].data[1]$_DFF_P_/SI``                      shift  FF      hold   27.9            12.6        -15.3
``lane_block[2].u_lane.shift_s2[3]$_DFF_P_/D``                    shift  FF      hold   22.8            12.7        -10.2
``lane_block[0].u_lane.product3_s3[5]$_DFF_P_/D``                 shift  FF      hold   21.1            12.9        -8.2
``lane_block[0].u_lane.product2_s3[33]$_DFF_P_/SI``               shift  FF      hold   16.6            13.2        -3.4
``u_retired_count.total[3]$_SDFF_PP0_/SI``                        shift  FF      hold   22.7            13.4        -9.3
``lane_block[2].u_lane.product1_s3[32]$_DFF_P_/SI``               shift  FF      hold   20.7            13.5        -7.3
``u_bank_ctrl.port[2].write_data2[10]$_DFF_P_/D``                 shift  FF      hold   22.7            13.6        -9.1
``lane_block[0].u_lane.product3_s3[9]$_DFF_P_/D``                 shift  FF      hold   28.8            14.0        -14.8
``u_bank_ctrl.port[1].write_data2[20]$_DFF_P_/D``                 shift  FF      hold   21.8            14.1        -7.8
``u_vrf.slice_block[0].entry_block[1].p_register[5]$_DFF_P_/SI``  shift  FF      hold   25.2            14.1        -11.1
``u_bank_ctrl.port[2].write_data2[25]$_DFF_P_/D``                 shift  FF      hold   22.7            14.1        -8.6
``u_apb_regs.u_count_sync.sync_stage1[16]$_DFF_P_/D``             shift  SS      setup  807.0           806.3       -0.7
================================================================  =====  ======  =====  ==============  ==========  ==========

Constraints as loaded
---------------------

Port budgets count from the register that the SDC's ``at_mean_arrival`` picks when the SDC is read. The last column counts the lines of the flow's ``write_sdc`` that differ from sign-off's ``effective.sdc``.

=====  ======  ========  =================================================================  =================================================  =================
Mode   Corner  Clock     Sign-off reference pin                                             Flow reference pin                                 Lines that differ
=====  ======  ========  =================================================================  =================================================  =================
func   FF      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.apb_prdata[0]$_SDFF_PP0_/CLK``        766
func   FF      core_clk  ``lane_block[0].u_lane.product2_s3[27]$_DFF_P_/CLK``               ``lane_block[2].u_lane.left0_s1[10]$_DFF_P_/CLK``  766
func   SS      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.apb_pslverr$_SDFF_PP0_/CLK``          766
func   SS      core_clk  ``u_vrf.slice_block[1].entry_block[2].p_register[5]$_DFF_P_/CLK``  ``lane_block[2].u_lane.left0_s1[10]$_DFF_P_/CLK``  766
shift  FF      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.apb_prdata[0]$_SDFF_PP0_/CLK``        764
shift  FF      core_clk  ``lane_block[0].u_lane.product2_s3[27]$_DFF_P_/CLK``               ``lane_block[2].u_lane.left0_s1[10]$_DFF_P_/CLK``  764
shift  SS      apb_clk   ``u_apb_regs.scratch[28]$_SDFF_PP0_/CLK``                          ``u_apb_regs.apb_pslverr$_SDFF_PP0_/CLK``          764
shift  SS      core_clk  ``u_vrf.slice_block[1].entry_block[2].p_register[5]$_DFF_P_/CLK``  ``lane_block[2].u_lane.left0_s1[10]$_DFF_P_/CLK``  764
=====  ======  ========  =================================================================  =================================================  =================

The flow's session of the first mode and corner read:

* read build/mmse_slot_compact/cts/4_cts.odb, SDC constraints/func.sdc as mode func, corner FF (16 Liberty files), placement estimate, clocks propagated
* clock reconvergence pessimism removal on, same_pin
* Found 1163 unannotated drivers.
* Found 0 partially unannotated drivers.
