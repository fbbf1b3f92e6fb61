Drop at 1.25 times full load on top_route_12
==============================================

``make slice-ir-125 slice-ir-125-bad top-ir-125 top-ir-125-bad`` ran inside
the clean ``make signoff`` of commit ``cdfe8fd`` (top_signoff_8), on the
layouts of slice_route_13 and top_route_12, as in ir_125_6. The activity is
the steady window of that run's whole-buffer workload (buffer_power_6), and
each slice draws 1.25 times the 58.39 mW of ``signoff/voq_top.toml`` at the
top.

=============================  ========  ========  ========  =======
Rail                           Top       Slice     Sum       Limit
=============================  ========  ========  ========  =======
``VDD``                        2.01%     0.198%    2.21%     3.0%
``VDD_SW``                     2.18%     0.198%    2.38%     3.0%
``VSS``                        2.06%     0.212%    2.27%     3.0%
``VDD`` with ``VDD_SW`` off    2.01%     0.198%    2.21%     3.0%
=============================  ========  ========  ========  =======

Every rail passes its share (2.5% at the top, 0.5% in the slice) and the
sum. The worst points are at slice 3 (``VDD``), slice 5 (``VDD_SW``) and
slice 7 (``VSS``) at the top, and the clock gate ``u_cal0.u_read_gate``
(``VDD``) in the slice. The slice's bad case with sparse feeds reads 1.568%
and fails, as it must.
