Release history of the slot
===========================

The slot macro ``mmse_slot`` has seven releases. Each release is one commit,
built from an empty build folder and signed off by the ``signoff`` command. A
run that writes the record cannot also apply the release bars, so a release
takes two sign-off runs on one build. The first, with ``--record``, writes
runs/signoff.csv, which is then committed as the release commit. The second,
with ``--release``, runs from a clean clone of that commit and holds the build
to the record. All seven releases gave SIGNOFF PASS in both runs.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Level
     - core_clk in function
     - Change
     - Build run
   * - 1.5
     - 4f5cca0
     - ``mmse_slot_compact``
     - 909 ps
     - the compact slot with the status counts repaired: no count step lost, counts cleared only when both reset pins were low together
     - ``release_1_5``
   * - 1.4
     - 3a46451
     - ``mmse_slot_compact``
     - 909 ps
     - the compact slot, 10.2% less die area, its own views
     - ``release_1_4``
   * - 1.3
     - f648889
     - ``mmse_slot_1g2``
     - 833 ps
     - the 1.2 GHz grade, a drop-in for release 1.2.1
     - ``release_1_3``
   * - 1.2.1
     - ec9e3c2
     - ``mmse_slot``
     - 909 ps
     - STATUS.IDLE and ID version 0x02 in metal and vias only
     - ``release_1_2_1``
   * - 1.2
     - 4c3fb00
     - ``mmse_slot``
     - 909 ps
     - spare cells in the base layers, bank gate taps chosen at SS and FF
     - ``release_1_2``
   * - 1.1
     - ff18b3e
     - ``mmse_slot``
     - 909 ps
     - workload power at TT lowered from 61.10 mW to 53.31 mW
     - ``release_1_1``
   * - 1.0
     - a9dbd75
     - ``mmse_slot``
     - 909 ps
     - first release
     - ``release``

Sign-off's timing applies the derates of the SDC (cell and net delays 5% late
and early, the banks' cells 10%) and removes clock reconvergence pessimism.
``scripts/report_critical.tcl``, which gives the stall and broadcast figures,
applies the same derates and prints them. The banks have a typical-only
Liberty view, and figures through a bank are estimates. In each release
DRC ran on 51 of the die's 252 windows as sign-off draws them, the kit has no
antenna rules, and LVS was traced without a device deck.

Release 1.5, the compact slot with the status-count repair
---------------------------------------------------------

Release 1.5 is commit 4f5cca0, and it is signed off. It is the level
``mmse_slot_compact`` of release 1.4, built again on RTL that repairs the
status counts (design review, cases 37 and 38). A long run of short frames
no longer loses count steps, because the frame start waits while a count
has 128 or more steps queued. A reset of one domain alone, at any spacing
from a reset of the other, no longer clears the counts, because the clear
needs both resets seen together on three apb_clk edges, and the APB reset
is held until a clear has reached the APB side. After a reset of both
domains the APB reset can therefore end up to six apb_clk cycles later than
before (Trierarch-MMSE slot specification, Resets). Its ports, outline and
pin order are those of release 1.4, and its pin positions and supply straps
come from the same floorplan scripts. They were not compared with 1.4's
layout, which was not rebuilt here, and the views are new. It is the only
release that carries the repair. Releases 1.4,
1.3 and 1.2.1 keep the faults, and no layout of the 1.2 GHz grade has the
repaired RTL.

The release build (run ``release_1_5``, runs/release_1_5.rst) ran ``make
final views NUM_CORES=12`` from an empty build folder for the level, on the
RTL of d4f2949 and the flow of a1665db, whose tree repairs setup with 10 ps
in hand (15 ps before). Its sign-off run inside ``make signoff`` failed only
the crossings check, on the name of the new request register in the
configuration. With the name corrected, ``signoff run --record`` on the same
build gave SIGNOFF PASS with 29 checks, and runs/signoff.csv is commit
4f5cca0. ``signoff run --release`` from a clean clone of 4f5cca0 gave
SIGNOFF PASS with 30 checks, the record among them.

