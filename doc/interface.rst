Trierarch-MMSE slot interface
=============================

This is what the slot shows at its ports and registers. What it computes is in
the specification (Trierarch-MMSE slot specification).

Ports
-----

Every output is driven by a flop, possibly through the reset gate that the table
names, and no input reaches an output through logic alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Use
   * - core_clk
     - in
     - 1
     -
     - north
     - solver clock, 1.1 GHz (1.2 GHz in the 1.2 GHz grade)
   * - apb_clk
     - in
     - 1
     -
     - north
     - register clock, 100 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - apb_rst_n
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low
   * - gram_tvalid
     - in
     - 1
     - core_clk
     - west
     - Gram stream valid
   * - gram_tready
     - out
     - 1
     - core_clk
     - west
     - Gram stream ready, low in core reset
   * - gram_tdata
     - in
     - 128
     - core_clk
     - west
     - four complex entries, entry e in bits 32e+31:32e, I in the low half
   * - gram_tlast
     - in
     - 1
     - core_clk
     - west
     - last beat of a frame, beat 67
   * - gram_tuser
     - in
     - 12
     - core_clk
     - west
     - on the first beat: tag in 7:0, method in 8 (0 CG, 1 GS), count - 1 in 11:9
   * - sol_tvalid
     - out
     - 1
     - core_clk
     - east
     - solution stream valid, low in core reset
   * - sol_tready
     - in
     - 1
     - core_clk
     - east
     - solution stream ready
   * - sol_tdata
     - out
     - 128
     - core_clk
     - east
     - x[4k] to x[4k+3] on beat k, packed as gram_tdata
   * - sol_tlast
     - out
     - 1
     - core_clk
     - east
     - last beat of a solution, beat 3
   * - sol_tuser
     - out
     - 10
     - core_clk
     - east
     - tag in 7:0, saturation in 8, framing error in 9, the same on all four beats
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     - north
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - north
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - north
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - north
     - read data
   * - apb_pready
     - out
     - 1
     - apb_clk
     - north
     - transfer done, low in APB reset
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - north
     - transfer error
   * - apb_irq
     - out
     - 1
     - apb_clk
     - north
     - level interrupt, low in APB reset
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, also the clock gates' test enable; 0 in function
   * - scan_in
     - in
     - 8
     -
     - north
     - chain inputs; chains 0 to 6 on core_clk, chain 7 on apb_clk
   * - scan_out
     - out
     - 8
     -
     - north
     - chain outputs

Gram stream
-----------

The stream is AXI4-Stream: a beat moves on a rising edge of core_clk where
``gram_tvalid`` and ``gram_tready`` are both high. ``gram_tready`` is high when
the slot is out of reset and the ingest can take a beat. At the start of a frame
that also needs a free problem slot, ENABLE (CTRL bit 0) set, and fewer than 128
steps queued in each status count (Registers). This hold on a frame start
begins at the second rising edge of core_clk after the event that brings a queue
to 128 and ends at the first rising edge after the step that brings it back to
127. Only a long run of short frames can reach it, since a frame of 68 beats
takes longer to arrive than a count takes to step, and such frames are then
taken at the pace of the steps. Within a frame ``gram_tready`` can fall only
when the ingest's four-beat buffer and the two-beat skid ahead of it are full,
which happens when the solver's reads hold the banks.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - 68 beats, ``gram_tlast`` on beat 67 only
     - the problem is solved
   * - ``gram_tlast`` on beat k < 67
     - short frame: it ends there, and its solution has the framing bit set
   * - beat 67 without ``gram_tlast``
     - long frame: beats are taken and dropped up to the one with ``gram_tlast``, and the solution has the framing bit set
   * - ``gram_tuser`` on beats other than the first
     - ignored
   * - core reset in mid-frame
     - the frame is dropped; the rest of it, if the builder goes on sending, forms a short or long frame
   * - ENABLE cleared in mid-frame
     - the frame completes; no new frame starts until ENABLE is set

Solution stream
---------------

A solution is four beats. ``sol_tdata``, ``sol_tlast`` and ``sol_tuser`` hold
steady while ``sol_tvalid`` is high and ``sol_tready`` low. The beats of one
solution may have gaps between them. ``sol_tvalid`` never waits for
``sol_tready``, so a receiver may wait for ``sol_tvalid`` before raising
``sol_tready``. Solutions leave in frame order.

Registers
---------

