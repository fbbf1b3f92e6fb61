Slice sign-off of commit 51192f5
================================

``make signoff`` ran on a clean clone of commit ``51192f5`` from 08:51 UTC
with an empty home folder (top_signoff_9). The commit differs from
``cdfe8fd``, whose run is slice_signoff_9, in records, documents and one
RTL comment. The slice was rebuilt from its RTL and came out byte for byte
as slice_route_13 (the same DEF). Its sign-off ran beside the top's layout,
from 08:55 to about 09:17::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +13.7 ps, hold +4.5 ps, 122.53 mW at SS on the workload (estimate),
drop 0.269% worst, no DRC violation on the 77 of 384 windows that the deck
ran on, 28,069 cells at synthesis. The lock check is not applicable in a
clone that stands alone; ``signoff lock`` passed in the working checkout.

Two mutants of the slice's draw survived the bench, and no test yet catches
them:

* ``rtl/slice/voq_slice_bist.sv`` line 100, ``running`` inverted as the
  condition that loads ``u_bist.bist_sel``;
* ``rtl/slice/voq_slice_grant_read.sv`` line 131, ``g0_port_valid`` stuck
  at 0 in ``~g0_port_valid``, in the logic of ``probe_taken``.

The project's checks in the same run passed on the final netlist: scan
shift through 8 chains (4,955 flops), the reset check (12 control bits),
the SLVT share (0%) and the idle ratio (11.31% of full load, estimate),
each with its bad case failing as it must; the drop at 1.25 times full load
was 0.198% on ``VDD`` and 0.212% on ``VSS``, as in ir_125_7.
