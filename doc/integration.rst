Integration notes for the slot macro
=====================================

The slot is one flat hard macro, ``mmse_slot``, that the chip places twelve
times. It takes Gram problems on its west edge, sends solutions from its east
edge, and has its clocks, resets, APB and scan pins on the north edge. What the
slot does at its ports is in the interface description, and what it computes is
in the specification. The figures on this page are from the routed layout of
release 1.1 (run ``release_1_1``), which is signed off, and they move with each
layout. Those of the spare cells and the sign-off figures of release 1.2 are
from run ``release_1_2``, whose port and view figures were not read into this
page again. Release 1.2.1 (run ``release_1_2_1``) changes metal and vias
only: its outline, pins, pin order and cells are those of release 1.2, as
sign-off's ``frozen`` check shows, and the top integrates it as it does 1.2.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (LEF ``SIZE``, GDS boundary)
     - 171.504 x 131.760 um, 22,597 um², 1.302:1
   * - Core
     - 167.184 x 127.440 um, 2.16 um inside each die edge
   * - Orientation
     - R0 as delivered; mirroring about the y axis swaps the west and east edges
   * - Metal used inside
     - M1 to M9; signals on M2 to M7, the power grid on M1, M2 and M5 to M9

The LEF abstract obstructs M1 to M9 over the whole outline, so the top routes
nothing across the slot and reaches it only at its pins. The slot needs no
keep-out beyond its outline for its own timing or power. Place each slot so that
its west edge faces its Gram builder and its east edge faces its demapper,
because the port budgets leave only 360 ps and 450 ps outside the block.

The ``area`` in the Liberty views is the sum of the cells (12,629.6 um²), not
the outline. Use the LEF for floorplanning.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer and pitch
   * - west
     - ``gram_*``, in the order of the banks that they feed: entries 0 and 2 near the north and south
       corners, entries 1 and 3 inside them, the handshake, ``gram_tlast`` and ``gram_tuser`` at mid-height
     - 143
     - M4, about 0.86 um
   * - east
     - ``sol_*``, elements 1 and 3 near the corners, elements 0 and 2 inside them, the handshake,
       ``sol_tlast`` and ``sol_tuser`` at mid-height
     - 141
     - M4, about 0.86 um
   * - north
     - ``scan_en``, ``core_rst_n``, ``core_clk``, ``apb_clk`` and ``apb_rst_n`` at the centre
       (x = 84.972 to 86.508 um), ``apb_*`` beside them, ``scan_in[k]`` and ``scan_out[k]`` in pairs
       along the edge
     - 103
     - M5, 0.384 um
   * - over the core
     - ``VDD``, ``VSS`` (M9 straps, see Power)
     - 2
     - M9

The exact order is the pin order file that ``make views`` writes beside the
other views (``mmse_slot_pins.txt``). It holds one line a port with its
direction, edge, layer and centre in um, west and east from north to south and
north from west to east.

Clocks
------

``core_clk`` runs at 909 ps (833 ps in the 1.2 GHz grade) and ``apb_clk`` at 10 ns, asynchronous to each
other. In scan shift both run at 5 ns. Every port is registered inside the
block, and its budget is counted from the mean arrival of its clock at the
slot's registers. The top therefore balances its clock tree so that the clock
at a slot's pin leads the clock at the neighbouring registers by the slot's mean
insertion delay.

.. list-table:: Clock insertion delay at the slot's registers, run ``release_1_1``
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (Liberty ``min_clock_tree_path``)
     - Latest register (Liberty ``max_clock_tree_path``)
     - Mean over the flops
   * - core_clk
     - SS
     - 226.1 ps
     - 312.5 ps
     - 266.4 ps
   * - core_clk
     - FF
     - 142.3 ps
     - 197.2 ps
     - 166.0 ps
   * - apb_clk
     - SS
     - 137.2 ps
     - 164.9 ps
     - 149.1 ps
   * - apb_clk
     - FF
     - 84.2 ps
     - 102.7 ps
     - 91.4 ps

The delays count from an ideal edge at the clock pin, as the Liberty views
do, and the top's timer adds the delay of its own driver. The slot's sign-off
drives every input, the clock pins included, with BUFx2_ASAP7_75t_L, which puts
the mean core_clk insertion at 303.6 ps at SS. That is the figure from which
its port budgets count.

Sign-off holds every register on a port path within 5% of the period of the
mean arrival of all core_clk registers at each corner (45.5 ps in release
1.2.1, 41.6 ps in the grade). In release 1.2.1 one register set the 43.0 ps at
SS, the tail of scan chain 3 (``u_vrf.slice_block[0].entry_block[2].x_register[6]``,
+43.0 ps), and the tails of chains 1, 4, 5 and 6 came next (+17.0 to +25.4 ps).
A register that drives ``scan_out`` is a port register. Two causes add up. The
tree builder balances the shallow branches of three VRF slice-0 clock gates
with a ladder of six delay buffers ahead of the gate, which overshoots by
about 30 ps, and the scan reorder walks each chain towards later leaves, so a
chain ends on about the latest leaf of its region. From release 1.3 the tree
stage moves every port register more than 15 ps from the mean at SS or FF to
an upper net of its own branch within 30 um, below its own clock gate, after
the reorder has fixed the chain ends. On release 1.2's placement this took the
port skew from 42.6 to 21.1 ps at SS (placement estimate), for 1.3 ps more
global skew. A moved register loses as much setup on its own inputs, which the
repair after the tree takes up.

