Slice sign-off of release 1.0.1
================================

``make signoff`` ran on a clean clone of commit ``8180533`` from 01:34 UTC
with an empty home folder (top_signoff_7). The slice was rebuilt from its
RTL and came out byte for byte as slice_route_12 and slice_signoff_7 (the
same DEF and netlist). Its sign-off ran beside the top's layout with eight
cores::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures are those of slice_signoff_7: setup +39.3 ps, hold +5.0 ps,
122.70 mW at SS on the workload, drop 0.256% on ``VDD`` and 0.269% on
``VSS``, no DRC violation, 100% of lines and branches covered, mutants
96.7% and 95.0% caught, 28,516 cells at synthesis. The lock check is not
applicable in a clone that stands alone; ``signoff lock`` passed in the
working checkout. The project's checks in the same run passed on the final
netlist: scan shift through 8 chains (5,019 flops), the reset check, the
SLVT share (0%) and the idle ratio (12.00% of full load, estimate), each
with its bad case failing as it must.
