Drop at sustained full load: load models and grids
==================================================

Both levels' sign-off configurations now take power over the workload's
steady window (``steady_start_ns`` to ``steady_end_ns``), in which eight cells
enter and eight leave in every cycle, instead of the whole run. At the top
each slice counts with its memories at the specification's 45 mW and its cells
at the 13.25 mW of the busiest slice in the whole buffer's steady window
(buffer_power_3, which the layouts of release 1.0 gave again here byte for
byte in their figures), 58.25 mW in all, against 56.14 mW before.

Sign-off's drop on the layouts of release 1.0 (``signoff run ... --only
power,ir``)::

  slice  fail drop/VDD: 0.4427 % (at most 0.4), 2.79 mV at u_cal2.u_macro (164.56, 103.632)
  slice  fail drop/VSS: 0.41476 % (at most 0.4), 2.61 mV at u_sent.u_macro (203.818, 103.632)
  top    pass drop/VDD: 1.854 % (at most 2), 11.7 mV at u_slice1 (490.968, 67.857)
  top    fail drop/VDD_SW: 2.0244 % (at most 2), 12.8 mV at u_slice5 (490.968, 199.983)
  top    fail drop/VSS: 2.051 % (at most 2), 12.9 mV at u_slice7 (1137.24, 199.017)

The slice drew 122.52 mW (106.97 mW over the whole run) and the top 481.74 mW
(459.9 mW).

Load models
-----------

The project's drop check ran in the router's own solver, which spreads the
current of a macro over every via between its supply pins and the straps
above. Sign-off's solver, OpenROAD's, attaches it where the pins cross the
macro's centre. On the top of release 1.0 at the same power, the current into
the M7 straps over slice 7 was spread evenly over its width in the router's
solver, and 68 of its 92 mA entered within 5 um of its centre line in
sign-off's. The figures on the same top and load, ``VSS``:

==========================================================  ==========
Analysis                                                    ``VSS``
==========================================================  ==========
Sign-off                                                    2.05%
Project's check, router's solver                            1.02%
Project's check, OpenROAD's solver, bump as an octagon      2.54%
==========================================================  ==========

The slice's real current enters its pins over their whole length, so the
router's reading is the nearer to the silicon, but the drop target must rest
on the more pessimistic model. The project's checks (``top-ir-125``,
``slice-ir-125``, ``top-ir-sw-off``) therefore run in OpenROAD's solver, read
the layouts as DEF, and feed each bump over its whole 16 um pad as sign-off
feeds its pins, instead of over an octagon of 6.6 um. On the top with the
grid change below, the check read ``VSS`` at 1.64% (10.35 mV, the same when
fed over the bump pins themselves) against sign-off's 1.6456%: the two agree within 0.01
points, which is the tolerance this project holds them to. The router's
solver takes seconds for a rail of the top, OpenROAD's about six to ten
minutes.

Slice grid
----------

On the slice, 9 of the 10 worst points were register files (64 x 64), whose
current passes from their M4 pins through one small V4 via at each crossing
with a 0.12 um M5 strap. Inside u_cal2's outline 72 such vias carried 9.5 mA.
The cells' worst point was 1.2 mV. Variants, each a full slice layout judged
by sign-off:

==================================================  ========  ========  ============
Grid over the register files                        ``VDD``   ``VSS``   Setup, flow
==================================================  ========  ========  ============
Release 1.0 (M5 0.12 um at 1.8 um)                  0.443%    0.415%    +21.3 ps
M5 0.12 um at 0.9 um, halo 2 um                     0.262%    0.280%    +22.9 ps
M5 0.216 um at 1.8 um, halo 2 um                    0.208%    0.205%    +8.0 ps
M5 0.12 um at 0.9 um, halo 0.5 um                   0.256%    0.269%    +9.8 ps
M5 0.216 um at 1.8 um, halo 0.5 um (chosen)         0.178%    0.203%    +17.2 ps
==================================================  ========  ========  ============

A halo of 2 um cut the core's straps short beside the two tail files and left
one rail without a via up over two strap pitches. The chosen grid gives every
crossing over a register file a via of two long cuts. Its worst points are
now clock gates (1.12 and 1.28 mV). The setup figures are the flow's own,
whose spread from one placement to the next is larger than these changes.

Top grid
--------

With the load at each slice's centre line, the run along the slice's M6 pins
to the nearest M7 strap of the net counts: 1.89 um on ``VSS`` at slice 7 and
0.92 um on ``VDD_SW`` at slice 5, about 2.5 mV and 1.5 mV with 43 pins in
parallel. ``flow/top/pdn.tcl`` now puts a power and a ground M7 strap on
each slice's centre line, in the gap of the regular pattern around it and
shifted from the pattern by whole M7 tracks. The bump map and the M8 and M9
mesh are unchanged.

Sign-off's drop at full load, top:

====================  ============  ============  ==============
Rail                  Release 1.0   Centre pair   Both changes
====================  ============  ============  ==============
``VDD``               1.85%         1.60%         1.63%
``VDD_SW``            2.02%         1.75%         1.75%
``VSS``               2.05%         1.65%         1.65%
Power                 481.74 mW                   482.72 mW
====================  ============  ============  ==============

The middle column is the top alone rebuilt on release 1.0's slice. The maps are
``runs/ir_125_4_signoff_before.png`` and ``ir_125_4_signoff_after.png``, from
sign-off's voltages: ``VDD``, ``VDD_SW`` and ``VSS`` from top to bottom, each
slice drawn at the drop of its load point, from no drop (blue) to 12.6 mV
(2.0%, red), magenta above it, with the rail's bumps outlined.

The project's check of ``VDD`` with ``VDD_SW`` off, at the workload's power
in OpenROAD's solver, read 1.60% on the new top (limit 2.0%), and its bad case
(a limit of 0.1%) failed as it must.

Unchecked
---------

Sign-off's drop of the slice rests on the memories' Liberty power with the
specification's figures added, so the slice's own figure is above what the
specification asks. Current density was not judged. The figures at 1.25
times full load and the release run are in the record of that run.