.. list-table:: Release 1.5, run ``release_1_5``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and shift
     - +13.0 ps, +425.3 ps
   * - Hold at FF, func and shift
     - +11.1 ps, +11.1 ps; bank inputs at least +19.1 ps (estimate)
   * - Workload power at TT
     - 53.26 mW (aim 53.38 mW, at most 56.0 mW)
   * - Static IR drop
     - VDD 1.12%, VSS 1.16%
   * - core_clk skew and port register skew
     - 58.7 ps (aim 50 ps), 33.2 ps (at most 45.5 ps)
   * - Cell area, cells
     - 11,392.3 um² (aim at most 11,475 um²), 86,218
   * - Utilization at the floorplan and placed
     - 62.3% and 67.0% (62.9% and 67.6% with the spares)
   * - SLVT share, gated flops
     - 8.61%, 98.84%

One aim was missed. The core_clk skew is 58.7 ps against 50 ps (54.1 ps in
release 1.4), set by the gate branches that the tree step leaves within its
12 ps band on the placement estimate.

Release 1.4, the compact slot
-----------------------------

Release 1.4 is commit 3a46451, and it is signed off. It is the level
``mmse_slot_compact`` (``signoff/mmse_slot_compact.toml``): the function of
releases 1.2.1 and 1.3 at 909 ps in a die of 162.000 x 125.280 um
(20,295 um² against 22,597 um²), built by release 1.3's RTL and the flow of
its commit with the level chosen in ``flow/levels.mk``. Its ports and pin order are those of
1.2.1 and 1.3, which sign-off's ``frozen`` check holds against release 1.2
rebuilt from its commit. Its outline, pin positions, supply straps and views
are its own, so it does not drop into a 1.2.1 or 1.3 slot.

