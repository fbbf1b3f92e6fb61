Top ports and channel stages, first run
=======================================

This run looks into the three port misses of the routed top of top_route_3
(step 3e) and adds fences that place the register stages of the die-crossing
ways in the channel. Every layout step ran in a build folder of its own from
the copy of top_route_3, on four threads, in the same RTL and constraints.
Path figures come from one timing session a corner on the routed database
and its SPEF, or from ``make top-flat-timing``.

=======================================  ==============  ==============  ==============
Figure                                   top_route_3     GR hold later   Stage fences
=======================================  ==============  ==============  ==============
Layout mode, final WNS / TNS             -246.7 / -124   -255.4 / -128   -354.3 / -507
Flat ``func`` SS setup                   -241.8 ps       not run         -266.1 ps
Flat ``func`` SS hold                    +30.2 ps        not run         -64.1 ps
Flat ``func_sw_off`` SS hold             -6.4 ps         not run         -56.6 ps
Flat hold at FF, every mode              +3.1 to +7.8    not run         -30.1 to -31.1
``sch_rx_data[32]`` to credit, ``func``  -84.8 ps        -83.3 ps        not measured
``egr4_data[15]`` output, ``func``       -95.7 ps        -94.4 ps        not measured
Placement WNS, layout mode               +33.6 ps                        +23.0 ps
=======================================  ==============  ==============  ==============

The port figures in the table are the top's own timing session at SS, with
its functional constraints, and read about 95 ps lower than the sign-off's
figures for the same ports (``egr4_data[15]``: -1.2 ps at sign-off). The
session counts the 5% derates on the whole of the reference register's clock
path. The flat run on the fenced layout fails hold in every mode, shift
included (-64.1 ps at SS), all on the scheduler outputs.

Credit inputs
-------------

The credit fields go through the lane compare, the 9-bit sum of the two lane
counts and the merge multiplexer before ``u_sch_rx.credit_amount``. Those
cells and the flops stand beside the east pins (x = 1,319 to 1,321 um), so
placement is not the cause. The path carries five hold buffers after the
merge gate::

  550.00 1519.72 v input external delay
   25.50 1548.14 v input24380/Y (BUFx6f_ASAP7_75t_L)
   ...
   36.67 1816.17 v u_sch_rx._114_/Y (AO32x1_ASAP7_75t_L)
   30.31 1846.54 v hold65715/Y (BUFx2_ASAP7_75t_R)
   ...
   41.34 1986.21 v hold75456/Y (BUFx4_ASAP7_75t_R)
  -84.82   slack (VIOLATED)

The shortest way through the same gate is the input buffer and the AO32
alone (about 45 ps at SS), and its hold is checked against a reference
register that the derates place about 100 ps before the capture flop. The
repair buffers the gate's output, so the long way pays 170 ps at SS for hold
that the short way needs at FF. The buffers were first put in at global
route. Hold repair moved to the extracted wires (column "GR hold later")
inserted the same buffers, so the global-route estimate is not the cause,
and the change was taken back.

Egress clamp enable
-------------------

``egr4_data[15]`` takes the enable of slice 4's egress clamps from
``u_isolation4.u_outer_copy`` (x = 173 um, the middle of its 521 clamps)
through an inverter, five hold buffers (131 ps), a tree of seven slew
buffers to the clamp at x = 26 um (265 ps), the clamp, the port buffer and
two hold buffers (67 ps). The five buffers on the enable trunk were put in at
global route. In a session with only the fast corner loaded, the enable ways
to slice 4's egress ports meet hold by +82 ps with them (about 60 ps of
buffers at FF), so they are not needed for those ports. The endpoint that
made the multi-corner repair put them in was not found in this run.

Flat hold at the scheduler outputs
----------------------------------

