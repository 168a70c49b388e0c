Trierarch-MMSE slot specification
=================================

The slot solves the regularized 16-user Gram system A x = b of a massive-MIMO
uplink, where A = H^H H + σ²I is the 16 x 16 complex Hermitian matrix and
b = H^H y, without forming an inverse. The Gram builder delivers A fully formed,
regularization included. Each problem is solved by conjugate gradient (CG) or by
Gauss-Seidel (GS) sweeps, with an iteration count of 1 to 8, starting from x = 0.
The block is one flat hard macro, ``mmse_slot``, clocked at 1.1 GHz, and the chip
places twelve copies of it.

Release 1.3 is the 1.2 GHz grade of the same macro, signed off as the level
``mmse_slot_1g2`` with core_clk at 833 ps in function. It has the function,
ports, outline and pins of release 1.2.1, and it drops into the place of a
1.2.1 slot on the chip. Where a figure below depends on the clock, it is
given for both grades.

Release 1.4 is the compact slot, signed off as the level ``mmse_slot_compact``:
the function of release 1.3, with core_clk at 909 ps, in a die of 162.000 x
125.280 um. It keeps the ports and pin order of releases 1.2.1 and 1.3, while
its outline, pin positions and supply straps are its own, so it is a new
implementation with its own views rather than a drop-in. Every figure below
that holds at 909 ps holds for it.

This document describes the RTL of release 1.5, the compact slot with the
status counts repaired. Releases 1.4, 1.3 and 1.2.1 differ from it in two
places only. They take a frame start whatever the queue of count steps, so
256 queued steps can be lost, and they clear the counts whenever the core is
in reset while the APB reset, seen through a second synchronizer, is
present, with the APB reset ending at the second rising edge after
``apb_rst_n`` rises.

The port list, stream framing and register map are in the interface description
(Trierarch-MMSE slot interface). This document defines what the slot computes,
to the bit, and how it is built.

Problem flow
------------

A problem arrives as one frame of 68 beats on the Gram stream, four complex
entries a beat. Beats 0 to 63 carry A in row-major order: beat t holds row t/4,
columns 4(t mod 4) to 4(t mod 4) + 3. Beats 64 to 67 carry b, four elements a
beat. The first beat's ``gram_tuser`` carries the tag, the method and the
iteration count.

Four single-port SRAM banks of 256 words of 32 bits hold the problems. Column j
of A and element j of b live in bank j mod 4, so entry e of every beat is written
to bank e and all four banks share one address. A problem takes 68 words of each
bank. The slot ring has three problem slots, at bank addresses 0, 68 and 136. A
slot is in use from the first beat of its frame until the solver's last read of
it (until the solver takes it, for a frame with a framing error), so a solved
problem that waits to retire holds none. Slots are used in ring order, and
solutions leave in the order in which their frames arrived.

Each word holds one complex entry, I in bits 15:0 and Q in bits 31:16, exactly
as it arrived.

Number formats
--------------

All values are two's complement integers. The real values that they stand for
are fixed by the Gram builder's scaling.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (I and Q each)
     - Weight of the least significant bit
   * - Matrix entry a (input)
     - 16 bits
     - 2^-14 (so A spans -2 to +2)
   * - Right-hand side b (input)
     - 16 bits
     - 1 unit
   * - Vectors x, r, p, Ap (internal)
     - 18 bits
     - 1/4 unit
   * - Solution x (output)
     - 16 bits
     - 1 unit
   * - Dot products r^H r and p^H Ap
     - 40 bits, real
     - 1/16 unit squared
   * - Step sizes α and β
     - 18 bits, real, never negative
     - 2^-12

The internal vectors carry two fractional bits more than the streams, so b enters
as 4b, exactly, and the solution leaves rounded by two bits.

Rounding and saturation
^^^^^^^^^^^^^^^^^^^^^^^

Every narrowing rounds to nearest with ties away from zero, then saturates.
``round(v, s)`` is v / 2^s rounded so: for v >= 0 it is (v + 2^(s-1)) >> s, and
for v < 0 it is -((-v + 2^(s-1)) >> s). ``sat(v, n)`` clamps v to
[-2^(n-1), 2^(n-1) - 1]. Each saturation that changes a value sets the problem's
saturation flag (see Solution and status). The complex operations below apply
``round`` and ``sat`` to I and Q separately.