These are nominal delays. The Liberty views carry no on-chip variation, so
the top applies its own 5% derate to the slot's arcs, as the slot's sign-off
does inside. With that derate the latest core_clk register moves from 312.5 to
328.1 ps at SS and the earliest from 226.1 to 214.8 ps.

Port budgets
------------

Each budget is the time left outside the block, each way, counted from the mean
clock arrival at the slot's registers. The minimum delay outside is 0 on every
port. The block is timed with every input driven by BUFx2_ASAP7_75t_L and every
output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, function
     - Outside, scan shift
   * - Gram stream
     - ``gram_tvalid``, ``gram_tdata``, ``gram_tlast``, ``gram_tuser`` in, ``gram_tready`` out
     - core_clk
     - 360 ps
     - 2 ns
   * - Solution stream
     - ``sol_tready`` in, ``sol_tvalid``, ``sol_tdata``, ``sol_tlast``, ``sol_tuser`` out
     - core_clk
     - 450 ps
     - 2 ns
   * - APB
     - ``apb_*``
     - apb_clk
     - 5 ns
     - 2 ns
   * - Scan, chains 0 to 6
     - ``scan_in[0..6]``, ``scan_out[0..6]``
     - core_clk
     - 363.6 ps
     - 2 ns
   * - Scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - apb_clk
     - 4 ns
     - 2 ns

The Liberty views give the same ports' setup, hold and clock-to-output
against the clock pin, which is what the top's timing uses. Figures for a few
ports of each interface are in Views as read.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins,
and may rise and fall in any order. Each must be held low for at least 8
apb_clk cycles (80 ns) while both clocks run. At power-up both pins must be low
together for at least 8 apb_clk cycles while both clocks run, so that the
status counts start at 0. A reset of one domain alone empties that domain's
side and leaves the status counts as they are, at any spacing from a reset of
the other. Both pins low together for at least 8 apb_clk cycles also clear the
counts. From the second rising edge of its clock after a pin falls,
``gram_tready``, ``sol_tvalid``, ``apb_pready`` and ``apb_irq`` of that domain
are low, and the first transfer can be taken in the cycle after the second
rising edge after the pin rises. After a reset in which both pins were low
together, the APB side can stay in reset until the eighth rising edge of
apb_clk after ``apb_rst_n`` rises (specification, Resets). The Liberty views
give each reset pin a setup arc to its clock, taken from the one-period bound
on its path to the reset synchronizer (909 ps, 833 ps in the grade). The pins
are asynchronous all the same, and the top needs no timing on them beyond its
own reset tree.

Test
----

``scan_en`` is a static test signal. It is 0 in function, and the tester
changes it only while both clocks are stopped, so it has no timing arc in the
Liberty views and the top distributes it as a static net. It also holds every
clock gate open. A chain may invert, since the kit's scan flop has an inverted
output only.

.. list-table:: Scan chains, run ``release_1_1``
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverts
   * - 0, 1, 4, 5
     - core_clk
     - 1,257 each
     - yes
   * - 2
     - core_clk
     - 1,260
     - yes
   * - 3, 6
     - core_clk
     - 1,258 each
     - no
   * - 7
     - apb_clk
     - 150
     - no

The lengths and polarities are traced from the final netlist by
``scripts/scan_chains.tcl`` and checked by ``scripts/scan_shift.sh``, which
shifts 256 bits through every chain.

Power
-----

The supply pins are M9 straps 1.6 um wide that run north to south across the
core, from y = 2.151 to 129.609 um. VSS straps start at x = 3.52 um and VDD
straps at x = 8.92 um, each repeating every 10.8 um (16 VSS and 15 VDD straps),
so the two alternate every 5.4 um. The top connects on these straps, so its own
M9 grid over the slot must land on them, and each slot is placed at an x where
its straps fall on the top's grid.

