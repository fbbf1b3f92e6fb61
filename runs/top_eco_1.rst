Top ECO, first run
==================

The routed top of layout run top_route_5, on the RTL with the die-crossing
stages, missed the sign-off's slack check at the scheduler link's credit
inputs (setup at SS, hold at FF) and at the AXI inputs in shift (hold at TT
and FF). Flat timing also showed ingress inputs into slices 0, 1, 4 and 5
missing setup by 3 to 8 ps. These are mended by a new stage,
``flow/top/eco.tcl`` (``make top-eco``), between routing and finishing. It
reads ``route.odb``, writes ``eco.odb``, and ``finish.tcl`` now reads that.
Nothing before the stage changes, and no budget or constraint was touched.

Figures come from ``signoff run signoff/voq_top.toml --only
slack,electrical`` and from ``make top-flat-timing``, both on the finished
layout of each row.

.. list-table:: Sign-off slack check, worst slack in ps (endpoints that miss)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - top_route_5
     - ECO, one pass
     - ECO, two passes
     - ECO, hold rescue
   * - Setup, func and func_sw_off, SS
     - -102.6 (15 and 13)
     - -7.0 (1)
     - +2.3
     - +1.9
   * - Hold, func and func_sw_off, FF
     - -0.5 (1)
     - -5.0 (2)
     - -1.8 (1)
     - +5.9
   * - Hold, shift, TT
     - -7.3 (12)
     - passes
     - +13.9
     - +15.9
   * - Hold, shift, FF
     - -25.8 (78)
     - -5.0 (2)
     - -1.8 (1)
     - +5.9
   * - Electrical
     - passes
     - passes
     - passes
     - passes

.. list-table:: Flat timing, worst slack in ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and check
     - top_route_5
     - ECO, one pass
     - ECO, two passes
     - ECO, hold rescue
   * - func, setup SS
     - -103.3
     - -5.0
     - +5.6
     - +5.6
   * - func, hold FF
     - +5.7
     - +5.7
     - +5.7
     - +5.7
   * - func_sw_off, setup SS
     - -105.9
     - -14.1
     - -14.1
     - -14.1
   * - func_sw_off, hold FF
     - +5.7
     - +5.0
     - +5.7
     - +5.7
   * - shift, hold FF
     - -6.9
     - +5.7
     - +5.7
     - +5.7

The modes and corners not listed pass in every column. The -14.1 ps of flat
``func_sw_off`` is the same in top_route_5 and comes from paths inside
``u_credits`` and ``u_arbiter`` (below).

Credit inputs
-------------

The credit fields pass the lane compare, the 9-bit sum of the two lane
counts and the merge gate (AO32) before ``u_sch_rx.credit_amount``. Hold
repair had put its buffers on the merge gate's output and on the sum's bits,
where the carry chain from ``sch_rx_data[32]`` pays them at SS::

  1.9202 v u_sch_rx._117_/SN (FAx1_ASAP7_75t_L)
  1.9585 v hold30689/Y (BUFx2_ASAP7_75t_R)
  1.9985 v hold30690/Y (BUFx4_ASAP7_75t_R)
  2.0505 v u_sch_rx._118_/Y (AO32x2_ASAP7_75t_L)
  2.0888 v hold44997/Y (BUFx2_ASAP7_75t_R)
  2.1176 v hold44998/Y (BUFx2_ASAP7_75t_R)
  2.1567 v hold44999/Y (BUFx4_ASAP7_75t_R)
  -0.1026   slack (VIOLATED)

The window is narrow because the port budgets count from the mean clock
arrival with the full 5% derate on both clock paths. In the stage's timing
the capture flops of ``u_sch_rx`` are clocked about 124 ps before the
reference register at SS and about 78 ps after it at FF, so the short ways
need about 95 ps at FF while the long way has about 390 ps at SS.

The stage removes the 151 hold buffers behind the ``sch_rx`` ports that no
register reaches or that stand on a failing setup path. It then pads each
short way from the first gate input behind the port's input buffer onwards,
taking the first pin whose setup slack at SS still pays for the delay cell
(HB1 to HB4, LVT), one cell a round. A pin shared with the carry chain has
no such slack, so the pads stay on the ports' own legs. Some short ways of
``credit_amount[5]`` to ``[7]`` go through the carry look-ahead or the lane
compare, which also carry long ways, and there the setup slack limits the
pad.

The session's timer reads these paths better than the sign-off's. On
top_route_5 hold at ``credit_amount[3]`` read +12.3 ps in the stage and
-0.5 ps at sign-off, and setup at ``credit_amount[5]`` -94.5 and -102.6 ps.
The stage pads to 20 ps of hold at FF and keeps 14 ps of setup at SS.

AXI inputs in shift
-------------------

In shift the tester's inputs count from ``clk_core``'s mean arrival with a
minimum of 0, while ``u_axi`` sits behind the divider's clock gate. The
layout mode times the AXI inputs against ``clk_ctrl``'s reference, so the
route stage's hold repair never saw this case. The stage reads the shift
constraints on top of the functional ones and pads the paths from input
ports into ``clk_ctrl`` registers to 30 ps at FF, again on the ports' own
legs, each leg judged on the functional setup slack noted before the switch.
The stage read the worst path, ``axi_wstrb[3]`` to ``u_axi.full_strobe``,
at -3.2 ps where the sign-off reads -25.8 ps, which sets that margin.

Ingress inputs
--------------