Products and sums before a narrowing are exact. The matrix-vector sum of 16
products of 16 by 18 bits fits 40 bits, so its accumulators never overflow. A
dot product can reach +2^39 only when every term is at its extreme, and
``sat(v, 40)`` then applies.

Reciprocal and step sizes
-------------------------

Normalization
^^^^^^^^^^^^^

``norm(v)`` takes a 40-bit v > 0 and gives an 18-bit mantissa m, with
2^17 <= m < 2^18, and a shift n:

1. n is the number of leading zeros of v as a 40-bit word (n >= 1, since v is
   positive).
2. M = v << n, so that bit 39 of M is set.
3. m = (M + 2^21) >> 22. If m = 2^18, then m = 2^17 and n = n - 1.

For v = 0, ``norm`` gives m = 0 and n = 0. After the rounding carry n can be 0
(v = 2^39 - 1 gives m = 2^17 and n = 0).

Then v is close to m · 2^(22 - n). A value that is not positive (pAp < 0, or a
diagonal a < 0) is never normalized for use: the rules below set halt or skip the
row instead, and the hardware's mantissa for it is left undefined.

Reciprocal of a mantissa
^^^^^^^^^^^^^^^^^^^^^^^^

``recip(m)`` gives an 18-bit unsigned q with q / 2^17 close to 2^17 / m, that is,
the reciprocal of m / 2^17. It is a table seed and one Newton step:

1. k = bits 16 to 11 of m (the six bits below the leading one).
2. s = SEED[k], where SEED[k] is 65536 / (129 + 2k) rounded to nearest, that is
   (131072 + 129 + 2k) div (258 + 4k). The 64 entries run from 508 (k = 0) to
   257 (k = 63) and fit 9 bits.
3. t = m · s (27 bits).
4. c = 2^27 - t.
5. y = s · c (36 bits).
6. q = (y + 2^17) >> 18.

q never exceeds 2^17, and its error is below 2^-13 of its value.

Step-size quotient
^^^^^^^^^^^^^^^^^^

``quotient(num, den)`` forms num / den in the step-size format, for num >= 0 and
den > 0:

1. (mn, en) = norm(num) and (md, ed) = norm(den).
2. P = mn · recip(md) (36 bits, unsigned).
3. sh = 22 + en - ed.
4. If sh >= 1, c = (P + 2^(sh-1)) >> sh; if sh <= 0, c = P << -sh.
5. The result is c clamped to 2^17 - 1 (which sets the saturation flag when it
   clamps).

α = quotient(rs, pAp) and β = quotient(rs_new, rs). The hardware computes
recip(md) of rs while the matrix pass runs, so β needs only the multiply and the
format step once rs_new is known.

Conjugate gradient
------------------

Scaling an 18-bit vector element v by an 18-bit step size γ is
``scale(γ, v) = round(γ · v, 12)``, with the product exact (36 bits). The scaled
value is not narrowed on its own; only the sum that it enters is saturated to 18
bits.

Initialization:

1. x = 0, r = 4b, p = r.
2. rs = sat(Σ |r_i|², 40), where |r_i|² = r_I² + r_Q².
3. halt = 0.

Iteration k = 1 to count:

1. Ap_i = sat(round(Σ_j A_ij p_j, 14), 18) for each row i. The complex product is
   (a_I p_I - a_Q p_Q) + j(a_I p_Q + a_Q p_I).
2. pAp = sat(Σ_i (p_I Ap_I + p_Q Ap_Q), 40), the real part of p^H Ap.
3. If pAp <= 0 or rs = 0, halt is set and stays set for the rest of the problem.
4. α = 0 if halt, else quotient(rs, pAp).
5. x_i = sat(x_i + scale(α, p_i), 18) and r_i = sat(r_i - scale(α, Ap_i), 18),
   for every i.
6. In the last iteration the problem ends here. Otherwise:
7. rs_new = sat(Σ |r_i|², 40).
8. β = 0 if halt, else quotient(rs_new, rs).
9. p_i = sat(r_i + scale(β, p_i), 18).
10. rs = rs_new.

With halt set, α = β = 0, so x and r stop changing and p = r. The passes still
run, and a saturation in them (of Ap or pAp, say) still sets the saturation flag. This keeps a
converged x when the residual reaches the rounding floor (pAp rounds to 0) and
never divides by zero. The iteration schedule is unchanged by halt.