Port budgets count from the register nearest the mean clock arrival. The
top's sign-off times the slices by their Liberty views, which have no
registers of their own, so the mean is that of the top's 2,400 registers.
Flat timing counts the 45,000 registers inside the slices as well, whose
clock passes the slices' trees and clock gates, about 150 ps after the top's
east end. The reference moves from a top register to one inside a slice::

  0.91  841.58 ^ u_sch_tx.sch_tx_data[58]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
  ...
  2.59  987.80 ^ u_slice2/u_grant_loop.g3_reinsert[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -43.26  954.53   clock reconvergence pessimism
  -6.44   slack (VIOLATED)

In ``func`` the chosen register is in slice 7, whose clock shares the east
branch with ``u_sch_tx`` (81 ps of reconvergence credit), and the port meets
hold by 30.2 ps. In ``func_sw_off`` the clocks of slices 4 to 7 are stopped,
the register is in slice 2, whose branch leaves the trunk at the fifth
buffer, and the credit falls to 43 ps. The top's own session gives the same
port +65.6 ps. The slice's views were written one corner a session and the
slice's own hold is not involved, so neither explains this miss. With the
stage fences the tree changed and the chosen register moved again, and all
of ``sch_tx_data[50:59]`` miss by 64 ps in ``func``.

Stage fences
------------

``flow/top/floorplan.tcl`` now finds the flops of each register stage by
name from one table, and puts each stage (each rank of a stage of several)
into a fence across the channel. The fence is centred at the middle of the
way between the end region (the end fence's inner edge, or another stage)
and the slice pin farthest from it, found on the placed slice instances.
Fences that would overlap stand side by side. A family whose scope is not in
the netlist (``g_lane``, ``g_column``) is left out, and once the scope is
there every member must have flops, or the floorplan stops. The fences hold
until the first global placement, as the end fences do.

::

  floorplan: stage family g_lane[@].u_grant_stage is not in this netlist
  floorplan: stage u_config_stage, 51 flops, way 6.3 to 1113.9 um, fence x 556.8 to 563.3 um (centre wanted 560.1)
  floorplan: stage u_east_stage rank 0, 7 flops, way 1298.8 to 6.3 um, fence x 865.8 to 870.1 um (centre wanted 868.0)
  floorplan: stage u_east_stage rank 1, 7 flops, way 1298.8 to 6.3 um, fence x 435.0 to 439.3 um (centre wanted 437.1)

==================  =====  ==================  ==================  ================  ================
Stage               Flops  x before, um        x after, um         Worst in, ps      Worst out, ps
==================  =====  ==================  ==================  ================  ================
u_config_stage      51     7.2 to 731.1        543.9 to 562.6      +222.8, +196.0    +34.3, +156.4
u_answer_stage      40     6.9 to 692.9        552.8 to 568.9      +87.6, +171.2     +191.7, +127.6
u_status_stage      24     8.5 to 701.0        545.2 to 586.0      +163.5, +179.9    +171.3, +108.4
u_withhold_stage    8      471.7 to 701.1      649.6 to 653.1      +241.7, +182.5    +121.7, +251.6
u_east_stage        14     670.2 to 1,275.2    433.9 to 867.9      +261.4, +218.1    +86.9, +156.2
==================  =====  ==================  ==================  ================  ================

The slacks are at placement, SS, ideal clocks, layout mode, before and after.
The worst stage path rises from +34.3 to +108.4 ps. Placement's WNS falls
from +33.6 to +23.0 ps on ``test_mode`` into ``u_credits.read_edge``, a path
of the layout mode only. ``place_stages.rpt`` holds the stage paths of each
placement.

Routed, the same layout came out worse: the ``scan_en`` and ``test_mode``
trees into the east end lead the layout mode at -354.3 ps, slice 4's request
lanes lead flat setup at -266.1 ps, and the scheduler outputs miss flat hold.

Unchecked
---------

The sign-off's slack check was not run on either layout, and the port
figures of the fenced layout were not measured. The stage table's lane and
column rows have not met a netlist that holds them. The refusal of a family
with a missing member was seen once, on a copy of the netlist whose
``u_east_stage`` flops were renamed::

  Error: floorplan.tcl, 105 floorplan: stage family u_east_stage has 1 members without flops: u_east_stage

None of the three port misses is mended by this run. The fenced layout is
not a candidate for sign-off as it stands.
