Top route, east end at 36%
==========================

The recorded run top_signoff_2 found the die 268 um2 over the outline at RTL
freeze: with the arbiter's longer window the east end's units came to
2,162 um2, which at 35% of its rows took 24 um instead of 23, and the die
grew from 1,323.088 to 1,324.088 um. This run holds the end's units at 36%
of its rows, which gives 22.5 um, so the end keeps 23 um of rows and the die
its outline at RTL freeze. Everything else is as in top_route_5 with the ECO
stage (top_eco_1), rebuilt from the floorplan on four threads.

======================================  ==================  ==================
Figure                                  top_route_5 + ECO   east end at 36%
======================================  ==================  ==================
Die                                     1,324.088 x 268.92  1,323.088 x 268.92
Placement WNS, layout mode              +59.9 ps            -95.1 ps
ECO stage's own setup, func, SS         +14 ps (about)      -121.6 ps
Flat setup, func, SS                    +5.6 ps             -121.6 ps
Flat hold, FF                           +5.7 ps             +5.7 ps
======================================  ==================  ==================

The misses are not at the east end. They are the 32-bit counter of the
sequencer at the west end (``u_sequencer.count[0]`` to ``count[29]``,
-121.6 ps), which passed in top_route_5 and now lies spread along the 11 um
wide west end::

  u_sequencer.count[0]$_DFFE_PP_ | u_sequencer.count[29]$_DFFE_PP_ | -121.58   slack (VIOLATED)

So the layout is not taken, and the die stays 268 um2 over the outline, in
``signoff/pending``. The counter needs its cells kept together in the west
end (a fence or a region of its own) before the end's density is raised
again.

The sign-off's slack check on this layout (``--only
slack,electrical,size,goals``) agrees::

  fail setup/func/SS: -0.096749 ns, u_sequencer.count[0]$_DFFE_PP_/QN to u_sequencer.count[29]$_DFFE_PP_/D;
       129 of 7800 endpoints miss, by 4.303 ns in all

Unchecked
---------

Only flat timing, the sign-off's slack, electrical and size checks and the
flow's reports ran on this layout.