The legs from the ingress ports into the slices carried four to six hold
buffers (about 160 ps at SS on ``ing5_valid``) and met hold at FF by 43 to
52 ps in the stage, while setup at SS was within 1 to 11 ps there and missed
by 20.2 ps at sign-off. The stage removes the buffer nearest the slice pin
on each leg under 25 ps of setup, as long as the leg keeps 35 ps of hold at
FF. Eight buffers came off, and both checks pass on these legs in every row
after top_route_5.

The stage
---------

The first version padded once, on the session's timing after the edits,
where the split nets have no wires yet. In a trial of it
``credit_amount[1]`` read +17.4 ps of hold there and -1.3 ps once routed and
extracted. An HB3 pad on the long way into ``credit_amount[2]`` cost 69 ps at
SS where its Liberty figure gives 48. The second version therefore counts
each delay cell at 1.4 times its Liberty delay, runs two passes, the second
on extracted wires, and makes the largest pad on a link path one size
smaller while the path is under the setup reserve.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ECO, two passes
     - ECO, hold rescue
   * - Hold buffers removed
     - 159 (151 at the link, 8 at the ingress)
     - 159
   * - Delay cells added
     - 249 (125 HB1, 47 HB2, 43 HB3, 34 HB4), 243 in the first pass
     - 255 (130 HB1, 48 HB2, 43 HB3, 34 HB4), 251 in the first pass
   * - Router markers after the stage and at finishing
     - 0 and 0, wiring check 0 faults
     - 0 and 0
   * - Detailed routing
     - 37 s and 2 s
     - 41 s and under 1 s
   * - Stage
     - 88 s on four threads
     - 85 s
   * - Design area
     - 303,490 um2 (303,485 before)
     - 303,490 um2

Only the new and resized cells move in detailed placement. Every other cell
is locked and gets its own status back. The router drops the wires of every
net that an edit changes by itself, so the explicit destruction of those
wires found none left. The router's stop on a pin without an access point,
seen on other ECOs, did not occur.

Hold rescue
-----------

After the two passes one endpoint still missed, hold at FF into
``u_sch_rx.credit_amount[7]`` by 1.8 ps, in func, func_sw_off and shift
alike::

  fail hold/func/FF: -0.00183 ns (at least 0), sch_rx_data[16] to
    u_sch_rx.credit_amount[7]$_DFF_P_/D; 1 of 7800 endpoints miss

All of its short ways (``sch_rx_data[16]``, ``[48]``, ``[51]``, ``[53]`` and
others) meet in the lane compare (``_085_`` or ``_092_``, then ``_095_`` and
``_096_``) and reach the merge gate ``_125_`` on pin B1 through the route
stage's ``hold45955``. The stage read them at +11.7 to +13.6 ps. The best pin
on that leg, ``_125_/B1``, had 44.3 ps of setup at SS, and the smallest delay
cell needs 35 ps plus the 14 ps reserve, so every pin was refused. The
endpoint's own worst setup (22.0 ps in the stage) runs through the sum on B2
and does not pass that pin.

A path that the stage reads under 13 ps of hold, the gap to the sign-off's
reading, would still miss at sign-off. When no pin takes a pad for such a path
on the full reserve, the stage now looks again with a 9 ps reserve, which
covers the 8.1 ps by which the sign-off reads the credit paths' setup worse,
and takes the fitting pin nearest the endpoint, so one pad serves every short
way that meets there. The setup guard leaves such a pad alone until its path
drops under 9 ps. In this run the rule placed one HB1, on ``_125_/B1`` in the
first pass (round 12). In the stage, ``credit_amount[7]`` now reads +20.9 ps
of hold at FF and +21.8 ps of setup at SS. The path through the new pad has
21.8 ps of setup, so the HB1 cost 22.5 ps at SS instead of the 35 ps that the
table allows for it.

At sign-off ``credit_amount[7]`` now meets hold at FF by 7.0 ps, and every
setup and hold check passes in every mode and corner. The worst hold at FF is
+5.9 ps on ``u_sch_rx.credit_valid[1]``, a path that the rule did not touch.
The worst setup at SS fell from +2.3 to +1.9 ps, and flat timing is the same
as after the two passes.

Unchecked and remaining
-----------------------

The sign-off's slack check still reports FAIL, because its pending row for
``voq_top:slack`` now covers nothing that fails and must be removed::

  fail pending/*: nothing fails under the pending row voq_top:slack: remove the row
  figures: period_ns=1.111 setup_slack_ns=0.001933 hold_slack_ns=0.005907

The setup room at SS is small (+1.9 ps), and its path was not traced in
this run. The 9 ps reserve of the rescue rests on the sign-off's reading of the
credit paths on top_route_5 and may not hold on other netlists.

Flat ``func_sw_off`` misses setup by up to 14.1 ps inside ``u_credits``
(``arrival_held`` into the destinations' ``one_value`` and ``two_value``)
and by 5.9 ps inside ``u_arbiter`` (``lane_dest[89]`` into
``slice_last``), in top_route_5 as after every version of the stage. The
sign-off passes them and the stage does not touch them. Hold at TT was
checked only by the sign-off. The full sign-off was not run, so DRC, LVS and
antennas of the patched layout are unchecked beyond the router's own check at
finishing.

Other checks on the layout after the ECO stage
----------------------------------------------

A run of ``signoff run signoff/voq_top.toml --only
lvs,routing,equiv,gatesim,ir,placement,grid,power,electrical`` on the layout
of the hold rescue passed equivalence (6 of 6), gate-level runs (20 of 20,
three random starts and all ones), placement, electrical, power, grid, LVS
(7 of 7), routing and the drop (VDD 1.78%). DRC did not run on this layout.
