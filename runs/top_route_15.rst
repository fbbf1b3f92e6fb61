Top route with feeds over the end slices' strip
===============================================

Pictures: ``top_route_15.png`` (whole die), ``top_route_15_east.png`` and
``top_route_15_west.png`` (the ends), from the release run.

The layout of top_route_14 failed both drop checks in the clean run of
``0bac3fa`` (top_signoff_11): the north strip's ``VDD`` over slice 4 read
2.01% at the workload in sign-off (limit 2.0%) and 2.53% at 1.25 times
full load in ``make top-ir-125`` (top's share 2.5%). That strip was fed
only from the west end and from the bump over the gap between slices 4 and
5, 350 um apart, and the tree balance of top_route_14 had put about 1,000
more hold buffers on slice 4's ingress legs there.

Change
------

The bump of the outer row nearest the middle of each end slice (x = 161.5
and 1,161.5 um) is now ``VDD``, like the three over the gaps, and feeds the
strip's M8 straps through a short M9 run (``flow/top/pdn.tcl``). ``VDD``
has 48 bumps and ``VDD_SW`` 33 (46 and 35 before). The change is on M9
only, but the layout was rebuilt from the grid stage and the ECO stage's
extraction read slightly different figures, so its pads differ from
top_route_14's in a few places (1,638 lines of the netlist).

Result
------

Working build, four threads, each check with its own output folder.

=================================================  =================  =================
Check                                              top_route_14       top_route_15
=================================================  =================  =================
Router, setup at SS / hold at FF                   +22.9 / +14.6 ps   +22.9 / +14.6 ps
Sign-off slack, setup / hold                       +11.0 / +6.3 ps    +15.0 / +6.3 ps
Flat timing, setup at SS / hold at FF              +17.5 / +7.8 ps    +17.5 / +7.8 ps
Sign-off drop at the workload, ``VDD``             2.01% (FAIL)       1.61% (slice 3)
Sign-off drop, ``VDD_SW``                          1.75% (slice 5)    1.92% (slice 7)
Sign-off drop, ``VSS``                             1.65% (slice 7)    1.65% (slice 7)
=================================================  =================  =================

``VDD_SW`` lost one bump over each end slice, and its worst point moved to
slice 7. The drops at 1.25 times full load and every other check are in
the release run (top_signoff_12).
