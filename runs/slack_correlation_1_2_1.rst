Slack correlation on release 1.2.1
==================================

``scripts/correlate_slack.py`` timed sign-off's worst 20 setup endpoints at SS
and worst 20 hold endpoints at FF of each mode again on the flow's SPEF, one
OpenROAD session a mode and corner. The layout is release 1.2.1's final
database of run ``release_1_2_1`` (``build/mmse_slot_eco/final``), against
that build's sign-off run (``build/signoff/mmse_slot``) and release 1.2.1's
constraints (``eco/constraints``). Difference is the flow's slack less
sign-off's, in ps.

=====  =====  ======  =========  =================  ===============  ===============
Check  Mode   Corner  Endpoints  Timed by the flow  Mean difference  Most optimistic
=====  =====  ======  =========  =================  ===============  ===============
setup  func   SS      20         20                 0.0              0.0
hold   func   FF      20         20                 0.0              0.0
setup  shift  SS      20         3                  0.0              0.0
hold   shift  FF      20         1                  0.0              0.0
=====  =====  ======  =========  =================  ===============  ===============

The flow's ``6_final.spef`` and sign-off's extraction differ only in the date
line, and the derates, uncertainties, loads and clock reconvergence
pessimism removal are the same, so every register endpoint of function agrees
to 0.0 ps. Two differences remain, and neither makes the flow optimistic.

- The SDC's ``at_mean_arrival`` picks the port budgets' reference register
  when the SDC is read. The flow's scripts read the SDC before the SPEF, and
  at FF in function they took ``u_vrf.slice_block[0].entry_block[1].x_register[0]``
  (173.7 ps) where sign-off takes ``lane_block[0].u_lane.forward_base[6]``
  (183.1 ps, the mean). Every input's hold path read 8.2 ps low. The 5.9 ps
  that ``report_bank_paths.tcl`` gave at ``scan_in[5]`` to
  ``lane_block[1].u_lane.right2_s1[7]`` SI is 14.0 ps in sign-off.
- In shift the platform's clock gates pass no rising edge with ``scan_en`` at
  1, so 36 of sign-off's 40 shift endpoints had no check in the flow.

With the SPEF read before and after the SDC, and with the Liberty files that
sign-off's sessions list, the reference pins and the constraints as loaded
equal sign-off's, and all 80 endpoints agree to 0.0 ps. The own timing checks
now read the SPEF ahead of the SDC, and ``report_bank_paths.tcl`` reads the
worst hold as sign-off does (+9.8 ps at ``lane_block[2].u_lane.product2_s3[6]``).
``report_critical.tcl`` reads copies of the Liberty files without the clock
gate's enable condition in shift.

Repair runs on estimates. Without the SPEF (``estimate_parasitics
-placement`` on the same database) the 20 worst function endpoints read setup
6.8 ps optimistic on average and 20.4 ps at worst
(``lane_block[2].u_lane.product_re[35]``), and hold 11.2 ps on average and
22.3 ps at worst (``lane_block[2].u_lane.shift_s3[1]``). The grade's repair
therefore keeps 10 ps of setup in hand at placement and 15 ps after the tree,
behind a Vt pass that takes every path within 25 ps and 20 ps. Hold keeps its
15 ps after the tree and again after global route, whose repair works on the
routed topology and left release 1.2.1 at +9.8 ps.

Not checked: the estimate figures come from the final database rather than
the tree stage's own, the global-route estimate was not correlated, and TT was
not compared.
