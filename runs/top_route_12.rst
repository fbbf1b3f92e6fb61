Top route on the mended RTL
===========================

Layouts of the RTL that mends the BIST start race, the stale increment in a
run of grants, the repeated marker number, the slice write lost to a
control reset and the cut cancellation debt. Every build ran on four
threads in the working build. Pictures: ``top_route_12.png`` (whole die),
``top_route_12_east.png`` and ``top_route_12_west.png`` (the ends),
``slice_route_13.png`` (the slice).

Why the layouts changed
-----------------------

* Slice. The BIST start first refused a start when a cell was taken in its
  deciding cycle, which brought ``ing_valid`` into the start's whole fanout.
  The slice's timing view then asked 160.8 ps of setup at ``ing_valid`` at
  SS (88.5 ps on release 1.0.1), and sign-off failed the top's ingress leg
  into slice 5 by 12.6 ps. The start now holds ``ing_ready`` at 0 in its
  deciding cycle, from the configuration port, and ``ing_valid`` is left
  alone. The grant loop's re-insertion of a repeated row is computed from
  this grant's increment, beside the bucket search.
* Top. The marker number has 16 bits, the echo compare reads bits 15:0 of
  each lane, the credit counters are 16 bits wide, and the AXI slave raises
  the request to the bridge at the edge after its handshake.

Attempts
--------

Each row is a top build; "router" is the ECO stage's own figure (setup at
SS, hold at FF), "sign-off" the sign-off command's slack run with its own
output folder, "flat" ``make top-flat-timing``.

==  ===============================================  ===============  ==========================================  ==========================
#   Build                                            Router           Sign-off                                    Flat
==  ===============================================  ===============  ==========================================  ==========================
1   first mended slice, top RTL of release 1.0.1     +12.8 / +11.7    setup -12.6 ps (``ing5_valid`` to slice     not run
                                                                      5), -5.7 ps (marker stage); hold +2.8 ps
2   slice holding ``ing_ready``, mended top          +12.6 / +14.4    setup -8.8 ps (reset tree, trunk to east    +30.3 / -0.7 ps (FF,
                                                                      branch, 35 buffers over 1.3 mm); hold       ``func_sw_off``)
                                                                      +2.2 ps
3   super-low step reaching 40 ps (18 before)        +17.3 / +14.4    setup +5.8 ps at SS in ``func``             not run
4   input-leg hold pads aiming at 30 ps (20)         +17.3 / +14.4    pass: setup +5.8 ps, hold +1.2 ps           +29.7 / -0.8 ps
5   tree balanced to a slice insertion of 252.7 ps   +18.0 / +9.1     not run                                     -7.0 ps hold (FF), dropped
6   hold twins on input paths within 30 ps (14)      +17.3 / +15.7    in the release run                          +29.7 / +0.6 ps
==  ===============================================  ===============  ==========================================  ==========================

Build 2 showed the gap between the router's extraction and sign-off's on
long wires: the reset tree's path read +28.0 ps on the flow's parasitics
and -8.8 ps on sign-off's, with the same libraries and derates. Setting the
kit's cut resistances before the flow's extraction changed no figure, so
the two extractions differ elsewhere; the super-low step reaches further
instead (build 3). The flat check counts the input budgets from the mean
arrival over both levels, which on this slice comes 15 ps before the top's
registers at FF (clock arrivals: top less slices +9.3 ps at SS and
+15.2 ps at FF), so hold on the credit legs reads worse there than in the
ECO stage; builds 4 and 6 pad and slow those legs. Balancing the tree to
the new slice's insertion (build 5) made flat hold worse and was dropped.

Open items measured on build 2
------------------------------

``make top-reset-order`` (SS, then FF):

======  ===============  ==================  =========
Slice   ready fall (ps)  reset input (ps)    margin
======  ===============  ==================  =========
0       700.2            231.9               -918.3
3       1,819.7          1,076.5             -1,193.2
7       1,624.6          1,316.9             -757.7
======  ===============  ==================  =========

The worst margin is -1,193.2 ps at SS and -842.0 ps at FF. The control
reset's fall reaches its domain's synchronous resets from 135.1 to
802.7 ps after the port at SS, and the core reset's from 140.6 to 339.4 ps.
Both stand in ``signoff/pending``.

Not checked here
----------------

Builds 1 to 5 had no DRC, LVS or drop run; the release run covers build 6.