Gauss-Seidel
------------

Initialization: x = 0, the r slot holds 4b, and for each row i the diagonal
reciprocal is prepared from a = Re(A_ii), the I half of the diagonal entry (its Q
half is used only in the row sums):

- if a <= 0, row i is skipped in every sweep: x_i keeps its value, and the
  row's sums set no saturation flag;
- otherwise (m, n) = norm(a), taking a as a 40-bit value, and d_i = recip(m).
  Because a has at most 15 magnitude bits, 25 <= n <= 39 and m is exact.

A sweep visits the rows in order i = 0 to 15, and each row sees the x values
already updated in this sweep:

1. g_i = sat(round(Σ_j A_ij x_j, 14), 18), over all j including i.
2. e_i = sat(4b_i - g_i, 18).
3. Δ_i = sat(round(e_i · d_i, 42 - n_i), 18), with the product exact.
4. x_i = sat(x_i + Δ_i, 18).

The count gives the number of sweeps.

Solution and status
-------------------

The solution is x_out_i = sat(round(x_i, 2), 16) for i = 0 to 15, in the
solution stream's four beats. With each solution the slot returns the tag of its
frame and two status bits:

- saturation: some narrowing of this problem saturated (a vector element, a dot
  product, a step size or the output);
- framing error: the frame did not have exactly 68 beats with ``gram_tlast`` on
  the last one. Such a frame is not solved. Its solution is all zeros, with the
  saturation bit clear, and it leaves in its turn like any other.

Framing
^^^^^^^

``gram_tlast`` always ends a frame, and the next beat starts a new one. A frame
that ends before beat 67 is short. A frame whose beat 67 lacks ``gram_tlast`` is
long, and its beats after 67 are accepted and discarded until the beat with
``gram_tlast``. Tag, method and count are taken from the first beat of the frame.
A core reset in mid-frame therefore costs one solution with the framing bit set,
after which frames line up again.

Throughput and latency
----------------------

A CG iteration takes 117 cycles with four lanes, and a four-iteration CG problem
must retire at most every 600 cycles when problems arrive back to back. In the
1.2 GHz grade such a problem must also retire at most every 392 ns, which is 470
cycles at 833 ps. The matrix-vector pass takes 256 / LANES cycles of issue.

Schedule
^^^^^^^^

The sequencer issues one operation a cycle on a fixed schedule. With four lanes
a CG problem runs as follows (cycles of issue, unstalled):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - take the problem from the slot ring
     - 1
   * - r = p = 4b, x = 0, rs = r^H r started
     - 4
   * - Ap = A p, one bank read and one row quarter a cycle
     - 64, then 5 waiting for Ap_15
   * - pAp pass, then α in every lane's operand register
     - 4, then 19 (sum registered 7 cycles after the last operation, α 13 later)
   * - x += α p and r -= α Ap in one pass
     - 4
   * - rs_new pass, then β
     - 4, then 13 (β 7 cycles after rs_new)
   * - p = r + β p, and the next matrix pass follows at once
     - 4
   * - one iteration
     - 117
   * - last iteration (no rs_new, β or p)
     - 96, then 2 cycles of tail

The copy of x into the output FIFO and the next problem's initialization overlap
the tail, so back-to-back four-iteration problems retire every 454 cycles. A GS
problem spends 4 cycles on initialization and 16 on the diagonal reads, then 17
cycles a row, 272 a sweep. A frame with a framing error takes 9 cycles and no
computation.

α path
^^^^^^

The budget from the registered pAp sum to α in every lane's operand register is
14 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - pAp sum register in the reduction tree
   * - 1, 2
     - normalization: byte leading-zero count and coarse shift, then fine shift, rounding and its carry
   * - 3
     - seed table
   * - 4 to 8
     - Newton step: m · s as carry-save rows, their sum, c = 2^27 - t, s · c as carry-save rows, q
   * - 9 to 11
     - α multiply: rows reduced to four, final add, shift of P by sh - 1 with the overflow test
   * - 12
     - format: rounding and clamp
   * - 13
     - broadcast register in the scalar unit
   * - 14
     - operand register in each lane

The assertion ``alpha_budget`` in the unit testbench ``core_tb`` checks this
budget in every CG iteration, with and without stalls. It requires α, computed
by the rules above, in every lane's operand register 14 unstalled cycles after
the registered pAp sum.

