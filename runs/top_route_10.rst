Top route on the full-load grids
================================

This layout follows from the grid changes of ir_125_4 and changes the flow
of top_route_9 in three places.

* Slice grid: M5 straps of 0.216 um over the register files, in a grid of
  their own with a halo of 0.5 um. The slice was placed and routed again,
  and its views with it.
* Top grid: a power and a ground M7 strap on each slice's centre line.
* ECO stage: the first build on the new grids met every check of sign-off's
  slack run but one, hold in shift at FF into a scan input::

    fail hold/shift/FF: -0.002737 ns (at least 0), u_arbiter.gnt_dest[23]$_DFF_P_/QN to u_arbiter.gnt_dest[17]$_DFF_P_/SI

  The chain hops from a flop on the clock tree's ``clock_local3`` branch to
  one on ``clock_east``, 99 ps later at FF, and the router's timer read the
  same path at +3.7 ps. The ECO stage had never timed scan inputs in shift:
  the functional constraints' false path to them stays when the shift
  constraints are read over them. It now takes that exception back and gives
  every scan input within 10 ps of hold at FF in shift a delay cell ahead of
  its pin, 74 in all. Only shift times a scan input, with about 400 ps of
  setup to spare.

Every build ran on four threads. The layout was built again from clean
checkouts of commits ``3ef8401`` and ``3b29e29`` (top_signoff_5), and both
gave the same DEF and netlist, byte for byte, as the working build.

==========================================  ==============  ==============  ==============
Figure                                      top_route_9     first build     top_route_10
==========================================  ==============  ==============  ==============
ECO stage, func SS setup (router's timer)   +9.1 ps         +8.5 ps         +8.5 ps
ECO stage, FF hold (router's timer)         +9.8 ps         +13.8 ps        +13.8 ps
Low-threshold cells from the ECO stage      8               64              64
Regular-threshold twins for hold            21              3               3
Scan inputs padded                          --              --              74
Sign-off setup, every mode and corner       +6.0 ps         +2.5 ps         +2.4 ps
Sign-off hold, every mode and corner        +2.1 ps         -2.7 ps         +8.1 ps
Sign-off drop, VDD / VDD_SW / VSS           1.79 / 1.95 /   1.63 / 1.75 /   not run apart
                                            1.97%           1.65%
==========================================  ==============  ==============  ==============

The drop of top_route_9 was read at the whole run's power (459.9 mW), that of
the first build at the steady window's (482.72 mW). The sign-off figures of
the two builds come from ``signoff run signoff/voq_top.toml --only
slack,electrical,size`` and ``--only power,ir``, each with its own output
folder.

Paths
-----

The thinnest paths are still the credit legs into ``u_sch_rx``::

  sch_rx_data[33] -> u_sch_rx.credit_amount[10]   setup at SS   +2.4 ps
  sch_rx_data[4]  -> u_sch_rx.credit_amount[6]    hold at FF    +8.9 ps

Setup on these legs is 3.6 ps thinner than on top_route_9, and hold 6.8 ps
wider. This build's ECO stage left 64 cells at the low threshold (8 before)
and took 3 back to the regular one for hold (21 before); which of them sit on
these legs was not read. The plan (Scheduler link) gives what a register at
the pins would cost.

Unchecked here
--------------

The project's checks of this layout, and what the whole run on it reached,
are in top_signoff_5.
