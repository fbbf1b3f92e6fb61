Top sign-off of commit 51192f5
==============================

``make signoff`` ran on a clean clone of commit ``51192f5`` from 08:51 UTC
with an empty home folder. The commit differs from ``cdfe8fd`` (run
top_signoff_8) in records, documents and one RTL comment; both netlists
and both layouts came out byte for byte as the working build's
slice_route_13 and top_route_12 (the same synthesis netlist and DEF). The
slice's run is slice_signoff_10. The top's sign-off ran from 09:28 beside
the power, drop and top checks::

  SIGNOFF FAIL voq_top (not signed off): 26 passed; failed: clocks, goals;
    not applicable: lock, frozen, antenna, rebuilt, faults, record
  FAIL  clocks  22 of 24 items passed, 18987 s
    fail port_skew/func/SS/clk_core: 0.062093 ns (at most 0.05555),
      u_ingress0.arrival_valid$_DFF_P_/CLK at 0.9849, mean 1.047; 6 of 192 port registers over
    fail port_skew/func_sw_off/SS/clk_core: 0.062093 ns (at most 0.05555), 6 of 148 over
  FAIL  goals   2 of 3 items passed
    fail die_area_um2: 3.5607e+05 (at most 3.5581e+05)

Setup +5.8 ps at SS (``ing1_flow[7]`` into ``u_ingress1.arrival_valid``),
hold +3.0 ps at FF (``sch_rx_data[37]`` into ``u_sch_rx.credit_amount[6]``)
over every mode and corner; slack 60 of 60, electrical 19 of 19. Sign-off's
drop at the workload: ``VDD`` 1.61%, ``VDD_SW`` 1.75%, ``VSS`` 1.65% (limit
2.0%). DRC passed on 719 of the die's 3,591 windows after 5,914 s; LVS
traced the GDS's wiring to the cells' and the slice's pins after 10,255 s.
The crossing check prints the three reset entries as listed with a reason
and not verified (the open item ``reset_assertion``). The lock check is not
applicable in a clone that stands alone; ``signoff lock`` passed in the
working checkout.

The die is 1,324.088 um wide, one micron over the outline at RTL freeze:
the floorplan sizes each end from its units' area, and the mended RTL's
east units need one more micron of rows at 36%. The ingress port register
of slice 0 is clocked 62 ps before the mean of the port registers. Neither
failure was seen before, since the top's sign-off of cdfe8fd was cut
before its audit and goals ended. The constraint audit ran one thread a
mode of about two hours; the ``func`` mode's audit waited for a free job
until LVS ended at 12:19, so the sign-off ended at 14:47 after 5 h 19 min.

Three mutants of the top's own logic survived the bench, and no test yet
catches them:

* ``rtl/top/voq_top.sv`` line 332, a clock gate's ``test_enable`` stuck at
  0 (the slices' ``test_mode`` pin); the functional bench never enters test
  mode, and the scan shift check runs on the final netlist, not on mutants;
* ``rtl/top/voq_top_credits.sv`` line 95, ``operand[12] & ~sum[13]``
  inverted in ``too_low``; no case drives a counter to its lower bound of
  -32,768 credits;
* ``rtl/top/voq_top_bridge.sv`` line 85, ``request`` inverted as the
  condition that loads ``cfg_addr``; the fields hold from the handshake, so
  the wrong load takes the same address in every case the bench runs.

The project's checks in the same run, each bad case failing as it must,
gave the figures of top_signoff_8, whose layouts are the same:

* whole buffer's power: 121.31 mW of cells at full load, idle 11.79%
  (estimate), as buffer_power_6;
* drop at 1.25 times full load: sums 2.21%, 2.38% and 2.27%, and 2.21% with
  ``VDD_SW`` off, as ir_125_7; with ``VDD_SW`` off at the workload 1.61%;
* scan shift through 16 chains (43,001 flops), the reset check (24 control
  bits), the clamp simulation, SLVT share 0.74% (488 cells), flat timing
  (setup +30.3, +29.7 and +408.8 ps at SS; hold +2.9, +0.6 and +2.7 ps at
  FF), clock arrivals (79.7 ps and +9.3 ps at SS, 65.9 ps and +15.2 ps at
  FF), memory BIST (152 of 152), the power intent (2,336 clamps) and the
  clamps by name (2,344 gates).

``make handoff`` had not ended in the clone when this was written; run in
the working checkout on this run's layouts and power results, it passed.