β uses the reciprocal of rs prepared during the matrix pass, so it needs only
normalization (cycles 1 and 2), the multiply (3 to 5), the format (6) and the
broadcast register (7). The centre of the die is within 110 um of every lane, so
the broadcast register reaches every lane's operand register in one cycle. α and
β share that register (``u_scalar`` step bits). In the routed layout of release
1.0, 29 buffers sit on its paths to the 136 lane operand register inputs
besides the lanes' operand select logic, at most two of them on any one path, and
the worst of these paths has 461 ps of setup slack at SS at 909 ps.

The 1.2 GHz grade keeps the same 14 cycles, which are all that the α path is
allowed. The scalar unit, the broadcast and the stall must therefore meet
833 ps without a further stage.

Latency is counted from the last beat of a frame to the last beat of its
solution, with ``sol_tready`` held high and no other problem in the slot. It is
at most 300 + 150 · count cycles for CG, 300 + 450 · count cycles for GS and 300
cycles for a frame with a framing error. These bounds hold for four lanes only,
because the LANES parameter changes the schedule.

Time at each clock
^^^^^^^^^^^^^^^^^^

The schedule and the bounds are counted in core_clk cycles. Both grades run the
present RTL and have the same cycle figures, which come to these times:

.. list-table::
   :header-rows: 1

   * - Figure (four lanes)
     - Cycles
     - Release 1.2.1, 909 ps
     - 1.2 GHz grade, 833 ps
   * - One CG iteration
     - 117
     - 106.4 ns
     - 97.5 ns
   * - Four-iteration CG problems back to back, by the schedule
     - 454
     - 412.7 ns
     - 378.2 ns
   * - Bound for four-iteration CG problems back to back
     - 600, and 470 in the grade
     - 545.4 ns
     - 392 ns (600 cycles would be 499.8 ns)
   * - One GS sweep
     - 272
     - 247.2 ns
     - 226.6 ns
   * - Latency bound, CG
     - 300 + 150 · count
     - 272.7 + 136.35 · count ns
     - 249.9 + 124.95 · count ns
   * - Latency bound, GS
     - 300 + 450 · count
     - 272.7 + 409.05 · count ns
     - 249.9 + 374.85 · count ns
   * - Latency bound, framing error
     - 300
     - 272.7 ns
     - 249.9 ns
   * - α path
     - 14
     - 12.7 ns
     - 11.7 ns

The grade's bound leaves 16 cycles above the present schedule. A pipeline stage
added to meet 833 ps lengthens every pass whose results it delays. One stage
between the lanes' product registers and the vector register file write costs
about 11 cycles of a four-iteration problem, and a second one would take the
problem past 470 cycles. A stage is therefore added only where placement shows
a path whose logic cannot meet 833 ps, after its cost in cycles has been
counted against that bound, and the schedule and this table are then restated.

Idle status
-----------

From release 1.2.1 the slot reports in STATUS bit 1 (IDLE) that it holds no
problem: no frame is being taken, none is loaded, solved or queued, and the
output FIFO and its skid are empty. Software that clears ENABLE polls IDLE to
know that the last solution has left before it resets or reprograms the slot.
Release 1.2.1 also moves the version in ID from 0x01 to 0x02 (0x4D4D5302).
Releases up to 1.2 read STATUS bit 1 as 0 and ID as 0x4D4D5301. The 1.2 GHz
grade has the function of release 1.2.1 and reads the same STATUS and ID.

IDLE is kept in one core_clk register, ``core_idle`` in ``mmse_slot``, and
reaches the APB block through a two-flop synchronizer. The register loads 1 at
the end of a cycle in which the registered stall is high, the skid's output
register is empty and no slot of the ring is in use, and 0 at the end of every
other cycle and in a core reset. The solver stalls either when it is starved or
when a retirement finds the output FIFO occupied. In the second case the FIFO
holds the previous solution, whose beats reach the skid's output register in
the cycle after the FIFO fills and hold it until the last one has left, so a
stall with that register empty is always starvation. The solver starves only
when it holds no problem and no copy is in flight, and a slot stays in use
until the solver's last read of it (Problem flow). Every term is a register
that the slot already has, which let release 1.2.1 be made as a metal-only
change on spare cells. From release 1.3 on, the register and its
synchronizer are part of the RTL, and their three flops are scan flops in the
chains like the other registers.

Seen from the ports, IDLE behaves as follows:

