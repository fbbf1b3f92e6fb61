Top route on a tree balanced to the slices' measured insertion
==============================================================

Layouts of the top on the same RTL, outline and slice as top_route_13
(slice_route_13), after the flat check of both levels missed hold by
1.2 ps at FF on top_route_13 while sign-off passed (top_signoff_10). Every
build ran on four threads in a working build of its own, from the tree
stage on. Pictures: ``top_route_14.png`` (whole die),
``top_route_14_east.png`` and ``top_route_14_west.png`` (the ends).

Why the layout changed
----------------------

* Cause of the flat miss. The port budgets count from the register nearest
  the mean clock arrival of the block's registers. Flat, nine in ten of
  them are the slices' (39,792 of 43,237), so the reference is a slice
  register; in the top's own timing it is a top register. On top_route_13
  the top's registers came 20.8 ps after the slices' at SS and 19.2 ps at
  FF (``make top-clock-arrivals``), so every input leg into a top register
  had about that much less hold flat than in the router and at sign-off,
  and the lane compare into ``u_sch_rx.waiting`` read +14.2 ps in the
  router, +5.1 ps at sign-off and -1.2 ps flat.
* Tree balance. The tree stage adds delay cells ahead of each leaf tap
  until its registers' mean is within half a cell of the slice pins' mean
  plus the slice's insertion, which it took as 262 ps. The same clock
  arrival check read 249.3 ps from each slice's clock pin to the mean of
  its registers at SS on top_route_13. The stage now balances to 249 ps:
  most leaves take one delay cell fewer.
* Super-low round. Its test for ends behind an input port read a path's
  first pin, which is the endpoint, and gave the 16 ps of further reach
  that it meant for the flat reference to ends at output ports. With the
  tree balanced the flat reference is the top's own, and the round takes
  no further reach for any end (build 5).

Builds
------

"Router" is the ECO stage's own figure (setup at SS, hold at FF, every
mode); "sign-off" is ``signoff run signoff/voq_top.toml --only
slack,electrical`` with its own output folder; "flat" is ``make
top-flat-timing`` (setup at SS, hold at FF, worst of the three modes);
"arrivals" is the top's mean less the slices' in ``make
top-clock-arrivals`` at SS and FF. Builds 1 to 3 also mended the
super-low round's port test and undid its swaps on paths from input ports
under 10 + 16 ps of hold.

==  ===============================  ==============  ============================  ===============  ==============  =====
#   Build                            Router          Sign-off                      Flat             Arrivals (ps)   SLVT
==  ===============================  ==============  ============================  ===============  ==============  =====
1   balanced to 241 ps               -14.4 / -0.6    not run                       not run          not run         4,103
2   balanced to 249 ps               +3.4 / +15.3    setup -5.8 ps (``sch_rx_      -2.0 / +7.8      -4.6 / +5.2
                                                     data[0]`` into ``credit_
                                                     amount[8]``), hold +6.3 ps
3   balanced to 233 ps               +19.5 / +9.9    pass: +8.3 / +9.0 ps          -25.3 / +4.7     -15.4 / +1.8    1,466
4   as 2, port reach 5 ps            +18.8 / +15.3   pass: +11.0 / +6.3 ps         +13.4 / +7.8     -4.6 / +5.2     1,376
5   as 2, no port reach              +22.9 / +14.6   pass: +11.0 / +6.3 ps         +17.5 / +7.8     -4.6 / +5.2     1,212
==  ===============================  ==============  ============================  ===============  ==============  =====

Build 2's SLVT count was not read. Build 1's west gates' leaf took one
delay cell fewer than the other leaves (836.3 ps against 843 to 852 ps
at the tree stage), and the arbiter's paths into it missed setup in the
router (``u_arbiter.picked[0]`` into ``u_arbiter.slice_last[6]``,
-14.4 ps); it was dropped unsigned. Build 2 undid the super-low swaps on
the credit legs, whose six full adders stayed at low threshold and missed
setup at sign-off. Build 3 put the top 15.4 ps before the slices at SS,
and flat setup missed by 25.3 ps in ``func``; it was dropped. Build 5 is
the landed script (``flow/top/cts.tcl``, ``flow/top/eco.tcl``); rebuilt in
the main working build from the tree stage, it gave the same netlist and
DEF byte for byte.

On build 5 flat setup is +21.9 ps in ``func`` and +17.5 ps in
``func_sw_off`` (``sch_rx_data[3]`` into ``u_sch_rx.credit_amount[5]``),
+406.8 ps in ``shift``; flat hold is +7.8 ps at FF in every mode, inside
slice 0 (``u_grant_loop.g3_calendar``), and no input leg is the worst.
Sign-off's worst setup is the ingress leg from ``ing0_flow[7]`` into slice
0 (+11.0 ps), its worst hold ``sch_rx_data[30]`` into
``u_sch_rx.waiting`` (+6.3 ps).

Not checked here
----------------

No build had a DRC, LVS, drop or clock check of the sign-off; the release
run covers build 5 (top_signoff_11).