The chip's static IR drop limit of 3% is shared between the levels, since their
drops add. The slot measured 1.02% on VDD and 1.00% on VSS at its own pins (run
``release_1_1``, TT, the workload's activity, each bank counted at 4 mW). That is the
slot's share. The drop from the top's supply to the slot's M9 straps must stay
within the rest, 1.98% on VDD and 2.00% on VSS. The slot draws 53.3 mW on the
workload at TT, 24.5 mW of it in the banks (61.1 and 28.4 mW in release 1.0).

Spare cells
-----------

From release 1.2 the base layers hold spare cells, so that a late change of the
function can be made in metal and vias alone, without new base masks for the
twelve slots. They lie in 48 clusters on a regular grid of 8 columns and 6 rows
over the core, 20.90 um by 21.24 um apart. A cluster whose grid point falls on a
bank, its halo or the hold buffer band in front of its pins moves along its row
into the strip between the bank and the core edge, which the stream units
occupy; eight clusters are placed so. No point of any row lies more than 17.9 um
from the centre of a cluster (at 151.4, 108.1 um, between the two east banks).

The grid was laid over the placement of release 1.1 (run ``release_1_1``,
``scripts/spare_grid.tcl``): the rows hold 19,119.5 um² of sites, of which the
placed cells filled 10,633.1 um² (55.6%), and a 10 um square at each grid point
off the banks was 53% to 63% full. A cluster adds 2.4 um² to such a square.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - In a cluster
     - In all clusters
   * - INVx1, INVx3
     - 1 each
     - 96
   * - BUFx2, BUFx4
     - 1 each
     - 96
   * - NAND2xp5, NOR2xp33
     - 2 each
     - 192
   * - NAND3xp33, NOR3xp33
     - 1 each, 2 each in c2_r5, c3_r5 and c4_r5 from release 1.3
     - 96, 102 from release 1.3
   * - AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5
     - 1 each
     - 192
   * - XOR2xp5, XNOR2xp5
     - 1 each
     - 96
   * - ICGx1 (clock gate)
     - 1
     - 48
   * - SDFHx1 (the design's scan flop)
     - 2
     - 96
   * - TIELOx1
     - 3
     - 144
   * - Total
     - 22, 24 in c2_r5, c3_r5 and c4_r5 from release 1.3
     - 1,056 cells, 114.07 um²; 1,062 cells, 114.51 um² from release 1.3

Every input of a spare, the clock, scan enable and scan data pins of the flops
and the clock gate included, is on one of its cluster's three tie-low cells,
and every output is open. The cells are named ``ecospare_c<column>_r<row>_``
followed by the kind and a number (``ecospare_c3_r2_nor2xp33_2``), the tie cells
``ecospare_c<column>_r<row>_tie<n>`` and their nets the same with ``_low``
added. No other cell has that prefix. The stream output's skid registers
(``u_stream_out.spare_*``) and its clock gate ``u_stream_out.u_spare_gate`` are
working cells of the design and are not spares. The flow places the clusters in
the floorplan stage (``flow/scripts/spares.tcl``), fixed and marked do-not-touch,
so that placement, the clock tree and repair work around them. The spares are
in no scan chain, on no clock tree and take no hold buffer, since no timing path
passes through them. The project's own checks count them apart from the
design's cells and fail on a spare that is not isolated (Own sign-off checks).

The set is sized by the change that release 1.2.1 makes in metal, STATUS.IDLE
and the new ID version: three flops (one core_clk register and a two-flop
synchronizer) and 12 to 16 gates, with two inverters more for the flops' inverted
outputs, spread over the two or three clusters nearest the registers that they
read. A cluster carries two flops and 17 gates, so any change of that size has
spares of every kind within one cluster pitch of its logic. On the layout of
release 1.2 (run ``release_1_2``) the spares are 1.2% of the 85,811 cells and
1.0% of the 11,361.7 um² of cell area.

From release 1.3 the three clusters within 20 um of the APB pins (c2_r5, c3_r5
and c4_r5, below the pins from 52.7 to 86.5 um on the north edge) hold a second
NAND3xp33 and NOR3xp33. A change of the register map decodes the word address
(``apb_paddr[11:2]``) in three-input gates. Release 1.2.1 used four NOR3 and
three NAND3, five of them on the read path beside the APB block, where a cluster
of the 1.2 mix holds one of each, so the NOR3 of ``read_page_high`` came from
c1_r5, 25.0 um from the mean of its pins. The spare choice of the metal-only
stage, run again on the release 1.2 layout with the six added cells, takes every
three-input gate of that read path from c2_r5 and c3_r5, none more than 12.5 um
from its pins, and leaves seven of the twelve three-input gates of the three
clusters free. The core side of the change found its NAND3 and NOR3 within
12.1 um, so the other clusters keep their mix. The added cells go in the fifth
row of their cluster, which held only the two flops, so no cluster grows wider.

Metal-only changes
------------------

A late change of the function is made on the spare cells of the base layers,
so that the twelve slots keep their base masks. The change is a script on the
routed database of the frozen release, rebuilt from that release's commit: it
connects spares that are placed already and routes the nets whose pins change.
No cell is added, moved, resized or removed, so every instance keeps its name,
master, place, orientation and placement status. The RTL and bench of the new
function are a patch in ``eco/`` that ``make`` applies to a copy of the
sources, so that ``rtl/`` and ``tb/`` remain those of the base. Release 1.2.1
(STATUS.IDLE and ID version 0x02) was made this way on release 1.2.

Layers
~~~~~~

Wires and vias on V1 to V6 and M2 to M7 may change, and M1 only by the
enclosures that the new V1 vias draw over the cells' pins. The cell layers,
the cells' own M1 and the M8 and M9 grid stay as they are. The final stage
draws no metal fill, so an ECO has none to redraw.

Writing the change
~~~~~~~~~~~~~~~~~~

The change is a data file in ``eco/`` (``eco/idle_change.tcl`` for release
1.2.1), written from the RTL patch of the same release. It has four kinds of
line.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``base LABEL register NAME PIN``
     - the net on a pin of a base register, named as in the RTL
       (``u_seq.stall``, ``{u_apb_regs.apb_prdata[1]}``), without the flop
       type that synthesis appends
   * - ``base LABEL port NAME``
     - the net that the input buffer of a port drives
   * - ``gate KIND {PIN NET ...}``
     - a spare gate of one of the cluster kinds, every signal pin named
   * - ``flop NAME KIND CLOCK {D NET QN NET}``
     - a spare flop on a leaf of ``core_clk`` or ``apb_clk``
   * - ``move NAME PIN NET``
     - a pin of a base register taken off its net onto a new one

Base nets are found by the register or port that they hang on, because the
names of synthesized gates and nets differ from one build to the next. Every
other net is new and keeps the name given to it, which should be that of the
RTL signal. The flops have QN only, so a register is read inverted, and a
flop that takes another flop's QN holds the inverse (the first stage of the
idle synchronizer). Where a change reads a net that carries a critical path
(the stall register, ``out_valid``), it should read it through a spare buffer
placed beside the register, so that the long wire hangs on the buffer.

A new flop joins the nearest leaf net of its clock. Its SE and SI pins stay on
their tie net, so it is in no scan chain, because a chain cannot take a flop
in metal without changing its neighbours' SI nets and the chain lengths that
the test patterns rely on. The crossing constraints find a synchronizer's
first stage by its instance name, and a spare keeps its own, so a new
crossing adds its first stage to them by the net that feeds it (the idle
synchronizer's, ``core_idle_n``, in ``constraints/crossings.sdc``). The base
has no such net, and there the addition finds nothing.

Finding spares near a net
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage prints, for each cell of the change, the spare that it takes,
its place and its distance from the mean of the pins on its nets, and stops
with the kinds that are short if the free spares do not cover the change. To
look before writing a change, list the free spares of a kind by their
distance from a pin:

.. code-block:: tcl

   read_db build/mmse_slot_1_2/build/final/6_final.odb
   set block [ord::get_db_block]
   set pin [[$block findInst {u_seq.stall$_SDFF_PP0_}] findITerm QN]
   lassign [$pin getAvgXY] - x y
   foreach inst [$block getInsts] {
     if {[string match ecospare_*_nor3xp33_* [$inst getName]]} {
       lassign [$inst getLocation] spare_x spare_y
       puts [format "%s %.1f um" [$inst getName] [expr {hypot($spare_x - $x, $spare_y - $y) / 1000.0}]]
     }
   }

A spare is free while every input is on a tie net of its cluster and its
output is open. Each cluster holds one NOR3 and one NAND3, so a change that
needs more of one kind near one place spreads over the neighbouring
clusters, 20.9 um and 21.2 um apart.

Running and proving the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 is built by the make of its own commit ec9e3c2, which
``make release_1_2_1`` unpacks in ``build/mmse_slot_1_2_1/src``. There
``make metal_eco`` first rebuilds the base from its commit in
``build/mmse_slot_1_2`` and compares the digest of its base layers (every
instance with its master, place, orientation and status) with the one
recorded at its release. It then runs ``flow/scripts/eco_spares.tcl`` on
that database. The script reads the change, finds every base net, chooses
the spares, connects them inside an incremental global route, and routes the
changed nets with the detailed router while every other net is held as
special wiring. It writes ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
``.gds`` to ``build/mmse_slot_eco/final``, the chosen spares to
``spares_used.txt`` and the timing of the new paths at SS and FF to
``reports/``. ``make eco_views`` writes the hand-off views of the changed
layout. At this commit ``make signoff_1_2_1`` runs that sequence and then
sign-off with release 1.2.1's configuration.

Sign-off's configuration holds a ``[frozen]`` table with the rebuilt base as
its start, which keeps base layers, placement, ports, pins, pin order and
outline, and compares the changed netlist with the patched RTL's synthesis
(``make eco_synth``) and with the patched RTL. The own checks read
``spares_used.txt``, so that the spares that the change took count as design
cells and every other spare must still be isolated.

Release 1.2.1 took 21 spares in 9 clusters, routed 64 nets and changed 94
nets of the base (run ``release_1_2_1``). The picture marks each taken spare
with a cross and shows the nets that the change routed.

.. image:: images/eco.png
   :alt: release 1.2.1's spares and nets over the slot

Estimates and open items
------------------------

The banks have a typical Liberty model only, used at every corner with a 10%
derate each way. Figures that rest on it are estimates: the bank paths inside
the slot, the banks' share of power and of the IR drop (4 mW each), and the
load of the banks' clock pins on the tree. None of the port figures or clock
insertion extremes given on this page passes through a bank.

Releases 1.1 and 1.2 are signed off: ``signoff run --release`` gave SIGNOFF
PASS on the clean builds of runs ``release_1_1`` and ``release_1_2``. What sign-off does not cover: DRC ran on 51 of
252 windows, the kit has no antenna rules, and LVS was traced without a device
deck. The stall and broadcast paths meet setup and hold in both modes at SS and
FF with no timing exception on them (``scripts/report_critical.tcl``).

Each bank is clocked through its own clock gate (an ICGx8DC beside the bank),
open only in a cycle that reads or writes the bank, in function and in shift
alike; its test enable is tied low, and no scan flop lies behind it. The top
sees no difference at the pins. In release 1.1 the worst hold path of the slot
ended at a bank's data input (+2.8 ps at FF on the banks' typical view). In
release 1.2 every bank input holds at least 14.2 ps at FF, and the worst hold,
+9.8 ps, is not a bank path.

The 1.2 GHz grade
-----------------

A chip variant runs twelve slots at 1.2 GHz on the same top-level floorplan.
Release 1.3 is that speed grade, signed off as the level ``mmse_slot_1g2``
(``signoff/mmse_slot_1g2.toml``), and it drops into the place of a release
1.2.1 slot. It has the same function (STATUS.IDLE, ID 0x4D4D5302), ports,
outline, pin shapes, pin order and layers, the M9 supply straps included.
Sign-off's ``frozen`` check holds its ports, pins, pin order and outline to
those of release 1.2 rebuilt from its commit, whose pins release 1.2.1 kept.

.. list-table:: What the chip sees of the grade
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - 1.2 GHz grade
   * - core_clk in function
     - 909 ps
     - 833 ps, uncertainty and derates unchanged
   * - Port delays outside the slot
     - Gram 360 ps, solution 450 ps, APB 5 ns
     - the same picoseconds, so 446 ps inside for the Gram input less setup
   * - Port register skew
     - 45.5 ps allowed
     - 41.6 ps allowed
   * - Timing views
     - Liberty at SS and FF for 909 ps
     - Liberty at SS, TT and FF for 833 ps, with the SDC of each mode
   * - core_clk insertion at the registers, SS (Liberty ``min_clock_tree_path``, ``max_clock_tree_path``, mean)
     - 226.1, 312.5 and 266.4 ps (release 1.1)
     - 230.0, 324.3 and 274.2 ps
   * - core_clk insertion at the registers, FF
     - 142.3, 197.2 and 166.0 ps (release 1.1)
     - 143.9, 203.7 and 172.5 ps
   * - Workload power at TT
     - 53.38 mW
     - 59.96 mW (banks 26.66 mW with 4.4 mW each, clock 6.71 mW, leakage 0.76 mW)
   * - The slot's own static IR drop
     - VDD 1.02%, VSS 1.00%
     - VDD 1.12%, VSS 1.09%, so the top keeps 1.88% and 1.91% of the 3%
   * - LEF outline, pins, pin order, supply straps, function and register map
     - as above
     - unchanged

Closure at 833 ps
~~~~~~~~~~~~~~~~~

The first trial (run ``g1``) synthesized and placed the 1.2.1 function with
the flow of release 1.2, changing nothing but the period. Synthesis already
maps for delay against a 600 ps target, so the netlist came out as before:
55.6% at the floorplan (56.1% with the spares, 57.5% allowed). After
placement repair, 441 endpoints missed setup at SS on the placement estimate,
by 11.1 ps at worst, and 1,239 more were within 10 ps. By group
(``scripts/path_groups.tcl``):

.. list-table:: Worst setup at SS after placement, run ``g1``
   :header-rows: 1

   * - From, to
     - Endpoints within 80 ps
     - Worst slack
   * - lane operand register to partial products (``right`` to ``low``, ``high``)
     - 523
     - -11.1 ps
   * - scalar unit, inside
     - 14
     - -7.8 ps
   * - reduction tree, inside
     - 92
     - -6.2 ps
   * - lane product register to the VRF write
     - 1,512
     - -5.6 ps
   * - lane shift to product register
     - 128
     - -3.5 ps
   * - sequencer to lane operand registers
     - 147
     - -2.1 ps
   * - stall register to the clock gate enables
     - 155
     - +178.2 ps
   * - scalar step register to the lane operand registers (broadcast)
     - 136
     - +381.2 ps

No path's logic is too deep for 833 ps: every group is within 12 ps at
placement before any Vt change. No bank read path is among the 2,624
endpoints within 80 ps, and the nearest port path keeps 66.8 ps (the core
reset to ``sol_tvalid``). No pipeline stage is therefore added, and
the schedule keeps its 454 cycles a four-iteration problem (378.2 ns). The α
path keeps its 14 cycles. The closure takes, in this order:

- Vt by slack. An SLVT cell has its LVT twin's footprint and pins, so a swap
  costs no area and moves no cell. After electrical repair at placement, every
  LVT logic cell on a setup path within 25 ps at SS takes its SLVT twin, and
  again within 20 ps after the tree (``flow/scripts/vt_swap.tcl``). Flops,
  clock gates and clock buffers stay LVT. The share is capped at 20% of the
  cells by the script, against the 28% allowed, so that the repairs after it
  keep room.
- Sizing and buffering with margin. The placement estimate read release
  1.2.1's routed setup up to 20 ps optimistic at its worst 20 endpoints
  (``scripts/correlate_slack.py``), so placement repair keeps 10 ps and the
  repair after the tree 15 ps in hand.
- The tree. Its step that puts the port registers at the mean arrival
  brings them within reach of the grade's 41.6 ps (Clocks). The tree costs
  about 70 ps of setup on the worst paths before repair, most of it the skew
  between the lane operand and partial-product clock gates' branches.
- Synthesis and placement as in release 1.2: the 600 ps target of the
  mapper, the flat netlist, and timing-driven placement by the data flow
  between the banks.

.. list-table:: Trials of the grade
   :header-rows: 1

   * - Run
     - Change
     - Placement, SS
     - After the tree
     - Global route
     - SLVT
   * - ``g1``
     - release 1.2's flow at 833 ps
     - -11.1 ps, 441 endpoints below 0
     - -17.3 ps, TNS -3,654 ps
     - not run
     - 3.6%
   * - ``g2``
     - Vt by slack and repair margins
     - +4.1 ps
     - +2.7 ps
     - -3.2 ps, TNS -11.7 ps, no overflow
     - 19.9% before the global route repair
   * - ``g3``
     - the release floorplan, global placement reverting its buffering
     - -41.0 ps, TNS -30.3 ns, 626 um² less area
     - not run
     - not run
     - 16.2%
   * - ``release_1_3``
     - the release build, as ``g2`` with the spare mix of the grade
     - +10.0 ps before legalisation
     - +2.4 ps (-61.2 ps before repair)
     - -9.4 ps, TNS -43.0 ps, no overflow
     - 17.86% at the end

The release build's detailed route took setup from -9.4 ps to -0.3 ps at SS,
and the ECO stage swapped one cell to SLVT for +10.6 ps. Sign-off read the
same: +10.6 ps of setup at SS and +10.2 ps of hold at FF, the port registers
within 21.0 ps of the mean, and the flow's slack equal to sign-off's at its
worst 20 setup and 20 hold endpoints of each mode (runs/slack_correlation_1_3.rst).
The tree still costs about 60 ps of setup before repair, through the skew
between clock gate branches (77.3 ps over the core_clk registers at SS). The
cell area is 12,010.6 um², 0.7% over the 11,930 um² aimed at, for buffering
that timing-driven global placement keeps: its second pass put back 11,995
buffers at 833 ps against 4,227 at 909 ps (runs/release_1_3.rst, Cell area).
Closure needs it: with global placement reverting those changes (run
``g3``), the repair after the Vt pass left -41.0 ps of setup at placement. A
larger SLVT share on the buffered placement, and a better balance of the
lanes' clock gate branches, are the next steps to take area and margin back.

The compact slot
----------------

A cost-down chip variant carries twelve slots at 1.1 GHz on a tighter pitch.
Release 1.4 is the compact slot, signed off as the level
``mmse_slot_compact`` (``signoff/mmse_slot_compact.toml``). It has the
function of releases 1.2.1 and 1.3 (STATUS.IDLE, ID 0x4D4D5302, the IDLE
flops in the chains) at 909 ps in a die 10.2% smaller. It is a new
implementation with its own views, not a drop-in: ports and pin order stay
those of 1.2.1 and 1.3, and sign-off's ``frozen`` check holds them to release
1.2 rebuilt from its commit (``make base``), whose ports and pin order both
later releases kept. The outline, the pin positions and the supply straps
are the compact slot's own.

The level is chosen in ``flow/levels.mk``. It sets core_clk's period (which
the constraints read from ``CORE_PERIOD_PS`` and each sign-off configuration
gives its modes), the design description that sign-off's bench and power
workload run at (``design.json`` at 909 ps, ``design_1g2.json`` at 833 ps for
the grade), the core outline, the starting utilization that sizes the
stream strips, the global placement density, the build folder and the view
names. The pins spread over the core height less 1 um at each end.

