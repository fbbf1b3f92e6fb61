Top sign-off of commit 51192f5
==============================

``make signoff`` ran on a clean clone of commit ``51192f5`` from 08:51 UTC
with an empty home folder. The commit differs from ``cdfe8fd`` (run
top_signoff_8) in records, documents and one RTL comment; both netlists
and both layouts came out byte for byte as the working build's
slice_route_13 and top_route_12 (the same synthesis netlist and DEF). The
slice's run is slice_signoff_10. The top's sign-off ran from 09:28 beside
the power, drop and top checks::

@@VERDICT@@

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

@@AUDIT@@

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

@@HANDOFF@@
