Drop at 1.25 times full load on the layouts of release 1.0.1
=============================================================

``make slice-ir-125 slice-ir-125-bad top-ir-125 top-ir-125-bad`` and
``make top-ir-sw-off top-ir-sw-off-bad`` ran in the working build on the
layouts of top_route_10 and slice_signoff_6, with the scripts of commit
``b356175``: the power of every instance from a router session into a table,
then the grid in OpenROAD's solver from the LEF views and DEF alone
(``tools/drop.sh``). The activity is the steady window of the whole buffer's
workload (buffer_power_4). Each slice draws 72.88 mW at the top (1.25 x
58.30 mW); the busiest slice's own run draws 16.98 mW of cells and 56.25 mW
of memories (1.25 times the specification's 45 mW).

In one session with Liberty loaded, OpenROAD's solver had added its own
power of every cell to the power set for it. On the same top at full load,
``VDD`` read 1.60% with no power set and 3.07% with every top cell set to
its own power, and the slice read 0.40% and 0.46% at 1.25 times full load
where the two sessions read 0.22% and 0.26%. At full load the two-session
check read ``VDD`` at 1.63% (a clock buffer in the north strip) and ``VSS``
at 1.65% (``u_slice7``) on this top, where sign-off's check read 1.6262% and
1.647% at the same clock buffer and slice on the build before the scan-input
cells.

=============================  ========  ========  ========  =======
Rail                           Top       Slice     Sum       Limit
=============================  ========  ========  ========  =======
``VDD``                        2.04%     0.22%     2.26%     3.0%
``VDD_SW``                     2.18%     0.22%     2.40%     3.0%
``VSS``                        2.06%     0.26%     2.32%     3.0%
``VDD`` with ``VDD_SW`` off    2.05%     0.22%     2.27%     3.0%
=============================  ========  ========  ========  =======

Every rail passes its share (2.5% at the top, 0.5% in the slice) and the
sum. At the top the worst ``VDD`` point is a clock buffer in the north strip
(12.87 mV), the worst ``VDD_SW`` and ``VSS`` points slices 5 and 7 (13.73 and
12.96 mV). In the slice both are clock gates (1.39 and 1.62 mV). Against
release 1.0 (ir_125_3: 2.06%, 1.25% and 1.26% at the top, 0.32% and 0.29%
in the slice), the top's ``VDD_SW`` and ``VSS`` now read sign-off's load
model and the slices' full-load power.

The slice's bad case (the top's straps 43.2 um apart) read 1.567% on
``VDD`` and failed as it must. The top's bad case (one bump
in four) read ``VDD_SW`` at 15.13% and failed as it must. The check of
``VDD`` with ``VDD_SW`` off at the workload's power read 1.60% (limit 2.0%),
and its bad case (a limit of 0.1%) failed as it must. The six targets took
56 minutes in all, beside other runs.

Unchecked
---------

The memories have typical-only views and the slice's memories draw the
specification's figures, so every figure is an estimate. Current density was
not judged. These checks did not run inside one ``make signoff`` from a
clean checkout of this commit.
