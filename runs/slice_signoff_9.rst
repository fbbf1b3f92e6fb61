Slice sign-off of the mended RTL
================================

``make signoff`` ran on a clean clone of commit ``cdfe8fd`` from 05:16 UTC
with an empty home folder (top_signoff_8). The slice was rebuilt from its
RTL and came out byte for byte as the working build's slice_route_13 (the
same DEF). Its sign-off ran beside the top's layout::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +13.7 ps, hold +4.5 ps, 122.53 mW at SS on the workload, drop 0.269%
worst, no DRC violation, 100% of lines and branches covered, mutants 96.7%
and 95.0% caught, 28,069 cells at synthesis. The bench ran the new cases
``bist_race`` and ``increment_run`` at RTL and on the netlist. The lock
check is not applicable in a clone that stands alone; ``signoff lock``
passed in the working checkout. The project's checks in the same run passed
on the final netlist: scan shift through 8 chains (4,955 flops), the reset
check, the SLVT share (0%) and the idle ratio (11.31% of full load,
estimate), each with its bad case failing as it must.

Against slice_signoff_8 (release 1.0.1, +39.3 ps) the setup margin fell by
25.6 ps. The worst path is now the configuration port's address into the
``ing_ready`` flop (``cfg_addr[5]`` to ``u_registers.ing_ready``), through
the decode of a write of 1 to ``BIST_CTRL`` that holds ``ing_ready`` in the
deciding cycle; the grant loop, whose re-insertion was mended, is no longer
the worst. The mends removed 447 cells at synthesis.
