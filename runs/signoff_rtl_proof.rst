Proof of the final netlist against the RTL
==========================================

The whole sign-off runs on the routed layouts of runs ``pass3`` and
``pass4`` left the ``rtl`` check open. Of 9,032 registers, 38 have a next state that differs
from the RTL and 129 have no partner:

.. code-block:: none

   fail registers: 167 of 9032 registers' next states differ from the RTL: u_seq.bank_read_addr[0], ...
   note: 22 registers of the RTL have no partner: u_scalar.recip.newton4_sum[4], ...
   note: 18 registers of the final netlist have no partner: _145031_, _145032_, ...

The equivalence of the final and synthesized netlists passed, and so did
the bench on both netlists, so the layout keeps what synthesis made. The
differences sit in three places. Synthesis recodes ``u_seq.phase`` from four
bits to eleven one-hot bits, and the proof pairs neither the new bits nor the
sequencer registers that they feed. The ingest's slot flags are recoded as
well, since they prove once recoding is off (below). In the reciprocal, four
registers hold bit 8 of the seed, which is 1 for every table entry (the
seeds run from 257 to 508), and synthesis replaces them by a constant. It
also removes the five low bits of ``newton4_sum``. The carry-save registers
behind them then have no partner.

Without FSM recoding
--------------------

A synthesis of the same RTL with ``-nofsm`` added to the synthesis
arguments was judged by ``rtl`` and ``equiv`` from a database made at
synthesis, without layout. It took 5 minutes.

.. code-block:: none

   fail registers: 92 of 9045 registers' next states differ from the RTL: u_scalar.recip.newton1_carry[10], ...
   note: 9 registers of the RTL have no partner: u_scalar.recip.newton4_sum[4], ... u_scalar.recip.table_seed[8]
   note: every difference comes through those registers: ... keep their names or list them in [[retimed]]

The sequencer and the ingest then prove, and every remaining difference
comes through the nine constant registers of the reciprocal. Two ways
close it: keep those registers in synthesis, or list them where the sign-off
configuration takes registers that synthesis moved, with the reason above.
Neither was run through layout here, and timing without the one-hot state
register of the sequencer is not yet known.