The closure plan came from trial ``c1`` (integration notes, The compact
slot): Vt by slack and the grade's repair margins as they were, no density
change, and one new step in the tree, which moves clock gate branches to the
median arrival (runs/clock_gate_branches.rst). The release build (run
``release_1_4``, runs/release_1_4.rst) ran ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` at commit 45ed57b with an empty build folder for the
level, in the clone that holds release 1.2 rebuilt from its commit. It gave
SIGNOFF PASS with 29 checks. Its runs/signoff.csv is commit 3a46451, and
``signoff run --release`` on the same build from a clean clone of 3a46451
gave SIGNOFF PASS with 30 checks, the record among them.

.. list-table:: Release 1.4, run ``release_1_4``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and shift
     - +17.7 ps, +629.5 ps
   * - Hold at FF, func and shift
     - +11.0 ps, +15.2 ps; bank inputs at least +19.8 ps (estimate)
   * - Workload power at TT
     - 53.39 mW (aim 53.38 mW, at most 56.0 mW)
   * - Static IR drop
     - VDD 1.13%, VSS 1.16%
   * - core_clk skew and port register skew
     - 54.1 ps (aim 50 ps), 17.0 ps (at most 45.5 ps)
   * - Cell area, cells
     - 11,342.8 um² (aim at most 11,475 um²), 85,912
   * - Utilization at the floorplan and placed
     - 62.1% and 66.7% (62.7% and 67.3% with the spares)
   * - SLVT share, gated flops
     - 8.61%, 98.93%

Two aims were missed by small amounts, each with its cause in the run
record. The power is 0.015 mW over 1.2.1's, from the leakage of the larger
SLVT share and a clock tree 0.038 mW dearer, against logic that switches
less on shorter wires. The skew is 4.1 ps over the aim, set by two branches
that the tree step saw within its band on the placement estimate.

Release 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 is commit f648889, and it is signed off. It is the level
``mmse_slot_1g2`` (``signoff/mmse_slot_1g2.toml``), which has the function of
release 1.2.1 with core_clk at 833 ps. It is a drop-in for a release 1.2.1
slot, with the same ports, outline, pin shapes, pin order and supply straps.
From this release the STATUS.IDLE and ID change of release 1.2.1 is part of
rtl/ and tb/, and its three flops are scan flops on the chains (8,957 in all).

No pipeline stage was added. The schedule keeps 454 cycles a four-iteration
problem, which is 378.2 ns against the goal of 392 ns. Closure came from three
steps:

- Vt by slack ahead of sizing, which ends at 17.9% SLVT against the 28%
  allowed.
- Repair that keeps 10 ps of setup in hand at placement and 15 ps after the
  tree.
- A tree step that brings the port registers to the mean arrival. The port
  register skew is 21.0 ps against 41.6 ps allowed, where release 1.2.1 read
  43.0 ps against 45.5 ps.

The closure plan and its trials are described in the integration notes,
section The 1.2 GHz grade.

Build and sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build is run ``release_1_3`` (runs/release_1_3.rst). It ran in the
clone that had rebuilt release 1.2 from an empty build folder (run
``rebuild_1_2``), with the grade's build folder empty. At commit 3d48170,
``make base final views NUM_CORES=12`` found the base done with its recorded
digest and built the grade in 90 minutes. The clone was then moved to commit
8bd88f2, which changes no input of a layout stage (the view script gained a TT
view), and ran ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``.

``signoff run --record`` gave SIGNOFF PASS with 29 checks. The ``frozen``
check found 0 changes to ports, pins, pin order and outline against release
1.2 rebuilt from 4c3fb00. ``equiv`` proved 8,961 of 8,961 registers against
the synthesized netlist, ``rtl`` found 0 differences from the RTL in 64 random
runs of 20,000 cycles, and ``crossings`` took the IDLE synchronizer
(``core_idle``) with the others. All nine checks of ``make signoff``, the
sign-off run and the own checks, passed in 46.4 minutes. The record
(runs/signoff.csv) is commit f648889, and ``signoff run --release`` on the same
build from a clean clone of f648889 gave SIGNOFF PASS with 30 checks, the
record among them. Nothing stood in ``signoff/pending`` or ``tb/pending``.

.. list-table:: Figures of run ``release_1_3``
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Result
   * - Setup at SS, func / shift
     - slack >= 0
     - +10.6 ps / +619.6 ps
   * - Hold at FF, func and shift
     - slack >= 0
     - +10.2 ps at a lane register
   * - Stall paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +69 ps / +87 ps
   * - Broadcast paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +360 ps / +57 ps
   * - Stall and broadcast paths, setup at SS, shift (timed through the clock
       gates)
     - slack >= 0
     - +4.236 ns and +4.527 ns
   * - Time a four-iteration problem
     - at most 392 ns
     - 454 cycles, 378.2 ns
   * - Workload power at TT
     - at most 61.1 mW
     - 59.96 mW (banks 26.66 mW with 4.4 mW each counted, clock 6.71 mW,
       leakage 0.76 mW)
   * - Port register skew, core_clk, SS
     - at most 41.6 ps
     - 21.0 ps
   * - Clock pin slew, TT
     - at most 60 ps
     - 44.4 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.12% / 1.09%, banks at 4.4 mW
   * - SLVT share
     - at most 28%
     - 17.86%
   * - Flops behind clock gates
     - at least 85%
     - 98.93% (8,861 of 8,957, 96 spare flops left out)
   * - Cell area
     - aim 11,930 um²
     - 12,010.6 um², spares included
   * - Cells, routed
     -
     - 93,994 (1,062 spares)

The worst setup path at SS runs from ``lane_block[0].u_lane.product0_s3[1]``
through a carry chain of 24 cells to
``u_vrf.slice_block[0].entry_block[1].p_register[6]``. The worst hold path at
FF runs from ``lane_block[2].u_lane.low1_s2[8]`` to
``lane_block[2].u_lane.product1_s3[8]``.

The flow's slack equals sign-off's at the worst 20 setup and 20 hold endpoints
of each mode, all 80 to 0.0 ps, when the SPEF is read before the SDC with
sign-off's Liberty files (runs/slack_correlation_1_3.rst). With the platform's
Liberty files, 37 of the 40 shift endpoints have no check, because the
platform's clock gates pass no rising edge with ``scan_en`` at 1, and the
correlation script fails on that.

Cell area
~~~~~~~~~

One aim was missed. The cell area is 12,010.6 um², 0.7% over the 11,930 um²
(release 1.2.1 plus 5%) that the grade aimed at. Nearly all of the 648.9 um²
more is buffering on data paths that timing-driven global placement keeps at
833 ps. Its second timing-driven pass took out the buffers of the first and
put back 11,995 at 833 ps (run ``g1``) against 4,227 at 909 ps (the log of
release 1.2). Hold buffers add 49.2 um² (3,430 against 2,754) and the logic
itself 30.0 um².

Closure needs that buffering. Run ``g3`` placed the release floorplan with
global placement reverting its resizer's changes. The cell area at placement
fell by 626 um², but after the Vt pass and repair setup stood at -41.0 ps with
a TNS of -30.3 ns. A larger SLVT share on the buffered placement is what is
left to take area back.

Release 1.2.1, STATUS.IDLE in metal only
----------------------------------------

Release 1.2.1 is commit ec9e3c2, and it is signed off. It adds STATUS bit 1
(IDLE) and the ID version 0x02 (the specification, section Idle status) to
release 1.2 in metal and vias only, on 21 of its spare cells (18 gates and
3 flops). Its cells are those of release 1.2, in the same places.

The RTL and bench change is eco/idle.patch. The make of ec9e3c2 applies it to a
copy of that commit's rtl/ and tb/, which are those of the base
(``git diff ff18b3e ec9e3c2 -- rtl tb`` is empty). The layout change is
``eco/idle_change.tcl``, mapped onto the spares by
``flow/scripts/eco_spares.tcl``. From release 1.3 the change is part of rtl/
and tb/.

The base layers are those of release 1.2. At commit ec9e3c2, ``make signoff``
rebuilds release 1.2 from its commit 4c3fb00 in a separate folder
(``make base``), and holds the digest of its base layers (366,339 instances) to
the one recorded at its release. Only then does it run the change
(``make metal_eco``).

Build and sign-off of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build is run ``release_1_2_1`` (runs/release_1_2_1.rst). A clean
clone of bf63c7a with an empty build folder and an empty HOME ran
``make base NUM_CORES=12``, and the base digest came out equal to the recorded
one. The clone was then moved to e218160, which changes no input of the base
because the base is built from 4c3fb00 whatever the checkout. There it ran
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``. The change took 21 spares
in 9 clusters and routed 64 nets with all other nets held as special wiring.

``signoff run --record`` gave SIGNOFF PASS with 29 checks. The ``frozen``
check kept base layers, placement, ports, pins, pin order and outline against
the rebuilt release 1.2, with 0 cells added, removed, resized or moved and 94
nets rerouted (at most 170). ``equiv`` proved the layout's netlist against the
synthesis of the patched RTL, ``rtl`` proved it against the patched RTL, and
``crossings`` took the new synchronizer. The record (runs/signoff.csv) is
commit ec9e3c2, and ``signoff run --release`` on the same build from a clean
clone of ec9e3c2 gave SIGNOFF PASS with 30 checks. ``signoff/pending`` is
empty.

Of the ten checks of ``make signoff`` at e218160, nine passed, the sign-off run
and eight of the nine own checks. ``final_floorplan`` failed because it looked
for the floorplan database in the base flow folder of the checkout, which a
release 1.2.1 build does not have. The target was corrected in commit f022953,
and ``final_floorplan`` then passed on the same build.

.. list-table:: Figures of run ``release_1_2_1``
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Setup at SS, func / shift
     - slack >= 0
     - +8.5 ps / +631.8 ps
   * - Hold at FF, func and shift
     - slack >= 0
     - +9.8 ps at a lane register
   * - Hold at the new synchronizer's second stage, FF
     - slack >= 0
     - +13.5 ps, the smallest margin of the change
   * - Stall paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +193 ps / +96 ps
   * - Broadcast paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +429 ps / +58 ps
   * - Workload power at TT
     - at most 56.0 mW
     - 53.38 mW
   * - Port register skew, core_clk, SS
     - at most 45.5 ps
     - 43.0 ps
   * - Clock pin slew, TT
     - at most 60 ps
     - 45.3 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.02% / 1.00%
   * - Timing exceptions
     - no new exception
     - 8, over 120 endpoints (116 in release 1.2)
   * - Cells and cell area
     - unchanged
     - 85,811 and 11,361.7 um²
   * - Nets rerouted
     - at most 170
     - 94

The stall paths lost 14 ps of setup at SS against release 1.2 (+207 ps), and
the bank gate enables 15 ps, because the change hangs a spare buffer on the
output net of the stall register. Setup in shift fell by 22.9 ps on the path
from the APB reset synchronizer to the reset notice synchronizer, because the
clear of the read data now reads the QN of the APB reset register.

The three new flops (one on core_clk, two on apb_clk) are in no scan chain.
A flop can join a chain in metal only by changing its neighbours' SI nets and
the chain lengths that the test patterns rely on. Scan therefore does not test
these three, and a stuck fault on them shows only through the IDLE bit. The
bench change touched two lines of the existing bench, the ID value and the
STATUS mask of unused bits. The base-layer digest covers cells, places,
orientations and status, not the layout inside the cells, which the base's GDS
cells hold.

Worst hold as read by the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.2.1 the table of targets against results placed the worst
hold of release 1.2 at a scan link. In sign-off the worst hold path of both
releases ends at the D input of a lane register
(``lane_block[2].u_lane.low2_s2[6]`` to ``product2_s3[6]``), +9.8 ps at FF.
``report_bank_paths.tcl`` read its worst hold on the flow's SPEF at a scan
input instead (5.8 ps in release 1.2, 5.9 ps in release 1.2.1).

The script read the SDC before the SPEF. The port budgets were then counted
from another reference register, and the hold path of each input read 8.2 ps
low at FF (runs/slack_correlation_1_2_1.rst). The 5.9 ps path from
``scan_in[5]`` has 14.0 ps in sign-off. The own timing checks now read the SPEF
ahead of the SDC and give the worst hold that sign-off gives (+9.8 ps on
release 1.2.1, +10.2 ps on release 1.3).

Release 1.2, spare cells in the base
------------------------------------

Release 1.2 is commit 4c3fb00, and it is signed off. It keeps the function,
ports and outline of release 1.1 and all of its targets. It adds 48 clusters
of spare cells (1,056 cells, 114.07 um², 1.2% of the cells) to the base layers
for metal-only changes, as described in the integration notes, section Spare
cells. ``git diff ff18b3e -- rtl tb`` was empty at this release.

It also chooses the clock taps of the bank gates at SS and FF together. The
tree stage scores each candidate tap by the larger of two errors against the
mean of the bank's port registers (late arrival at SS, early arrival at FF),
measures each round and keeps the nearest. The hold repairs give the banks'
clock pins 10 ps of hold uncertainty above the SDC's 8 ps. Every bank input
now holds at least 14.2 ps at FF (release 1.1: +2.8 ps), and none of the worst
100 hold endpoints is a bank input (release 1.1: 38).

Build and sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build is run ``release_1_2`` (runs/release_1_2.rst). A clean clone
of commit b4cc11e with an empty build folder and an empty HOME ran
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in 138 minutes. Before the
sign-off step the clone was moved to b8853fe, which changes no input of a build
stage. ``signoff run --record`` gave SIGNOFF PASS with 28 checks, and all nine
checks of ``make signoff``, the sign-off run and eight own checks, passed. The
record is commit 4c3fb00, and ``signoff run --release`` on the same build from
a clean clone of 4c3fb00 gave SIGNOFF PASS with 29 checks.

.. list-table:: Figures of run ``release_1_2``
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Setup at SS, func / shift
     - slack >= 0
     - +8.5 ps / +654.7 ps
   * - Hold at FF, func and shift
     - slack >= 0
     - +9.8 ps at a lane register, bank inputs at least +14.2 ps (estimate)
   * - Stall paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +207 ps / +92 ps
   * - Broadcast paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +429 ps / +58 ps
   * - Workload power at TT
     - at most 56.0 mW
     - 53.37 mW (banks 24.46 mW, clock 6.14 mW)
   * - Port register skew, core_clk, SS
     - at most 45.5 ps
     - 43.2 ps
   * - core_clk insertion and skew, SS
     -
     - mean 305.4 ps, skew 77.3 ps
   * - Clock pin slew, TT
     - at most 60 ps
     - 45.3 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.02% / 1.00%
   * - Cell area
     - not above 11,641.8 um²
     - 11,361.7 um², spares included
   * - Cells, synthesized / routed
     -
     - 78,571 / 85,811 (1,056 spares)
   * - Hold buffers
     -
     - 2,754 (release 1.1: 3,011)
   * - SLVT share
     - at most 28%
     - 3.75%

The port register skew rose to 43.2 ps, 2.3 ps inside the limit (release 1.1
kept 9.3 ps), at ``u_vrf.slice_block[0].entry_block[2].x_register[6]``, the
register before ``scan_out[3]``. Setup fell by 2.3 ps and the core_clk skew
rose by 8.6 ps. The tree stage read -86.9 ps of setup before repair (release
1.1: -45.8 ps) on the same RTL, and no run isolated the share of the spares in
that. The taps of banks 0 and 1 stay 13 ps to 15 ps early at SS, because no
tap within 60 um comes nearer, and their paths meet setup and hold. Of the
rtl compare points, 674 of 27,305 rest on random simulation, and the broadcast
group is not checked in shift.

Release 1.1, workload power
---------------------------

Release 1.1 is commit ff18b3e, and it is signed off. It lowers the power of
sign-off's workload at TT from 61.10 mW to 53.31 mW (target 56.0 mW) and holds
all targets of release 1.0. The ``power`` check runs 7,134 ns of the bench's
workload at 1.1 GHz with its switching activity and adds 4 mW for each bank.

Build and sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build is run ``release_1_1`` (runs/release_1_1.rst). A clean clone
of commit 013fdb0 with an empty build folder and an empty HOME ran
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in 148 minutes.
``signoff run --record`` gave SIGNOFF PASS with 28 checks and wrote
runs/signoff.csv, committed as ff18b3e. ``signoff run --release`` on the same
build from a clean clone of ff18b3e gave SIGNOFF PASS with 29 checks. The
commits after 013fdb0 change own check scripts, documents and run records
only, none of them an input of a build stage.

Eight of the nine checks of ``make signoff`` passed at 013fdb0.
``final_floorplan`` failed because its scan-enable count took the four bank
gates, whose test enable is tied low by design, for loose SE pins. The check
was corrected in commit 276a450, and at ff18b3e on the same build
``final_floorplan`` and ``scan_shift`` passed. ``signoff/pending`` is empty.

.. list-table:: Figures of run ``release_1_1``
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Setup at SS, func / shift
     - slack >= 0
     - +10.8 ps / +669.7 ps
   * - Hold at FF, func and shift
     - slack >= 0
     - +2.8 ps at a bank input (estimate)
   * - Stall paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +174 ps / +94 ps
   * - Broadcast paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +411 ps / +51 ps
   * - Workload power at TT
     - at most 56.0 mW
     - 53.31 mW (banks 24.46 mW, clock 6.11 mW)
   * - Port register skew, core_clk, SS
     - at most 45.5 ps
     - 36.2 ps
   * - core_clk insertion and skew, SS
     -
     - mean 303.6 ps, skew 68.7 ps
   * - Clock pin slew, TT
     - at most 60 ps
     - 42.7 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.02% / 1.00%
   * - Cell area
     - not above 11,641.8 um²
     - 11,255.1 um²
   * - Cells, synthesized / routed
     -
     - 78,571 / 84,894
   * - SLVT share
     - at most 28%
     - 2.11%

Where the 7.79 mW went
~~~~~~~~~~~~~~~~~~~~~~

Three changes lowered the power:

- Each bank has a clock gate enabled by its access, so its clock pin sees
  only the 66.9% of edges on which it reads or writes.
- The clock tree is built with 12 sinks a leaf in place of 8.
- The lanes' imaginary products take zero operands in the ops that never read
  them.

The table splits sign-off's ``power/instances.tsv`` of each release run by
``scripts/power_breakdown.py``.

.. list-table:: Workload power at TT in mW, runs ``release`` and ``release_1_1``
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
     - Change
     - Cause
   * - Banks, the 4 mW each that the power check adds
     - 16.00
     - 16.00
     - 0
     -
   * - Banks, their own power
     - 12.39
     - 8.47
     - -3.92
     - bank clock gates
   * - Clock tree buffers
     - 8.80 (3,417 cells)
     - 5.89 (1,829 cells)
     - -2.91
     - 12 sinks a leaf
   * - Clock gates
     - 0.17
     - 0.22
     - +0.05
     - the four bank gates
   * - Registers
     - 5.78
     - 5.67
     - -0.11
     -
   * - Logic
     - 17.72
     - 16.78
     - -0.94
     - zero imaginary operands
   * - Hold buffers
     - 0.25
     - 0.29
     - +0.04
     -
   * - Total
     - 61.10
     - 53.31
     - -7.79
     -

The hold repair margin stays at 15 ps. The price of the saving, inside the
limits, is that the worst hold slack fell from +8.2 ps to +2.8 ps (a bank
input, on the banks' typical view). The skew of the tree rose by 2.4 ps, its
worst clock pin slew by 7.9 ps and the port register skew by 9.3 ps, and hold
repair added 160 buffers. The three changes were built and signed off
together only, and the split above separates them by the classes of the
breakdown.

Mutants
~~~~~~~

Sign-off's mutants check drew 32 mutants of all kinds and 20 of control. It
caught 29 and all 20 control mutants, one survived, and two were set aside by
its rule and redrawn. No mutant survives that did not survive release 1.0.

The survivor is that of release 1.0. A clock gate's test enable held at 1
clocks a stage that reloads its own value during a stall, which no port can
see. The unit testbench ``core_tb`` catches it with the assertion
``stall_gate``.

The rule sets aside a mutant that changes only a RAM's idle pins, unused reads
or order of words, or scan mode. One of the two set aside (mutant 13) is on the
enable of the new bank gate, with ``write_en`` stuck at 1 in
``read_en | write_en``. It clocks the bank on idle cycles with ``ce_in`` high,
which reads a word that nothing takes, so no port and no locked bench can see
it. The other (mutant 7) holds the pair gate enable of the reduction tree at 1.

Release 1.0
-----------

Release 1.0 is commit a9dbd75, and it is signed off. Its build is run
``release`` (runs/release_1_0.rst). A clean clone of commit f7fec96 with an
empty build folder ran ``make signoff NUM_CORES=12``, which rebuilt the slot
from the RTL to GDS and the hand-off views in 92 minutes and passed all own
checks. The sign-off run inside it asked for ``--release`` and ``--record``
together, which the command refuses. A run with ``--record`` alone on the same
build gave SIGNOFF PASS with 28 checks, and its figures are runs/signoff.csv at
commit a9dbd75. ``signoff run --release`` on that build from a clean clone of
a9dbd75 gave SIGNOFF PASS with 29 checks. ``make signoff`` was run again in the
same clone at 954109d, which changes documents and run records only, and all
nine of its checks passed.

.. list-table:: Figures of run ``release``
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Setup at SS, func / shift
     - slack >= 0
     - +12.0 ps / +647.4 ps
   * - Hold at FF, func and shift
     - slack >= 0
     - +8.2 ps at a bank input (estimate)
   * - Stall paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +91 ps / +143 ps, 151 endpoints
   * - Broadcast paths, setup at SS / hold at FF, func
     - slack >= 0, no exception
     - +461 ps / +41 ps, 136 endpoints
   * - Cycles per four-iteration CG problem
     - at most 600
     - 454
   * - Workload power at TT
     -
     - 61.10 mW (banks 28.39 mW, clock 8.96 mW)
   * - Port register skew, core_clk, SS
     - at most 45.5 ps
     - 26.9 ps
   * - core_clk insertion and skew, SS
     -
     - mean 298.5 ps, skew 66.3 ps
   * - Clock pin slew, TT
     - at most 60 ps
     - 34.8 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.19% / 1.16%
   * - Cell area
     -
     - 11,641.8 um²
   * - Cells, synthesized / routed
     -
     - 78,844 / 86,324
   * - Mutants caught
     -
     - 29 of 30, 20 of 20 of control

The first version of the run record called the figures of
``report_critical.tcl`` figures without OCV, which was wrong. The script
applies the derates of the SDC, as sign-off does.

One mutant survives sign-off's bench, a clock gate's test enable held at 1,
which changes no port. The unit testbench ``core_tb`` catches it (assertion
``stall_gate``). Detailed route of the new tree without the chain reorder,
and of the reorder without the new tree, were not run. Their effects are
separated at the tree stage and global route only.

Lane count
~~~~~~~~~~

LANES is 4. Two lanes give 52,554 cells against 79,397 at synthesis, but 754
cycles per problem against the limit of 600 (runs/synth_lanes.rst). The
latency bounds of the specification hold for four lanes only.

Rebuilding and signing off earlier releases
-------------------------------------------

Each release stays buildable from its commit in an empty build folder, and
its verdict stands in its run record. The lock has grown since these releases.
At the commit of release 1.0, 1.1 or 1.2, a sign-off run now finds a locked
bench that has changed (the ID value 0x4D4D5302 and the IDLE tests) and the
locked limits of the grade, so its ``lock`` check fails there. The lock has
also grown past the commits of releases 1.2.1 and 1.3. These two releases are
built by the make of their commits and signed off again at the head by
configurations kept there.

.. list-table::
   :header-rows: 1

   * - Release
     - Rebuilt by
     - Signed off again
   * - 1.3
     - the make of f648889, after release 1.2 is rebuilt from 4c3fb00 as the
       start of the drop-in proof
     - ``make signoff_1_3`` at the head, run ``signoff_1_3_head``
   * - 1.2.1
     - the make of ec9e3c2, on release 1.2 rebuilt from 4c3fb00
     - ``make signoff_1_2_1`` at the head, run ``signoff_1_2_1_head``
   * - 1.2, 1.1, 1.0
     - ``git checkout 4c3fb00``, ``ff18b3e`` or ``a9dbd75``, then
       ``make signoff NUM_CORES=12``
     - not at the head, since the ``lock`` check of their commits fails

``make signoff_1_2_1`` builds release 1.2.1 by the make of ec9e3c2 and runs
``signoff/mmse_slot.toml`` at the head, with the constraints of release 1.2.1
kept in eco/constraints, then the own checks of its commit. At commit 9a1c113
(run ``signoff_1_2_1_head``) the change came out equal byte for byte to the
signed-off one. Sign-off gave SIGNOFF PASS with 30 checks, the lock and the
record among them, and the ten checks of ``make signoff_1_2_1`` passed.

``make signoff_1_3`` builds release 1.3 by the make of f648889 in
``build/mmse_slot_1_3``, on release 1.2 rebuilt from its commit, then runs
``signoff/mmse_slot_1g2.toml`` at the head on that build, with the head's
constraints at 833 ps, and the own checks of its commit. The build (run
``rebuild_1_3``, 105 minutes at 12 threads beside other runs) gave a final
netlist and DEF equal byte for byte to those of run ``release_1_3``. At
commit 45ed57b (run ``signoff_1_3_head``) sign-off gave SIGNOFF PASS with 30
checks, the lock and the record among them, and the eight own checks of
f648889 passed.

Two rebuilds of earlier releases came out as their release builds did. A
clean clone of a9dbd75 ran ``make final views NUM_CORES=12`` (run
``rebuild_1_0``, 111 minutes) and gave setup +12.0 ps at SS, hold +8.2 ps at
FF, 86,324 cells and 11,641.8 um². The sign-off command was not run on that
rebuild. ``make base`` rebuilt release 1.2 from 4c3fb00 (run ``rebuild_1_2``,
112 minutes) with the same violation counts in each pass of detailed route
and a base-layer digest equal to the recorded one.