.. list-table:: Outline of the compact slot
   :header-rows: 1

   * - Item
     - Release 1.2.1 and 1.3
     - Compact slot
   * - Core
     - 167.184 x 127.440 um
     - 157.680 x 120.960 um (365 sites of 0.432 um, 56 rows of 2.16 um)
   * - Die
     - 171.504 x 131.760 um, 22,597 um²
     - 162.000 x 125.280 um, 20,295 um², 1.29:1
   * - Utilization at the floorplan
     - 55.6% (56.1% with spares, release 1.3)
     - 62.1% (62.7% with the 1,062 spares)
   * - Channel between the north and south banks
     - 43.4 um
     - 36.96 um
   * - West and east pins, M4
     - over 125.4 um
     - the same order over 118.96 um
   * - Global placement density
     - 0.62
     - 0.69
   * - Ingest and egress strips
     - from the stream units' area at 56%
     - 4.44 um and 3.96 um, from their area at 62%

Closure at 909 ps in the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial (run ``c1``) placed the compact outline with the grade's
flow at 909 ps, changing only the level. Synthesis gives the same netlist at
every level, since the mapper works to a fixed 600 ps target (the compact's
netlist in that trial equalled release 1.3's byte for byte). Global placement ran at the
density of 0.69. Its timing-driven passes raised the target to 0.745 and
then 0.712 by themselves, and the second pass kept 3,910 buffers (release
1.2: 4,227 at 909 ps; release 1.3: 11,995 at 833 ps). After placement repair
the worst setup at SS on the placement estimate was +13.4 ps, with SLVT at
5.3% of the cells and 63.7% of the core placed. By group
(``scripts/path_groups.tcl``):

.. list-table:: Worst setup at SS after placement, run ``c1``
   :header-rows: 1

   * - From, to
     - Endpoints within 80 ps
     - Worst slack
   * - lane operand register to partial products (``right`` to ``low``, ``high``)
     - 412
     - +13.4 ps
   * - lane shift to product register
     - 41
     - +26.7 ps
   * - sequencer to lane operand registers
     - 74
     - +28.6 ps
   * - sequencer to the stream egress
     - 57
     - +30.2 ps
   * - lane product register to the VRF write
     - 468
     - +35.4 ps
   * - scalar unit, inside
     - 5
     - +38.0 ps
   * - reduction tree, inside
     - 8
     - +39.4 ps
   * - stall register to the clock gate enables
     - 155
     - +294.1 ps
   * - scalar step register to the lane operand registers (broadcast)
     - 136
     - +440.6 ps

Of the 1,145 endpoints within 80 ps, 42 were within 30 ps and none below
+10 ps. No bank or port path was among them. After the tree, before its
repair, setup read -28.8 ps and hold -61.9 ps. The worst path ran from a
lane operand register to a partial product register, with its launch
branch 21 ps after its capture branch. Global route took setup to -4.5 ps
(TNS -9.2 ps) with hold at +15.0 ps and no overflow after ten extra
iterations (the grade took twelve). Routing used 24.3% of the resources,
54.5% of M2 and 39.6% of M3. The estimated congestion
(``scripts/congestion_map.tcl``) is highest in the four lane regions and in
the reduction tree at the centre, at up to 105% in single bins and 61% to
68% in tiles of 16 x 12.5 um, so the map asked for no change of density.
The global route of release 1.5 (run ``release_1_5``), whose map is
doc/images/congestion_compact.png, shows the same, with bins up to 100%
and tiles at most 68.4%.

The closure plan, from those reports, in this order:

- Vt by slack as in the grade (``flow/scripts/vt_swap.tcl``), within 25 ps
  at placement and 20 ps after the tree, capped at 20% of the cells against
  the 28% allowed.
- The clock gate branches balanced at their cause (runs/clock_gate_branches.rst).
  The builder hangs the large branches too early on its top tree, so after
  the builder each gate on the top tree whose registers' mean arrival is
  more than 12 ps from the median moves its clock pin to the top tree net
  that makes up the difference (``flow/scripts/cts.tcl``). Trial ``c1d``
  took the register arrivals at the placement estimate from a span of
  66.7 ps to 56.0 ps and hold before repair from -61.9 ps to -47.3 ps, with
  setup before repair unchanged. Trial ``c1c``, aimed at the upper quartile
  so that most moves would be later ones, spanned 72.0 ps and was dropped.
- No density change, since global route had no overflow and the map's
  hottest tiles stay under 70%.
- The repair margins of the grade, 10 ps of setup at placement, 15 ps after
  the tree and 15 ps of hold.

Nothing else was changed. The release build then ran from an empty build
folder (run ``release_1_4``, runs/release_1_4.rst). Global route read -1.5 ps
of setup with no overflow, detailed route +17.7 ps, and the ECO stage had
nothing to fix. Sign-off read +17.7 ps of setup at SS and +11.0 ps of hold
at FF, with the flow's slack equal to sign-off's at its worst 20 setup and
20 hold endpoints of each mode (runs/slack_correlation_1_4.rst). The core_clk
skew over the registers fell from 77.3 ps in 1.2.1 and 1.3 to 54.1 ps, and
the setup before the tree's repair read -28.8 ps against -61.2 ps in 1.3
and -86.9 ps in release 1.2, whose layout 1.2.1 keeps (their tree stage
logs). Two branches that lay within
the step's 12 ps band on the placement estimate set the rest: lane 3's
partial product branch at 311.9 ps and lane 1's control branch at 362.3 ps,
register means at SS on the final parasitics.

.. list-table:: What the chip sees of the compact slot
   :header-rows: 1

   * - Item
     - Releases 1.2.1 and 1.3
     - Compact slot
   * - Outline
     - 171.504 x 131.760 um
     - 162.000 x 125.280 um, origin at the lower left as before
   * - West and east pins, M4
     - over 125.4 um of the edge
     - the same order over 118.96 um (``gram_tdata[31]`` at y 96.156 um, ``gram_tdata[64]`` at 29.148 um)
   * - North pins, M5
     - centred at x 85.740 um (``core_clk``)
     - the same order and pitch centred at x 80.988 um
   * - Supply straps, M9
     - 15 VDD and 16 VSS at a 10.8 um pitch
     - 14 VDD and 15 VSS at the same pitch and offset
   * - core_clk, port delays, uncertainty, OCV
     - 909 ps (1.3: 833 ps)
     - 909 ps, release 1.2.1's budgets
   * - core_clk insertion at the registers, SS (Liberty ``min_clock_tree_path``, ``max_clock_tree_path``)
     - 226.1 and 312.5 ps (release 1.1), 230.0 and 324.3 ps (1.3)
     - 238.3 and 308.8 ps; TT 180.1 and 232.8 ps; FF 147.7 and 189.5 ps
   * - Mean core_clk arrival, SS
     - 305.5 ps (1.2.1), 312.2 ps (1.3)
     - 302.9 ps
   * - Workload power at TT
     - 53.38 mW (1.2.1), 59.96 mW (1.3)
     - 53.39 mW
   * - The slot's own static IR drop
     - VDD 1.02%, VSS 1.00% (1.2.1)
     - VDD 1.13%, VSS 1.16%, so the top keeps 1.84% of the 3%
   * - Views
     - ``mmse_slot.lef``, ``mmse_slot_SS.lib`` and the rest
     - ``mmse_slot_compact.lef``, ``mmse_slot_compact_SS.lib`` and the rest, cell ``mmse_slot``
   * - Ports, pin order, function, register map, layers
     - as above
     - unchanged

The worst drop sits at a bank, as in 1.2.1 (VSS at bank 1, VDD at bank 0,
where 1.2.1 had VDD at bank 2), on a mesh with one strap fewer of each
supply and the same bank power of 4 mW each.

Views
-----

``make views`` writes the hand-off views to ``final/views`` of the level's
build folder (``build/mmse_slot_compact/final/views`` by default). Each file
carries the level's name (``mmse_slot_compact`` below; releases up to 1.3
wrote ``mmse_slot``), and the cell in every view is ``mmse_slot``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mmse_slot_compact.gds``
     - layout, with pin labels on datatype 2 and pin shapes on datatype 251 of each metal
   * - ``mmse_slot_compact.lef``
     - abstract: outline, pins, M1 to M9 obstructions
   * - ``mmse_slot_compact_SS.lib``, ``mmse_slot_compact_TT.lib``, ``mmse_slot_compact_FF.lib``
     - timing models of mode func, each written with one corner loaded and without port drivers
   * - ``mmse_slot_compact.v``, ``mmse_slot_compact.spef``
     - final netlist and its parasitics
   * - ``mmse_slot_compact_func.sdc``, ``mmse_slot_compact_shift.sdc``
     - constraints of each mode as the block's sign-off reads them
   * - ``mmse_slot_compact_pins.txt``
     - pin order

