Top sign-off of commit 2404ee5
==============================

``make signoff`` ran on a clean clone of commit ``2404ee5`` from 18:16 UTC
with an empty home folder; beside it, the working build ran short
diagnostic sessions and one more top layout with its slack and flat checks
(four threads each). The commit lays
out the top on the outline at RTL freeze, keeps the clock tree's cells at
their threshold in the ECO stage and buffers the loads that the repairs
hang on an input port (top_route_13). Both netlists and both layouts came
out byte for byte as the working build's slice_route_13 and top_route_13
(the same synthesis netlist and DEF). The slice's run is slice_signoff_11.
The top's sign-off ran from 18:37 to 20:21 beside the power, drop and top
checks::

  SIGNOFF PASS voq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +17.8 ps, hold +5.1 ps over every mode and corner; slack 60 of 60,
electrical 19 of 19. The port registers' clock skew is 30.0 ps at SS (limit
55.6 ps, the earliest ``u_ingress7.gate`` at 1.005 ns against a mean of
1.035 ns), 24.9 ps at TT and 20.5 ps at FF, no port register over. The die
is 1,323.088 x 268.92 um (355,806 um2). Sign-off's drop at the workload:
``VDD`` 1.80%, ``VDD_SW`` 1.75%, ``VSS`` 1.65% (limit 2.0%). DRC passed on
719 of the die's 3,591 windows after 2,641 s; LVS traced the GDS's wiring
to the cells' and the slice's pins after 5,673 s; the constraint audit of
the three modes ran side by side and ended after about 5,530 s. The
crossing check prints the three reset entries as listed with a reason and
not verified (the open item ``reset_assertion``). The lock check is not
applicable in a clone that stands alone; ``signoff lock`` passed in the
working checkout.

Three mutants of the top's own logic survived the bench, the same three as
in top_signoff_9, and no test yet catches them:

* ``rtl/top/voq_top.sv`` line 332, a clock gate's ``test_enable`` stuck at
  0 (the slices' ``test_mode`` pin); the functional bench never enters test
  mode, and the scan shift check runs on the final netlist, not on mutants;
* ``rtl/top/voq_top_credits.sv`` line 95, ``operand[12] & ~sum[13]``
  inverted in ``too_low``; no case drives a counter to its lower bound of
  -32,768 credits;
* ``rtl/top/voq_top_bridge.sv`` line 85, ``request`` inverted as the
  condition that loads ``cfg_addr``; the fields hold from the handshake, so
  the wrong load takes the same address in every case the bench runs (read
  from the RTL, not proven).

The project's checks in the same run, each bad case failing as it must,
passed but one:

* flat timing across both levels (``make top-flat-timing``) FAILED on hold:
  -1.2 ps at FF in ``func``, ``func_sw_off`` and ``shift``
  (``sch_rx_data[40]`` into ``u_sch_rx.waiting``, the flat check's
  reference ``u_slice5/u_grant_loop.probe_data[26]`` at 532.8 ps against
  that register's clock at 631.9 ps); setup +18.9, +29.4 and +401.8 ps at
  SS; listed as ``flat_hold`` in ``signoff/pending``;
* whole buffer's power: 122.40 mW of cells and 510.32 mW of memories at
  full load, idle 12.07% of full load (estimate);
* drop at 1.25 times full load: top ``VDD`` 2.26%, ``VDD_SW`` 2.18%,
  ``VSS`` 2.06%, sums with the slice 2.46%, 2.38% and 2.27%, and 2.26%
  (sum 2.46%) with ``VDD_SW`` off; with ``VDD_SW`` off at the workload
  1.60%;
* scan shift through 16 chains (43,001 flops), the reset check (24 control
  bits), the clamp simulation, SLVT share 1.86% (1,259 cells), clock
  arrivals (spread 93.7 ps and top less slices +20.8 ps at SS, 67.3 ps and
  +19.2 ps at FF), memory BIST (152 of 152), the power intent (2,336
  clamps) and the clamps by name (2,344 gates);
* ``make top-reset-order``: worst margin -1,089.9 ps at SS and -762.7 ps at
  FF (the open item ``core_reset_order``);
* ``make handoff`` and its bad cases passed at the end of the run.

The whole ``make signoff`` took 2 h 6 min and ended with ``failed:
top-flat-timing``.
