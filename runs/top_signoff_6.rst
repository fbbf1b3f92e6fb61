Clean run of commit 88c401f
===========================

``make signoff`` ran on a clean clone of commit ``88c401f`` with an empty
home folder, from 23:09:34 to 00:45:57 UTC: 1 h 36 min (release 1.0's run
took 4 h 26 min, and its later clean rerun 3 h 37 min). The power, drop and
top checks ran beside the top's sign-off and took 43 min and 9 min; the
top's sign-off took 1 h 19 min, its constraint audit included.

======================  ===========  ==========================================
Phase                   Started      Note
======================  ===========  ==========================================
slice layout            23:09:34     from RTL, four threads
slice sign-off          23:11:24     beside the top's layout; SIGNOFF PASS
top layout              23:11:24     ECO stage and GDS included
slice checks            23:22:09     scan shift, reset, SLVT share, idle ratio
top sign-off            23:25:53     beside the power, drop and top checks
power and drop          23:25:53     buffer_power_5, ir_125_6
top checks              00:08:30     every check and its bad case passed
hand-off views          00:44:30
end                     00:45:57     failed: ``voq_top``
======================  ===========  ==========================================

Both levels' layouts came out as the working build's, byte for byte (sha256
of the DEF and netlist of both levels); the GDS files differ in their
bytes, and were not compared further.

The slice signed off (slice_signoff_7). The top's sign-off ended in
SIGNOFF FAIL::

  SIGNOFF FAIL voq_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
  crossings, power, ir, parasitics

Every failure had one cause: the placement's copies of three far shared
inverters (top_route_11) drove nets of their own instance names,
``_12231__near``, ``_12293__near`` and ``_12294__near``. Sign-off's
synthesis tool refused the netlist (``Cannot add cell `\_12231__near'
because a signal with the same name was already created``), which ended the
equivalence, RTL, structure, crossings, power, drop and gate-level checks
with an error, and its extraction left the three nets without parasitics.
Passed: size, design, bench, coverage, mutants, placement, electrical,
slack (60 of 60, setup +8.4 ps, hold +2.6 ps), corners, grid, macros, DRC (on
719 of 3,591 windows), clocks, exceptions, constrained, sdc, LVS, routing,
levels and goals.

Commit ``613e9fe`` names the copies' nets ``<cell>_near_net``. The working
build on it gives the same DEF and netlist as this run once those three
names are mapped back, and ``signoff run signoff/voq_top.toml`` with its own
output folder then passed on it:

* ``--only parasitics,slack,electrical,corners,lvs,equiv``: all six, setup
  +8.4 ps, hold +2.6 ps
* ``--only power,ir`` with each slice at 58.39 mW (buffer_power_5): power
  483.5 mW, drop ``VDD`` 1.70%, ``VDD_SW`` 1.75%, ``VSS`` 1.65% (limit
  2.0%), at a clock buffer of the west column's tree, slice 5 and slice 7

Gate-level runs, RTL, structure and crossings were not run apart on
``613e9fe``; the clean run of the release covers every check again.

The project's checks in this run all passed with their bad cases failing:
scan shift (16 chains, 43,389 flops), reset (24 control bits), clamp
simulation (2,527 cycles, 664 with slices 4 to 7 forced unknown), the SLVT
share (272 of 69,526 cells, 0.39%), the drop with ``VDD_SW`` off (1.60%),
flat timing (setup +4.9, +2.5 and +404.6 ps; hold +6.6 ps at FF), clock
arrivals (80.2 ps and -17.5 ps at SS, 46.0 ps and +1.6 ps at FF), memory
BIST (152 of 152), the power intent (2,336 clamps) and the clamps by name
(2,344 gates), the whole buffer's power (buffer_power_5) and the drop at
1.25 times full load (ir_125_6).
