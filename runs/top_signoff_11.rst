Top sign-off of commit 0bac3fa
==============================

``make signoff`` ran on a clean clone of commit ``0bac3fa`` from 23:01 to
00:57 UTC with an empty home folder. The commit balances the top's clock
tree to the slices' measured insertion (top_route_14, build 5). Both
netlists and both layouts came out byte for byte as the working build's
slice_route_13 and top_route_14. The slice's sign-off passed as in
slice_signoff_11 (27 passed, +13.7/+4.5 ps). The top's::

  SIGNOFF FAIL voq_top (not signed off): 27 passed; failed: ir

::

  fail drop/VDD: 2.0106 % (at most 2), 12.7 mV at clkbuf_3_1__f_clock_local031003 (169.776, 260.01)

Every other check passed: setup +11.0 ps, hold +6.3 ps, port registers'
skew 31.3 ps at SS, DRC on 719 windows, LVS, clocks, audit, mutants.

The project's checks passed but one, each bad case failing as it must:

* ``make top-ir-125`` FAILED on the top's share: ``VDD`` 2.53% at 1.25
  times full load against 2.5% (sum with the slice 2.73% against 3.0%),
  at the same clock buffer in the north strip; ``VDD_SW`` 2.18%, ``VSS``
  2.06%;
* flat timing passed: setup +21.9 ps (``func``), +17.5 ps
  (``func_sw_off``), +406.8 ps (``shift``) at SS, hold +7.8 ps at FF in
  every mode;
* clock arrivals: spread 97.3 ps and top less slices -4.6 ps at SS,
  73.1 ps and +5.2 ps at FF;
* whole buffer's power: 123.45 mW of cells, 510.32 mW of memories, idle
  12.12% of full load (estimate); SLVT share 1.72%;
* scan shift, reset, clamp, BIST (152 of 152), power intent and the clamps
  by name (2,344) passed; ``make top-reset-order``: -1,107.8 ps at SS,
  -791.0 ps at FF.

Cause of the drop
-----------------

Both drops peak in the north strip over slice 4, between the west end and
the strip's first ``VDD`` bump at x = 361.5 um; the strip is fed only from
those two points, 350 um apart (the drop along the strip at 1.25 times
full load rises from 0.95% at the west end to 2.53% at x = 150 um and
falls to 0.23% under the bump). The tree balance moved the port budgets'
reference about 20 ps earlier against the slices' registers, so hold
repair put 21,280 hold buffers in the top against 18,534 on top_route_13
(the same route rebuilt from ``fe283b7`` in the working build), and the
strip over slice 4 holds 6,163 cells against 5,180, most of them on the
ingress legs into slice 4. The fix is in top_route_15.
