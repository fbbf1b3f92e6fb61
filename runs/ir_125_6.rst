Drop at 1.25 times full load on top_route_11
==============================================

``make slice-ir-125 slice-ir-125-bad top-ir-125 top-ir-125-bad`` and
``make top-ir-sw-off top-ir-sw-off-bad`` ran inside the clean ``make
signoff`` of commit ``88c401f`` (top_signoff_6), on the layouts of
slice_route_12 and top_route_11, as in ir_125_5: the power of every
instance from a router session into a table, then the grid in OpenROAD's
solver from the LEF views and DEF alone (``tools/drop.sh``). The activity is
the steady window of that run's whole-buffer workload (buffer_power_5). Each
slice draws 72.88 mW at the top (1.25 x 58.30 mW, the figure of
``signoff/voq_top.toml`` at that commit); the busiest slice's own run draws
17.07 mW of cells and 56.25 mW of memories, and the top's cells 20.93 mW.

=============================  ========  ========  ========  =======
Rail                           Top       Slice     Sum       Limit
=============================  ========  ========  ========  =======
``VDD``                        2.15%     0.23%     2.38%     3.0%
``VDD_SW``                     2.18%     0.23%     2.41%     3.0%
``VSS``                        2.06%     0.27%     2.33%     3.0%
``VDD`` with ``VDD_SW`` off    2.15%     0.23%     2.38%     3.0%
=============================  ========  ========  ========  =======

Every rail passes its share (2.5% at the top, 0.5% in the slice) and the
sum. At the top the worst ``VDD`` point is a clock buffer of the west
column's tree at (187.3, 260.0) um, 13.55 mV (ir_125_5: 2.04% at a clock
buffer in the north strip); the worst ``VDD_SW`` and ``VSS`` points are
slices 5 and 7 (13.73 and 12.95 mV), as in ir_125_5. In the slice the worst
points are a clock buffer (1.45 mV, ``VDD``) and a clock gate (1.68 mV,
``VSS``). At the workload's power ``VDD`` drops 1.60% with ``VDD_SW`` off
(limit 2.0%). The bad cases fail: the slice at 1.57% and the top's
``VDD_SW`` at 15.13%.

Against buffer_power_5's busiest slice (13.39 mW against 13.30 mW), the
slices' load here is 0.7% low; ``signoff/voq_top.toml`` now sets 58.39 mW.