- It falls at the first rising edge of core_clk after the edge on which the
  first beat of a frame is taken, and stays 0 while the frame is taken,
  queued, solved and copied out, until the last beat of its solution has left.
- It rises at the first rising edge of core_clk after the edge on which the
  last beat of the slot's last solution leaves, unless the first beat of a new
  frame was taken on or before the edge on which that last beat left.
- With ``sol_tready`` held low, a solution waits in the output FIFO and skid
  and IDLE stays 0 for as long as it waits, so a 1 always means that the
  solution's last beat has left.
- IDLE does not depend on ENABLE. With ENABLE set it reads 1 whenever the slot
  is empty and falls again with the next frame, so only with ENABLE clear does
  a 1 last. A frame that has begun when ENABLE is cleared is completed and
  solved, and IDLE rises after its solution has left.
- In a core reset IDLE is 0, from the third rising edge of core_clk after
  ``core_rst_n`` falls until the fourth rising edge after it rises. It is then
  set, because the reset has emptied the slot, unless the first beat of a
  frame is taken in the first cycle after the reset.
- An APB reset alone leaves IDLE as it is. The synchronizer has no reset and
  runs through the APB reset, so the first read after that reset shows the
  core's IDLE.
- A reset of both domains acts on IDLE as the core reset does.

Resets
------

Each clock domain has its own reset: ``core_rst_n`` for core_clk and
``apb_rst_n`` for apb_clk, both active low and asynchronous at the pins. Each is
held low for at least 8 cycles of apb_clk (80 ns) while both clocks run. The
same length holds in the 1.2 GHz grade, whose apb_clk is unchanged. The
logic of a domain is reset synchronously, from the second rising edge of its
clock after the pin falls until the second rising edge after the pin rises.
After a reset of both domains the APB reset can last longer, as given below.

A core reset alone empties the slot. Frames in the ingest, problems in the banks
and solutions not yet sent are dropped. The APB registers keep their values, and
the retired and error counts are not cleared.

An APB reset alone returns the APB registers to their reset values and drops the
interrupt. The slot goes on solving, and the counts are not cleared.

The retired and error counts are cleared only when both pins were low
together. Both pins low together for at least 8 apb_clk cycles clear them, and
a shorter overlap may clear them or keep them (Trierarch-MMSE slot interface,
Registers). After both pins were low together for at least 8 apb_clk cycles,
the APB reset ends at the eighth rising edge of apb_clk after ``apb_rst_n``
rises if ``core_rst_n`` rose no earlier than ``apb_rst_n``, and at the second to
the eighth edge if ``core_rst_n`` rose first. After a shorter overlap it ends at
the second to the eighth edge, and after a reset in which the pins were never
low together at the second edge.

Port behaviour in reset: from the second rising edge after its domain's reset
pin falls until that reset ends, ``gram_tready``, ``sol_tvalid``, ``apb_pready``
and ``apb_irq`` are low. A transfer that completes up to that edge is taken
normally, and is then lost to the reset. In the cycle that follows the edge at
which the reset ends, each port can take a transfer: ``gram_tready`` is high if
ENABLE is set and no status count holds the start of a frame (Trierarch-MMSE
slot interface, Gram stream), and an APB transfer held by the reset completes
after its one wait state.

Clock-domain crossings
----------------------

The APB block lives in the apb_clk domain and the rest of the slot in core_clk.
Only these signals cross:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ENABLE (CTRL bit 0)
     - APB to core
     - level, two-flop synchronizer
   * - retired count, framing error count, saturation count (8 bits each)
     - core to APB
     - Gray code, two-flop synchronizer on each bit
   * - IDLE (STATUS bit 1)
     - core to APB
     - level, two-flop synchronizer
   * - core reset notice
     - core to APB
     - level, two-flop synchronizer
   * - count clear request
     - APB to core
     - level, two-flop synchronizer
   * - raw resets
     - pin to each domain
     - two-flop reset synchronizer

Rules for the Gray counts:

- The core-side Gray count moves at most one step in 32 core_clk cycles, so that
  the APB side never samples two steps at once. The 32 cycles are 29.1 ns at
  909 ps and 26.7 ns at 833 ps, more than two apb_clk periods in both grades.
  Events that come faster wait in a queue, kept as the difference between a
  binary count of events and a count of the steps made, and are passed on one
  step at a time.
