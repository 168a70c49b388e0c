Sign-off groups on the first routed layout
==========================================

The layout, decks and timing groups of ``signoff run`` (version 1.6d) were
run on the GDS and database of the first pass to GDS (``route_final``,
runs/route_first_pass.rst), with a copy of the configuration whose files
pointed there. That layout comes from an older placed netlist, so the
function and logic groups were left out, and the run decided only what the
next pass changes. It took 15 minutes on six threads.

Results
-------

Placement, macros, grid, routing, antenna, LVS, DRC, corners, parasitics,
slack, clocks, sdc, constrained and exceptions passed. Two checks failed
beside the rows of signoff/pending that no longer fail:

.. code-block:: none

   fail drop/VDD: 3.6104 % (at most 3), 25.3 mV at u_bank_ctrl.u_bank3.u_ram (158.836, 23.328)
   fail slew/func/SS: 38 pins over; worst lane_block[2].u_lane.product_re[12]$_DFF_P_/SE 0.3776 ns (at most 0.32)

Sign-off's own extraction gave the same slack as the flow: setup +0.234 ps
at SS and hold +1.683 ps at FF in func, with the worst hold path into an SI
pin. Port register skew was 34.3 ps at SS against 45.5 ps, and the clock
slew at most 50.1 ps against 60 ps. Power on the ``test=workload`` run was
59.2 mW at TT, 28.4 mW of it in the four banks. The DRC deck ran on 51 of
the die's 252 windows and found nothing in the judged rules. The kit has no
antenna rules, and LVS traced the metal to the cells' pins, the kit having
no LVS deck.

Causes and changes
------------------

The drop map showed the column east of x = 150 um at 18 to 25 mV and the
rest of the core under 8 mV. The VDD straps on M7 to M9 were 21.6 um apart
and the last one stood at x = 148 um, so the east banks and the rows beside
the east edge drew their current 21 um along M5 and M6. The mesh above M6
now has a 10.8 um pitch, so VDD and VSS straps stand within 6 um of either
edge.

The 38 slew misses are all SE pins on the scan_en tree. That placement
predates the bounded scan_en tree, and the repair stages read the function
SDC, which holds scan_en at 0 by case analysis. The repair stages after the
tree now lift that case analysis and make scan_en a false path, so that its
tree is repaired like any other net and the scan paths into SI pins get
hold repair.

A structure and crossings run on the placed netlist of the same session
failed on ``apb_paddr[1:0]``, which the register map ignores, and on the
reset crossing entry for shift, a mode that the check does not search. The
configuration now lists the two address bits under ``[[allow]]`` and has
one reset entry for func; both checks then passed.
