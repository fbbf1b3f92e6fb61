Top route on the outline at RTL freeze
======================================

Layouts of the top on the same RTL and slice as top_route_12
(slice_route_13), after the top's sign-off of that layout failed its clock
and die checks (top_signoff_9). Every build ran on four threads in the
working build. Pictures: ``top_route_13.png`` (whole die),
``top_route_13_east.png`` and ``top_route_13_west.png`` (the ends).

Why the layout changed
----------------------

* Outline. The floorplan sized the east end from its units' area at 36%,
  and the mended RTL's east units (2,286 um2) took 24 um of rows, one more
  than the outline at RTL freeze leaves: the die grew to 1,324.088 um. The
  die now keeps the outline's 1,323.088 x 268.92 um (355,806 um2), and the
  east end takes the 29.032 um that the slices and the west end leave,
  which holds its units at 37.3% of its rows.
* Clock tree cells. The ECO stage's low-threshold round walked each
  failing path back through its launch clock and turned the regular-
  threshold tree cells it met into their low-threshold twins. Run with the
  earlier script on build 1's route, it turned 44 tree cells (among them
  the root cells of the west, east and three local leaf trees), which
  moves every register behind them earlier; on top_route_12 the ingress
  port registers of slice 0 came 62 ps before the port registers' mean at
  sign-off. Tree cells now keep their threshold in that round, as they
  already did in the super-low round; the final netlist has no tree cell
  at low or super-low threshold.
* Port buffer. After the tree's repairs ``rst_core_n`` drove a reset-tree
  register straight, beside its two buffers, and sign-off's electrical
  check failed the port. A load on an input port's net that is not a
  buffer now gets a buffer of its own after the tree's and the route's
  repairs (``flow/top/port_loads.tcl``; one load on build 2).
* Ingress legs. The sign-off read the leg from ``ing1_flow[7]`` into slice
  1 28 ps worse than the router (+16.9 ps there, -11.3 ps at sign-off on
  build 1); the reference register's clock path takes the derates and the
  sign-off's extraction on more wire than the slice's clock pin does. The
  ECO stage takes hold buffers off legs within 40 ps of setup (25 before),
  for up to eight rounds (three before, the third still taking 12).
* Link window. Into ``u_sch_rx.waiting`` the lane compare's short and long
  ways share every gate, so a hold pad costs about twice its delay at SS,
  where setup was also tight, and the pads were refused (hold +4.9 ps in
  the router, -7.3 ps at sign-off on build 1). Before the pads, the worst
  setup path into each link end under the sign-off's hold gap takes the
  low-threshold twins of its regular-threshold gates (19 gates on build 2,
  then 4 in the second pass).

Builds
------

"Router" is the ECO stage's own figure (setup at SS, hold at FF, every
mode); "sign-off" is ``signoff run signoff/voq_top.toml --only
slack,electrical`` with its own output folder. "Port registers" are the
arrivals at SS without derates of the top's clk_core registers on port
paths, read in the router's timer on the final database (a session outside
the flow): earliest, latest and mean.

==  ===================================  ==============  ===========================================  =====================  =====
#   Build                                Router          Sign-off                                     Port registers (ps)    SLVT
==  ===================================  ==============  ===========================================  =====================  =====
1   outline at RTL freeze, tree cells    +16.9 / +6.2    setup -11.3 ps (``ing1_flow[7]`` into        911.9, 969.8, 934.8    2,752
    kept in the low-threshold round                      slice 1), hold -7.3 ps (``sch_rx_data[62]``
                                                         into ``u_sch_rx.waiting``); electrical:
                                                         ``rst_core_n`` without a port buffer
2   port-load buffers, ingress legs      +24.0 / +14.2   pass: setup +17.8 ps, hold +5.1 ps;          919.8, 965.5, 941.3    1,259
    within 40 ps, link windows                           electrical pass
==  ===================================  ==============  ===========================================  =====================  =====

Build 1's whole-buffer power (``make buffer-power`` on its layout) gave an
idle share of 12.04% against 15%, with its 2,752 super-low-threshold
cells. Build 2 is the layout of the release run.

Not checked here
----------------

Build 1 had no DRC, LVS, drop or clock check of the sign-off; the release
run covers build 2.
