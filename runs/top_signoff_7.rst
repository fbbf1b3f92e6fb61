Release 1.0.1: clean run of commit 8180533
==========================================

``make signoff`` ran on a clean clone of commit ``8180533`` with an empty
home folder, from 01:34:34 to 03:14:10 UTC: 1 h 40 min (release 1.0's run took
4 h 26 min, its later clean rerun 3 h 37 min, and top_signoff_6 1 h 36 min).
A first run of the same commit, from 01:06, broke at 01:33 when the disk
filled up with the working folders of earlier runs, and was stopped; those
folders were removed and the run started again.

======================  ===========  ==========================================
Phase                   Started      Note
======================  ===========  ==========================================
slice layout            01:34:32     from RTL, four threads
slice sign-off          01:36:14     beside the top's layout; SIGNOFF PASS
top layout              01:36:14     ECO stage and GDS included
slice checks            01:46:14     scan shift, reset, SLVT share, idle ratio
top sign-off            01:49:48     beside the power, drop and top checks
power and drop          01:49:48     43 min: buffer-power, slice-ir-125,
                                     top-ir-125 and their bad cases
top checks              02:32:16     10 min, every check and its bad case
hand-off views          03:12:51     with the SDC check and the manifest
end                     03:14:10     "every level and check passed"
======================  ===========  ==========================================

Both levels' layouts came out as the working build's, byte for byte (sha256
of the DEF and netlist of both levels): slice_route_12 and top_route_11.

::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS voq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's sign-off took 1 h 23 min: size, structure, design, equivalence,
RTL, bench, crossings, coverage, gate-level runs, mutants, placement, power
(483.5 mW), grid, parasitics, electrical, slack (60 of 60, setup +8.4 ps from
``ing4_flow[7]`` into ``u_slice4``, hold +2.6 ps from ``sch_rx_data[2]`` into
``u_sch_rx.credit_amount[5]`` at FF), corners, macros, DRC (on 719 of the
die's 3,591 windows, after 3,346 s), clocks, exceptions, constrained, sdc,
drop (``VDD`` 1.70%, ``VDD_SW`` 1.75%, ``VSS`` 1.65% at full load with each
slice at 58.39 mW), LVS, routing, levels and goals. The lock check is not
applicable in a clone that stands alone; ``signoff lock`` passed in the
working checkout. The slice's run is slice_signoff_8.

The project's checks in the same run passed, each bad case failing as it
must: the whole buffer's power (as buffer_power_5: idle 12.58%, 123.58 mW of
cells at full load), the drop at 1.25 times full load (as ir_125_6: sums
2.38%, 2.41%, 2.33% and 2.38% with ``VDD_SW`` off), the drop with
``VDD_SW`` off at the workload (1.60%), scan shift (16 chains, 43,389 flops),
reset (24 control bits), clamp simulation, SLVT share (0.39%), flat timing
(setup +4.9, +2.5 and +404.6 ps; hold +6.6 ps at FF), clock arrivals
(80.2 ps and -17.5 ps at SS, 46.0 ps and +1.6 ps at FF), memory BIST (152 of
152), the power intent (2,336 clamps) and the clamps by name (2,344 gates).
``make handoff`` wrote every view of both levels, the IR maps of every rail
and the power tables with ``POWER_RUN`` naming this commit, and its SDC
check and manifest passed with their bad cases failing. Every figure here is
the same as in top_signoff_6 and the single-check runs on ``613e9fe``.

Figures against release 1.0
---------------------------

=========================================  =====================  =====================
Figure                                     Release 1.0            Release 1.0.1
=========================================  =====================  =====================
Slice setup / hold at sign-off             +50.5 / +5.7 ps        +39.3 / +5.0 ps
Top setup / hold at sign-off               +6.0 / +2.1 ps         +8.4 / +2.6 ps
Flat setup func / func_sw_off / shift      +14.6 / +7.7 /         +4.9 / +2.5 /
                                           +411.7 ps              +404.6 ps
Flat hold at FF                            +3.6 / +2.4 / +3.6 ps  +6.6 ps in every mode
Sign-off drop at full load, top            1.79 / 1.95 / 1.97%    1.70 / 1.75 / 1.65%
(``VDD`` / ``VDD_SW`` / ``VSS``)           (whole run)            (steady window)
Sign-off drop at full load, slice          0.37% worst            0.256% / 0.269%
Drop sums at 1.25 x full load              2.38 / 1.56 / 1.55%    2.38 / 2.41 / 2.33%
Idle / full load, whole buffer             11.85%                 12.58%
Cells at full load, whole buffer           121.93 mW              123.58 mW
Clock arrival spread at SS                 63.0 ps                80.2 ps
SLVT share, top                            0%                     0.39%
Run length                                 4 h 26 min             1 h 40 min
=========================================  =====================  =====================

Release 1.0's drop sums counted each slice at 1.25 x 56.14 mW with its cells
from its own bench and the project's own load model (ir_125_3); release
1.0.1's count each slice at the busiest slice of the whole buffer's steady
window and load the slices as sign-off's drop check does (ir_125_6).