- Both of those counts are 8 bits wide, so a queue of 256 would read as empty.
  The ingest holds back the start of a frame while a queue is at its limit
  (Trierarch-MMSE slot interface, Gram stream), so the queue stays far below
  256 for any input.
- The APB side raises the count clear request once its synchronized reset and
  the core reset notice have been high together on three consecutive rising
  edges of apb_clk, and drops it at the first edge after either has fallen. A
  reset of one domain alone shows the two together on one edge at most, in
  either order and at any spacing from a reset of the other, so it never raises
  the request.
- The core clears its counts only while it is in reset and its synchronizer
  shows the request. A reset of one domain alone therefore never makes a Gray
  count jump.
- The APB domain's reset is held while the request is high and for five
  apb_clk cycles after it falls. A jump of the Gray counts has then crossed and
  been loaded as the last count seen before the APB registers leave reset.
- The APB side keeps the last count that it has seen. During an APB reset that
  register is loaded from the synchronizer's output rather than cleared, so the
  first comparison after the reset finds no difference. The synchronizers
  themselves have no reset and run through both resets.
- An interrupt status bit is set when the synchronized count differs from the
  last count seen.

There are no request toggles.

Clocking, clock gating and scan
-------------------------------

core_clk drives everything but the APB block, which runs on apb_clk. The
core_clk tree starts at the north-centre pin, with its buffers on M5 and above.
Each bank is clocked through a clock gate of its own beside it, whose enable is
the bank's ``ce_in`` (a read or a write in that cycle), since the bank's Liberty
charges 1.345 pJ to every clock edge whether the bank is accessed or not. The
gate hangs on the register tree at the tap that brings the bank's clock pin to
the mean insertion delay of the registers on its ports. Its test enable is tied
low, so in shift too the bank sees an edge only in a cycle with ``ce_in`` high.

Every pipeline register of the solver (lanes, reduction tree, vector register
file, scalar unit and sequencer) sits behind an ``mmse_clock_gate`` whose enable
includes the inverted global stall. The ingest buffer, the output FIFO, the read
buffers and the APB registers have gates of their own, enabled by their writes
but not by the stall, and synthesis gates the few enabled registers left. At
least 85% of the flops sit behind a clock gate. Clock gates are placed as leaves
beside their flops, so that the enable path sees almost the same insertion delay
as the flops that it gates.

Only the matrix ops and the x and r update read a lane's imaginary sum, the
products of the right operands 2 and 3. Every other op loads those two operands
as zero, so that their multipliers hold still in dot products, the p update and
the Gauss-Seidel delta.

The assertion ``stall_gate`` in the unit testbench ``core_tb`` checks that no
clock gate of the lanes, reduction tree, vector register file, scalar unit or
sequencer pulses while the registered stall is high in function mode.

Scan uses the kit's scan flops, swapped in after floorplanning and stitched by
location after global placement. There are eight chains, ``scan_in[k]`` to
``scan_out[k]``: chains 0 to 6 on core_clk and chain 7 on apb_clk. A chain never
mixes clocks and never ends on a synchronizer's first stage. The kit's scan flop
has an inverted output only, so a chain may invert. In mode ``shift``
(``scan_en`` = 1, both clocks at 200 MHz) ``scan_en`` also holds every clock gate
open through its test enable.

Global stall
------------

The sequencer computes the stall from the output FIFO and the slot ring, and
registers it once. That register, or a clone of it fed by the same inputs, drives
the enable of every pipeline clock gate of the solver in the same cycle, with no
further register. Its path (flop, buffer tree, gate enable) is timed like any
other, with no exception.

A solution retires only into an empty output FIFO, and its copy takes four
cycles. A retirement that finds the FIFO occupied stalls the solver until the
FIFO is empty. With no problem to solve the solver stalls too, but only once the
last copy is complete, so the last solution before an idle input always leaves.
``sol_tready`` reads only the FIFO and its skid, so a receiver that waits for
``sol_tvalid`` before it raises ``sol_tready`` cannot deadlock the slot.

The SRAM output is valid only in the cycle after a read: a write changes it, and
the bank's model makes it unknown after a clocked cycle without an access. A stall can therefore meet up to two solver reads in
flight. Each bank has a two-entry read buffer outside the stall gate that takes
both words and delivers them first on release, and the sequencer issues no read
while stalled.

Bank port
---------

