Integration notes for the slot macro
=====================================

The slot is delivered as one flat hard macro, ``mmse_slot``, that the chip
places twelve times. This page is for the top-level owner. What the slot does at
its ports is in the interface description, and what it computes is in the
specification.

Outline and pins
----------------

The die is 171.504 x 131.760 um, 1.3 times as wide as it is tall, around a core of
167.184 x 127.440 um sized for 56% utilization of the synthesized cells after
scan swap (10,485 um²) and the four banks (1,405 um²). These figures are from
the floorplan of commit 847820f and move with the netlist.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``gram_*``, in the order of the banks that they feed: entries 0 and 2 above and below, entries 1 and
       3, the handshake, ``gram_tlast`` and ``gram_tuser`` at mid-height
     - M4
   * - east
     - ``sol_*``, elements 1 and 3 above and below, elements 0 and 2, the handshake, ``sol_tlast`` and
       ``sol_tuser`` at mid-height
     - M4
   * - north
     - ``core_clk`` at the centre, ``apb_clk``, both resets, ``apb_*``, ``scan_*``
     - M5

The exact pin order is written by the flow as a text file with the hand-off
views. Place a Gram builder's output registers near the west edge and the
demapper's input registers near the east edge, because the port budgets leave
360 ps and 450 ps outside the block.

Clocks and resets
-----------------

``core_clk`` runs at 909 ps and ``apb_clk`` at 10 ns, asynchronous to each
other. In scan shift both run at 5 ns. Every port is registered inside the
block, and port timing is counted from the mean clock arrival at the slot's
registers, so the top balances its own tree to the latency that the Liberty
views give. Both resets are active low and asynchronous at the pins, and each
must be held low for at least 8 apb_clk cycles with both clocks running.

Power
-----

The power pins are the M9 straps, VDD and VSS alternating every 5.4 um across
the core. The slot's own grid runs M1 and M2 followpins, M5 and M6 straps at
5.4 um and an M7 to M9 mesh at 10.8 um. The chip's IR-drop budget of 3% is shared
between the levels, since their drops add, so the top must hold its own share
to 3% less the slot's figure given in the run records.

Test
----

``scan_en`` is a static test signal: it is 0 in function, and the tester
changes it only while both clocks are stopped. It also holds every clock gate
open. The eight chains are ``scan_in[k]`` to ``scan_out[k]``; chains 0 to 6 are
on core_clk and chain 7 on apb_clk. A chain may invert, since the kit's scan flop
has an inverted output only. The chain lengths and polarities are traced from
the final netlist by ``scripts/scan_chains.tcl``.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty at SS and FF (each
written with one corner loaded and without a driving cell on the ports), the
final netlist, SPEF, the SDC of each mode and the pin order. ``make views``
writes them to ``build/mmse_slot/final/views``. They are built, not
committed, and they are views of a layout that is not yet signed off.
