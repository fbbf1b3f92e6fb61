Top route, third run
====================

This run builds the top on the views of the slice that is signed off
(slice_signoff_2, outline 311.472 x 118.8 um), with the RTL changes that the
second run asked for: the request lanes land in plain flops at the east end,
the credit read register is on ``clk_core`` so that ``clk_ctrl`` has loads at
the west end only, and slices 0 to 3 get egress gates. Every step ran from an
empty build folder in 9 to 20 minutes on four threads. The die is now
1,323.088 x 268.92 um.

=====  ========================================================  =========  =========  ==============================================
Step   Change                                                    WNS, ps    TNS, ns    Result
=====  ========================================================  =========  =========  ==============================================
3a     Second run's RTL on the new slice views                   -346.1     -131.2     wiring fault at first, see below; sign-off
                                                                                       timing -367.5 ps at the lanes' clock gates
3b     Lanes registered, credit read on ``clk_core``             \-         \-         global route fails at the east end
3c     Cells named after the top join the east end               -313.0     -604.3     routed; sign-off timing -323.9 ps at the lanes
3d     Scan inputs as multicycle paths in the layout mode        \-         \-         hold -8.9 ns into ``clk_ctrl`` flops; stopped
3e     Chain ends beside their ports, scan inputs bounded        -246.7     -124.1     routed, 0 markers, GDS
=====  ========================================================  =========  =========  ==============================================

WNS and TNS are the flow's own, on extracted wires in the layout mode of the
constraints, in which ``scan_en`` and ``test_mode`` are free and count from
the clock edge. Sign-off's functional figures are in
``runs/top_signoff_1.rst`` and flat timing in ``runs/flat_timing_1.rst``.

Lower die
---------

With the slice 4.32 um lower the die lost 8.7 um of height, and the 65
receive pins of the scheduler link, 1.92 um apart below the channel, ran off
the die::

  OffDie sch_rx_data[63] M5 (1320.96, -0.011)
  Error: finish.tcl, 24 finish: the wiring check found 1 faults

The link's pins now close up on the M4 track grid to what half the east edge
holds (1.872 um).

East end
--------

With the new RTL, global route stopped at the east end::

  [WARNING GRT-1285] 1553 nets must cross the edge of the area from (0.0, 0.0) to
  (1292.2, 268.9) um, but at these settings the router counts 1431 tracks across it

The request table's next state now feeds both the table and the arbiter, and
synthesis named 2,163 of its cells after the top, so they joined no fence and
spread along the channel. ``flow/top/floorplan.tcl`` now puts such a cell into
the end whose units are the only named cells that it reaches; the east end
grows from 26.0 to 29.0 um. Global route then ends with 1,470 edges over the
adjusted capacity, all within their real tracks.

Scan inputs and chain ends
--------------------------

The scan cells have no condition on their scan input's arcs, so the timer
times every chain's hops at the core period, some across the die. They are
false paths in the functional modes, where ``scan_en`` is 0. In the layout
mode a multicycle of 9 for setup and 8 for hold (3d) moved the hold check of
hops into ``clk_ctrl`` flops eight ``clk_core`` periods late::

  8888.00 8888.00   clock clk_ctrl (rise edge)
  ...
        -8838.98   slack (VIOLATED)

so they get a maximum delay of 10 ns instead, and keep their hold check at the
launching edge.

Each chain's end flop drives its ``scan_out`` pin through an inverter, which
the placement's move to the port did not follow. ``u_scan_end.stage[1]``
stood at x = 620 um and ``scan_out[1]`` missed its 500 ps by 282 ps. It now
moves to its pin with the inverter.

Request lanes
-------------

The lanes now land in plain flops, which took the destination decode and the
clock gates off the paths. Setup of the lanes and grants by slice, on 3c at
SS (placement wire estimates on the routed database):

=====  ===========  ===========
Slice  Lanes, ps    Grants, ps
=====  ===========  ===========
0      -197.6       -134.2
1      -164.1       -31.5
2      +16.7        +68.7
3      +478.7       +420.4
4      -301.3       -208.9
5      -158.4       -114.6
6      -95.3        +34.7
7      +456.7       +464.1
=====  ===========  ===========

The far slices miss in both ways. A lane from ``u_slice4`` leaves the slice
397 ps after its clock pin, which the tree clocks 111 ps before the lane
flop, and then takes 33 buffers and 1.1 ns to the east end::

     1   12.03   33.97  396.75 1160.75 ^ u_slice4/req_valid[1] (voq_slice)
     ...
     1    6.91   28.79   32.45 2278.68 ^ u_requests._1092_/Y (AND2x4_ASAP7_75t_L)
                        -301.32   slack (VIOLATED)

A single cycle does not hold 1.15 mm of wire and the slice's clock to
output. The fix is a stage on the lanes and the grants of the far slices,
which adds a cycle to the request-to-grant loop, so the deep threshold and
the recent-grant window of the grant rule must grow with it. That changes the
specification and the slice, and needs the plan's review first.

Clock tree
----------

The tree takes 734 to 1,045 ps::

  [INFO CTS-0901]  Latency 734.1 - 1044.7 ps, skew 310.7 ps, largest slew at a register 50.8 ps, wire 12628 um

With 5% of on-chip variation on about a nanosecond of latency, a port path
loses about 100 ps between the early arrival of the reference register and
the late arrival of its own, and the east end's input ports need hold
buffers that cost setup. 27,977 hold buffers stand in the routed top.

Unchecked
---------

The flow's own timing is in the layout mode. The GDS was written again after
a fault of the merge (``runs/top_signoff_1.rst``) and is checked there.
