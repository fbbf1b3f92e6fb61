Top checks, first run on the routed top
=======================================

The project's own checks ran on the routed top of top_route_3 (step 3e) and
the routed slice of slice_route_9, with each check's bad case. The
simulations are four-state, from an unknown start, on the final netlists of
both levels (about 370,000 cells) with the kit's cell models and the
memories' behavioural models.

==========================================  ======================================  =======  ==========
Check                                       Result                                  Time     Bad case
==========================================  ======================================  =======  ==========
Scan shift, 16 chains (``top-scan-shift``)  passes, 42,723 flops, 5,682 shifts       15 s    fails
Control outputs after reset (``top-xcheck``) passes, 24 bits known from edge 1      3 s     fails
Clamps, slices 4 to 7 unknown (``top-clamp``) passes, 2,523 cycles, 663 forced     29 s    fails
Drop of VDD with VDD_SW off (``top-ir-sw-off``) fails, 2.15% against 2.0%           2 min   fails
SLVT share (``top-slvt``)                   passes, 0% of the top's cells           1 s
Flat timing (``top-flat-timing``)           fails, see ``runs/flat_timing_1.rst``   5 min   fails
==========================================  ======================================  =======  ==========

Scan shift
----------

Every chain shifts through its slice and the top. Chains 0 to 7 pass
through slices 0 to 3, 2,808 to 2,833 flops each, and chains 8 to 15
through slices 4 to 7 with the clamps held open, 2,493 to 2,513 flops each::

  scan flops 42707, on chains 42707
  SCAN SHIFT PASS: 16 chains, 42723 flops, 5682 shift cycles

Reset
-----

With the egress gates of slices 0 to 3, every control output is known from
the first reset edge, as the interface states, and the check no longer
needs to start at the second edge::

  XCHECK PASS: 24 control bits known from reset edge 1 through 16 cycles of reset and 3000 idle cycles

Clamps
------

While slices 4 to 7 are off, every output of the four slices is forced to
X. No output of the top and no clamp output became unknown in any cycle,
slices 0 to 3 passed traffic throughout, and slices 4 to 7 passed traffic
again after power-up. The bad case turns one clamp into an OR gate::

  CLAMP PASS: no unknown in 2523 cycles, 663 of them with slices 4 to 7 forced unknown
  CLAMP FAIL: unknown with slices 4 to 7 forced, first u_isolation5.u_clamp_sts_error.g_bit[0].u_and/Y in cycle 941

Static drop
-----------

The drop ran on the routed grid with the bumps of the plan, the slices at
full load (59.3 mW each, memories at one access a cycle) and the top's
cells at the timer's default activity:

=========  ============  ======================  =============================
Rail       Mode          Worst drop              Where
=========  ============  ======================  =============================
VDD        func          13.52 mV, 2.15%         west end, x = 5.5 um, y = 161 um
VDD_SW     func          10.53 mV, 1.67%         ``u_slice4``
VDD        func_sw_off   13.52 mV, 2.15%         west end, x = 5.5 um, y = 161 um
=========  ============  ======================  =============================

``VDD`` misses the top's 2.0% at the north half of the west end, beside the
switched row, where the bump map gives the column's bumps to ``VDD_SW``. The
placed top had read 1.66% with a lighter slice estimate (top_ir_1). The maps
are ``runs/top_ir_2_func.png`` and ``runs/top_ir_2_func_sw_off.png``. A
``VDD`` bump in that column, or a wider ``VDD`` strap along the west end, is
the next step.

Unchecked
---------

The drop of ``VDD`` with ``VDD_SW`` off equals the one with both on, since the
grid separates the rails. Idle power of the whole buffer was not measured.
