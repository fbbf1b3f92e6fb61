Slice sign-off of commit c50e15a
================================

``make signoff`` ran on a clean clone of commit ``c50e15a`` from 01:25 UTC
with an empty home folder (top_signoff_12). The commit changes the top's
tree, ECO and grid scripts against ``2404ee5`` (slice_signoff_11); the
slice's RTL, constraints and flow are the same, and the slice came out
byte for byte as slice_route_13 (the same DEF). Its sign-off ran beside
the top's layout, from 01:28 to 01:40::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +13.7 ps, hold +4.5 ps, 122.53 mW at SS on the workload (estimate),
drop 0.269% worst, no DRC violation on the 77 of 384 windows that the deck
ran on, 28,069 cells at synthesis. The lock check is not applicable in a
clone that stands alone; ``signoff lock`` passed in the working checkout.
The slice of the run of ``0bac3fa`` (top_signoff_11) gave the same.

One mutant of the slice's draw survived the bench, as in slice_signoff_11:
``rtl/slice/voq_slice_bist.sv`` line 100, ``running`` inverted as the
condition that loads ``u_bist.bist_sel``. It differs from the design only
in the cycle after a run ends, when no port of that memory is used; this
is read from the RTL and was not proven.

The project's checks in the same run passed on the final netlist: scan
shift through 8 chains (4,955 flops), the reset check (12 control bits),
the SLVT share (0%) and the idle ratio (11.31% of full load, estimate),
each with its bad case failing as it must; the drop at 1.25 times full load
was 0.198% on ``VDD`` and 0.212% on ``VSS``.