The APB interface is APB3, with one wait state on every transfer: ``apb_pready``
is low in the first cycle of the access phase and high in the second. A transfer
held off by an APB reset waits, with ``apb_pready`` low, until the reset ends and
then completes with its one wait state. After a reset of both domains the APB
reset can end later than after an APB reset alone (Trierarch-MMSE slot
specification, Resets). Addresses are byte addresses of 32-bit registers. An
access to an address that no register uses completes with ``apb_pslverr`` high,
reads 0 and changes nothing. A write to a read-only register is ignored,
without error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4D5302
     - bits 31:8 0x4D4D53 (identification), bits 7:0 version
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 ENABLE: new frames are taken while set
   * - 0x008
     - STATUS
     - RO
     - see field
     - bit 0 CORE_RESET: the core domain is in reset, as seen through its synchronizer; bit 1 IDLE: the slot holds no frame, problem or solution
   * - 0x00C
     - RETIRED
     - RO
     - 0
     - bits 7:0: problems retired, modulo 256
   * - 0x010
     - ERRORS
     - RO
     - 0
     - bits 7:0: frames with a framing error, modulo 256; bits 15:8: solutions with the saturation bit, modulo 256
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 RETIRE, bit 1 FRAME, bit 2 SATURATION: the matching count has moved
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits
   * - 0x01C
     - SCRATCH
     - RW
     - 0
     - 32 bits for the bus test

Unused bits read 0. ``apb_irq`` is high while any bit is set in both IRQ_STATUS
and IRQ_ENABLE, and follows them one apb_clk cycle later.

The counts are the core's, seen through Gray-coded synchronizers. The output
buffer is a four-beat FIFO ahead of a two-beat skid at the port, and a solution
enters the FIFO in a four-cycle copy once the previous solution has moved into
the skid. A solution is counted, in RETIRED and in each ERRORS field whose
status bit it carries, on the rising edge of core_clk on which the last of its
four beats enters the FIFO. That edge is the solution's event, and a solution
that a core reset drops after it is still counted. RETIRED counts
every solution, framing errors included.

A count reaches the APB side one step at a time, and each step sets its
IRQ_STATUS bit, except one that reaches the APB side during an APB reset. An
event's step comes at the later of the second rising edge of core_clk after
the event and the 32nd after the previous step of the same count (or after the
counts were cleared). An event whose step has not yet come is queued, and a
count never has more than 132 queued, so no step is lost. A read of
RETIRED or ERRORS shows the count as it stood at the rising edge of apb_clk four
cycles before the edge on which the read completes, and a read of IRQ_STATUS
shows the bits of the steps made by that edge. That is one cycle more than for
STATUS, because of the register that holds the last count seen.

A reset of one domain alone, in either order and at any spacing from a reset of
the other, neither clears RETIRED and ERRORS nor sets an IRQ_STATUS bit, and
steps already queued still come. A reset of both, with both pins low together
for at least 8 apb_clk cycles, clears them, and IRQ_STATUS then reads 0 until
the next step. Pins low together for a shorter time either clear the counts or
leave them as they were, and either outcome is allowed. After such a reset
IRQ_STATUS also reads 0 until the next step, and RETIRED and ERRORS read either
their values before the reset or 0, never any other value.

A read shows STATUS.CORE_RESET as the core's synchronized reset stood at the
rising edge of apb_clk three cycles before the edge on which the read completes.
The core sees a change of ENABLE two to three core_clk cycles after the APB
write that makes it.

The version in ID is 0x02 in release 1.2.1. Releases up to 1.2 read ID as
0x4D4D5301 and STATUS bit 1 as 0.

STATUS.IDLE is the core's idle status (Trierarch-MMSE slot specification, Idle
status), taken through a two-flop synchronizer on apb_clk. A read
shows IDLE as it stood at the rising edge of apb_clk three cycles before the
edge on which the read completes. That is the edge at which the read's setup
phase began, unless an APB reset held the read. Where IDLE, CORE_RESET or a
count changed within half a core_clk cycle of the edge that a read shows, the
read may show either value. IDLE reads 0 in a core reset, and an APB reset
leaves it as it is.

To drain the slot before a reset or a change of its configuration, software
clears ENABLE and then reads STATUS until IDLE is 1 in a read whose setup phase
began at least one apb_clk cycle after the write to CTRL completed. A frame
that began before the core saw ENABLE clear has then been solved and its
solution has left, and the slot stays empty while ENABLE is clear. IDLE does
not wait for the counts, which reach the APB side at the times given above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write of 1 to an IRQ_STATUS bit in the same cycle as a count step that sets it
     - the bit is set: setting wins, so no event is lost
   * - The solver's bank read and an ingest write in one cycle
     - the solver's read goes first and the ingest write waits in the ingest buffer; no beat is lost, and ``gram_tready`` falls only if that buffer fills
   * - A frame that ends while all three problem slots are full
     - ``gram_tready`` stays low at the start of the next frame until a slot is free
   * - A solution ready to retire while the previous one is still in the output FIFO
     - the solver stalls until the FIFO is empty
   * - An APB write to CTRL in the cycle in which a frame starts
     - the frame start sees the synchronized ENABLE, which trails the register by two to three core_clk cycles; either outcome is allowed
   * - A change of IDLE in the core (after a frame's first beat, a solution's last beat or a core reset) within half a core_clk cycle of the edge that a STATUS read shows
     - the read shows IDLE before or after the change; either outcome is allowed
