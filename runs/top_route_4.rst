Top route, fourth run
=====================

This run builds the top with registered stages on every die-crossing path
(plan, Request-to-grant loop, Register bus and status, Control stages), on
the slice signed off in slice_signoff_3, with the placed clock trunk of
``runs/top_cts_1.rst``, the bump grid of ``runs/top_ir_3.rst`` and a fence
in the channel for every stage. Each step ran on four threads; synthesis to
GDS took about 25 minutes.

=====  ==============================================================  ==========  ==========  ===========
Step   Change                                                          Sign-off    Flat, SS    Hold cells
                                                                       setup, SS   setup
=====  ==============================================================  ==========  ==========  ===========
3e     top_route_3, for reference (top_signoff_1)                      -277.8 ps   -241.8 ps   about 28,000
4a     stages on lanes, grants, register bus, answers, status,         \-          \-          \-
       controls and reset; the stitch stopped at the chain end's gate
4e     as 4a, stitching through the chain end's input gate             -268.3 ps   -226.7 ps   \-
5      credit read phase through two stages, chain ends ANDed with     -102.6 ps   -103.3 ps   17,498
       ``scan_en``
=====  ==============================================================  ==========  ==========  ===========

Sign-off figures are its slack check alone (``--only slack,electrical``) on
each layout. The flow's own final report, in the layout mode where
``scan_en`` and ``test_mode`` count from the clock edge, read -314.7 ps
(4e) and -360.2 ps (5) on those two ports' trees, which the functional
modes hold constant. The router left no marker in either layout.

Die-crossing paths
------------------

In 4e every lane, grant, register-bus, answer and control path closes, and
the misses left are the credit read's load enable, which took ``ctrl_phase``
from the west end to ``u_credits.read_edge`` at the east end in one cycle,
and the chain end flops, whose enable multiplexer the timer still timed from
slice 7's chain ends::

  fail setup/func/SS: -0.26827 ns, u_clocking.u_ctrl_reset_sync.release_n$_DFF_PN0_/QN to
       u_credits.read_edge$_DFF_P_/D; 64 of 7814 endpoints miss
  u_scan_end.stage[12]$_DFFE_PP_  -220.32 (flat, through a feedback multiplexer placed 1 mm away)

A multiplexer with a constant select still passes timing arcs from both data
inputs, so holding the chain end flops in the functional modes did not cut
those paths. In step 5 the end flop takes the chain ANDed with ``scan_en``,
whose output the case analysis makes constant, and the credit read takes the
phase through two stages, equal once the divider toggles (plan, Clocks and
modes).

Figures of step 5
-----------------

==========================================  ============  ==============
Figure                                      Step 5        Limit
==========================================  ============  ==============
Sign-off setup, func and func_sw_off, SS    -102.6 ps     0
Sign-off hold, func, FF                     -0.45 ps      0
Sign-off hold, shift, FF / TT               -25.8 / -7.3  0
Flat setup, func / func_sw_off, SS          -103.3 / -105.9 ps
Flat hold, func, FF                         +5.7 ps
Flat hold, shift, FF                        -6.9 ps
Clock arrival spread / top less slices, SS  77.4 / -1.9   100 / 30 ps
Clock arrival spread / top less slices, FF  48.3 / +2.6   100 / 30 ps
Hold cells in the final netlist             17,498
==========================================  ============  ==============

The setup misses left are the credit inputs (``sch_rx_data`` into
``u_sch_rx.credit_amount``, 15 endpoints), whose long path carries the hold
buffers of a short path through the same gate (``runs/top_ports_1.rst``).
The shift-mode hold misses are the AXI4-Lite inputs into ``u_axi``: in shift
the tester's inputs count from ``clk_core``'s mean arrival and the slave's
flops sit behind the divider's clock gate, while the layout mode times them
against ``clk_ctrl``, so the flow's hold repair did not see them. Flat
timing also shows the ingress inputs of slices 0, 1, 4 and 5 missing by 3 to
8 ps. These are left to an ECO stage on the routed database.

Project checks on step 5
------------------------

On the final netlists of both levels: scan shift through 16 chains of
43,389 flops passes once the chain tracer follows the chain end's
``scan_en`` gate behind an isolation clamp and the memory models leave out
their address check in shift, where the test clock runs every macro while
the chains drive its enables; no control output is unknown from the first
reset edge (24 bits); no unknown passes a clamp in 2,527 cycles, 664 of them
with slices 4 to 7 forced unknown; SLVT share 0%; VDD drops 1.01% with
``VDD_SW`` off (``make top-ir-sw-off``); clock arrivals over the registers of
both levels spread 77.4 ps with the top 1.9 ps before the slices at SS, and
48.3 ps and 2.6 ps after them at FF (``make top-clock-arrivals
CLOCK_STAGE=final``). Each bad case fails.

Not checked here
----------------

The whole sign-off of this layout is ``runs/top_signoff_2.rst``.
