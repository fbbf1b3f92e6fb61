Drop at 1.25 times full load on the layout of top_route_9
==========================================================

``make top-ir-125 slice-ir-125`` and their bad cases ran as in ir_125_2 on
the final databases of top_route_9 and of the slice (the DEF that
slice_signoff_5 rebuilt), with the steady window of buffer_power_3. Each
slice drew 70.17 mW at the top (1.25 x 56.14 mW) and the top's cells
20.19 mW (20.08 mW on top_route_8); the slice's own run drew 16.92 mW of
cells and 56.25 mW of memories.

=============================  ========  ========  ========  =======
Rail                           Top       Slice     Sum       Limit
=============================  ========  ========  ========  =======
VDD                            2.06%     0.32%     2.38%     3.0%
VDD_SW                         1.25%     0.32%     1.56%     3.0%
VSS                            1.26%     0.29%     1.55%     3.0%
VDD with VDD_SW off            2.06%     0.32%     2.38%     3.0%
=============================  ========  ========  ========  =======

Every rail passes its share (2.5% at the top, 0.5% in the slice) and the sum.
``VDD`` at the top is 0.09 points above top_route_8 (1.97%); its worst point
is in the north strip over slice 4, at a clock buffer (210.4, 260.0 um). The maps are ``runs/ir_125_3_top_vdd.png``,
``ir_125_3_top_vdd_sw.png``, ``ir_125_3_top_vdd_sw_off.png``,
``ir_125_3_slice_vdd.png`` and ``ir_125_3_slice_vss.png``. Both bad cases
failed as they must: one bump in four at the top (``VDD_SW`` 16.72%), and the
slice's feeds 43.2 um apart (``VDD`` 1.660%, ``VSS`` 0.915%). The idle-power
bad case of ``make buffer-power-bad`` (every clock gate open in the idle
window) read 53.27% and failed as it must.