They are built, not committed. A clean ``make views`` of a release commit
rebuilds the views of that release. On the release build of the grade (run
``release_1_3``), ``check_views.py`` found the LEF, pin order, GDS and the
SS, TT and FF views in agreement with each other and with the block.

Views as read
-------------

``scripts/check_views.py`` reads the views as the top does and holds them
against each other and against the block's own timing. For the timing it runs
``scripts/check_views.tcl`` in OpenROAD on the final database and SPEF with the
func constraints at each corner, with the port drivers left out as in the
Liberty views, and measures each figure once with the 5% derates and once
without. It exits with 1 on any mismatch, and it was seen to fail on a LEF copy
with one pin moved by one pitch.

.. list-table:: What was compared on run ``release_1_1``
   :header-rows: 1

   * - Compared
     - Found
   * - LEF outline, GDS top cell boundary and the database's die
     - the same, 171.504 x 131.760 um
   * - LEF pins against the pin order: names, directions, layers, centres, edges and order along each edge
     - 389 pins agree
   * - Pin edges against the interface description
     - agree
   * - GDS pin labels against LEF pins: each label on a pin shape of its layer inside its LEF pin
     - 389 of 389
   * - Liberty pins against LEF pins, SS and FF
     - the signal pins agree; ``VDD`` and ``VSS`` are ``pg_pin`` groups
   * - Liberty setup, hold and clock-to-output at 22 ports, and the clock tree paths, SS and FF
     - within 0.7 ps of the block's own timing without derates (the check allows 2 ps)

