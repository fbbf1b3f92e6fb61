Top sign-off of commit c50e15a
==============================

``make signoff`` ran on a clean clone of commit ``c50e15a`` from 01:25 to
03:22 UTC with an empty home folder. The commit balances the top's clock
tree to the slices' measured insertion and feeds the north strip over the
end slices from their own ``VDD`` bumps (top_route_15). Both netlists and
both layouts came out byte for byte as the working build's slice_route_13
and top_route_15 (the same synthesis netlist and final netlist). The
slice's run is slice_signoff_12. The top's sign-off ran from 01:44 to
03:21 beside the power, drop and top checks::

  SIGNOFF PASS voq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +15.0 ps, hold +6.3 ps over every mode and corner; slack 60 of 60,
electrical 19 of 19. The port registers' clock skew is 31.3 ps at SS (limit
55.6 ps, ``u_scan_end.stage[4]`` at 1.003 ns against a mean of 0.972 ns),
27.7 ps at TT and 23.6 ps at FF, no port register over. The die is
1,323.088 x 268.92 um (355,806 um2). Sign-off's drop at the workload:
``VDD`` 1.61% (slice 3), ``VDD_SW`` 1.92% (slice 7), ``VSS`` 1.65% (limit
2.0%). DRC passed on 719 of the die's 3,591 windows after 2,492 s; LVS
traced the GDS's wiring to the cells' and the slice's pins after 5,234 s;
the constraint audit of the three modes ended after about 5,010 s. The
crossing check prints the three reset entries as listed with a reason and
not verified (the open item ``reset_assertion``). The lock check is not
applicable in a clone that stands alone; ``signoff lock`` passed in the
working checkout.

Three mutants of the top's own logic survived the bench, the same three as
in top_signoff_10:

* ``rtl/top/voq_top.sv`` line 332, a clock gate's ``test_enable`` stuck at
  0 (the slices' ``test_mode`` pin); the functional bench never enters test
  mode;
* ``rtl/top/voq_top_credits.sv`` line 95, ``operand[12] & ~sum[13]``
  inverted in ``too_low``; the bench case ``top_debt_bound`` fails when the
  same term is inverted in the source, but the draw's mutant passes the
  bench, and why has not been found;
* ``rtl/top/voq_top_bridge.sv`` line 85, ``request`` inverted as the
  condition that loads ``cfg_addr`` (read from the RTL as equivalent in
  every case the bench runs, not proven).

The project's checks in the same run passed, each bad case failing as it
must:

* flat timing across both levels: setup +21.9 ps (``func``), +17.5 ps
  (``func_sw_off``), +406.8 ps (``shift``) at SS; hold +7.8 ps at FF in
  every mode;
* whole buffer's power: 123.45 mW of cells and 510.32 mW of memories at
  full load, idle 12.12% of full load (estimate);
* drop at 1.25 times full load: top ``VDD`` 2.01%, ``VDD_SW`` 2.40%,
  ``VSS`` 2.06%, sums with the slice 2.21%, 2.60% and 2.27%, and 2.01%
  (sum 2.21%) with ``VDD_SW`` off; with ``VDD_SW`` off at the workload
  1.61%;
* scan shift through 16 chains (43,001 flops), the reset check (24 control
  bits), the clamp simulation, SLVT share 1.72% (1,212 cells), clock
  arrivals (spread 97.3 ps and top less slices -4.6 ps at SS, 73.1 ps and
  +5.2 ps at FF), memory BIST (152 of 152), the power intent (2,336
  clamps) and the clamps by name (2,344 gates);
* ``make top-reset-order``: worst margin -1,107.8 ps at SS and -791.0 ps at
  FF (the open item ``core_reset_order``);
* ``make handoff`` and its bad cases passed at the end of the run.

The whole ``make signoff`` took 1 h 57 min and ended with "every level and
check passed".