Each bank has one port. The solver's read comes first, and ingest writes take the
cycles that it leaves. The choice is made at each bank's own port, and every
bank's write path has the same number of registers, so a write delayed on its way
to a far bank can never meet a read. The solver reads b and A only from a slot
that is completely loaded, so a slot is never read and written in the same cycle.

Floorplan and sizes
-------------------

Data flows from west to east: the Gram stream enters on the west edge, the
solutions leave on the east edge, and clocks, resets, APB and scan pins sit on
the north edge. Bank l sits beside lane l. B0 and B2 form a west column and B1 and
B3 an east column, each bank flush with the north or south core edge. The banks'
pins are all on one edge of the macro, so B0 and B2 are mirrored about the y axis
and B1 and B3 are unrotated, which turns every pin edge toward the lanes. No bank
is turned by 90 degrees. Each bank has a 2 um halo, and a band 5 um deep in front
of its pin edge is held at half density for the hold buffers that the banks'
50 ps hold time needs. The reduction tree, the scalar unit and the stall register
sit at the centre, where the lanes meet, so the broadcast of α and β reaches
every lane in one cycle.

.. list-table::
   :header-rows: 1

   * - Size
     - Figure
     - Derivation
   * - Cell area after scan swap
     - 10,455 um²
     - first synthesis at four lanes, 79,400 cells, with scan flops in place of plain ones
   * - Bank area
     - 1,405 um²
     - four banks of 8.36 x 42 um
   * - Core
     - 167.184 x 127.440 um
     - (10,455 + 1,405) / 0.56 = 21,180 um² at 1.3:1, on the row height of 0.216 um and a width step of 0.432 um
   * - Die
     - 171.504 x 131.760 um
     - core plus a 2.16 um margin on each side
   * - Channel between the banks of a column
     - 43.4 um
     - 127.44 um less two banks of 42 um and their halos

The slot was planned at about 50,000 cells, with 6,700 um² of cells and a core
of 137 x 105 um. The trial synthesis of the complete RTL measured about 79,000
cells at four lanes, and that figure replaces the plan:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized (four lanes)
   * - Whole slot
     - about 50,000 cells
     - 79,397 cells, 8,689 flops, 11,136 um² with the banks
   * - Each lane
     - about 6,500 cells
     - about 13,300 cells (53,393 for the four)
   * - Vector register file
     - about 5,500 cells
     - 8,362 cells
   * - Scalar unit with reciprocal
     - about 5,000 cells
     - 6,291 cells

Each lane takes twice its planned share because an 18 x 18 real multiply maps
to about 2,200 cells. At two lanes the slot synthesizes to 52,554 cells but
misses the bound of 600 cycles a problem. The outline was sized from the
four-lane netlist and is fixed from RTL freeze on, so the floorplan stage sets
it as numbers and the floorplan check reports the utilization that results.

Timing budgets, with 27 ps of setup uncertainty in both grades:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2.1, 909 ps
     - 1.2 GHz grade, 833 ps
   * - Gram inputs (360 ps outside)
     - 522 ps less the first flop's setup
     - 446 ps less the first flop's setup
   * - Solution outputs (450 ps outside)
     - 432 ps
     - 356 ps
   * - APB (5 ns outside, 10 ns period)
     - 4.97 ns each way
     - 4.97 ns each way
   * - Scan ports in func (60% of the period of the port's clock)
     - 545 ps on core_clk, 6 ns on apb_clk
     - 500 ps on core_clk, 6 ns on apb_clk
   * - Every port in shift (5 ns period)
     - 60% of the period, 3 ns
     - 60% of the period, 3 ns
   * - Port register skew, at every corner
     - at most 45.5 ps (5% of the period)
     - at most 41.6 ps
   * - Bank read (218 ps clock to output in the banks' typical model, 240 ps with the 10% derate)
     - about 640 ps to the capture register
     - about 565 ps to the capture register
   * - Stall
     - one cycle from the stall register through a buffer tree to about 200 clock-gate enables across the die, less the gate's setup and its early clock
     - the same path in one cycle of 833 ps

The port budgets count from the mean clock arrival at the port registers. The
first flop of a Gram input stands at the west pins and the last flop of a
solution output at the east pins. The outside delays are the neighbours' own
and stay in picoseconds in the 1.2 GHz grade, so the whole 76 ps by which the
period shrinks comes out of the budget inside the block.
