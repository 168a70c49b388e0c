Clock tree: one mode a session
==============================

The first clock tree stage timed func and shift together, as four OpenSTA
scenes (``define_scene`` with ``-mode func`` and ``-mode shift`` at SS and FF)
in one session, and read each mode's SDC again with ``::clock_tree_built``
set. Before repair the slow func scene showed:

.. code-block:: none

   cts built func setup wns -293.4 tns -70815.1 ps, hold wns -217.0 tns -80051.6 ps
   Startpoint: u_core_reset_sync.reset$_DFF_P_
   Endpoint: sol_tvalid (output port clocked by core_clk)
   -450.00  432.00   output external delay
   -293.38   slack (VIOLATED)

The output delay was counted from the ideal clock edge. The SDC's
``at_mean_arrival`` returned a ``-reference_pin``, but in a session with
modes the port delays did not take it. A test that read both SDCs twice,
as the stage did, also reported the clock network as ideal afterwards.
With ``define_corners slow fast`` and the func SDC alone, the same database
took the reference pin (sol_tvalid then met by 80 ps).

Fix: every stage after placement times func alone, at SS and FF, as the
placement stages do. Shift needs no repair of its own. The scan flops'
SI hold checks carry no condition on SE, so they are timed in func as well,
where every clock gate passes the clock. In shift, OpenSTA passes no edge
through a gate whose SE is held at 1, which leaves the gated registers
without a check there, and the shift clocks are slower. Each stage's
read-out runs the shift SDC in a session of its own
(``flow/scripts/report_timing.tcl``).

=============================  ==============  =============
Tree built, before repair      Setup WNS (ps)  Hold WNS (ps)
=============================  ==============  =============
func and shift, one session    -293.4          -217.0
func alone                     -91.5           -48.1
=============================  ==============  =============