.. list-table:: Liberty figures against the block at SS, run ``release_1_1`` (ps)
   :header-rows: 1

   * - Port
     - Figure
     - Liberty
     - Block
     - Block with OCV
     - Block, earliest
   * - ``gram_tdata[0]``
     - setup
     - -103.7
     - -103.7
     - -85.5
     - -
   * - ``gram_tdata[0]``
     - hold
     - 147.9
     - 147.9
     - 166.9
     - -
   * - ``gram_tready``
     - clock to output
     - 579.1
     - 579.3
     - 608.3
     - 392.8
   * - ``sol_tdata[0]``
     - clock to output
     - 390.6
     - 390.9
     - 410.4
     - 367.6
   * - ``sol_tvalid``
     - clock to output
     - 503.2
     - 503.5
     - 528.6
     - 419.4
   * - ``sol_tready``
     - setup
     - -2.0
     - -2.0
     - 10.9
     - -
   * - ``apb_paddr[2]``
     - setup
     - 223.4
     - 223.4
     - 246.7
     - -
   * - ``apb_pready``
     - clock to output
     - 438.5
     - 438.8
     - 460.8
     - 308.0
   * - ``apb_irq``
     - clock to output
     - 404.5
     - 404.8
     - 425.1
     - 275.7
   * - ``scan_in[0]``
     - setup
     - -108.8
     - -108.8
     - -90.7
     - -
   * - ``scan_out[0]``
     - clock to output
     - 480.9
     - 481.6
     - 505.7
     - 455.4

Four points follow for the top:

- The Liberty views carry no on-chip variation, since OpenSTA drops the
  derates when it writes a timing model. The top derates the slot's arcs
  itself, or takes the column with OCV.
- A clock-to-output arc has one figure, the latest, which the top's timer also
  uses as the earliest. The earliest figure is lower, by up to 186 ps on the
  outputs gated by the synchronized reset (``gram_tready``, ``sol_tvalid``,
  ``apb_pready``, ``apb_irq``). A hold check at a receiver of these outputs
  must use the earliest figure in the table.
- ``VDD`` and ``VSS`` are ``pg_pin`` groups of the Liberty views, with a
  voltage map at the corner's supply. ``write_timing_model`` writes them as
  signal inputs, and the views stage rewrites them.
- ``scan_en`` has no arc, since both modes hold it by case analysis.

``check_views.py`` prints every figure of both corners, and the tables above
are taken from its output.
