Power of the whole buffer on the layouts of top_route_12
=========================================================

``make buffer-power`` ran inside the clean ``make signoff`` of commit
``cdfe8fd`` (top_signoff_8), on the final netlists and parasitics of both
levels (slice_route_13 and top_route_12), at SS with the functional
constraints. The workload passed at 8.000 cells in and out per cycle, and
both windows annotated every one of the 1,360,981 pins. The upstream holds
the ingress buses in the idle window, as in buffer_power_5.

==================  ===============  ============  ============
Window, rail        Standard cells   Memories      Total
==================  ===============  ============  ============
Full load, VDD      68.56 mW         255.16 mW     323.72 mW
Full load, VDD_SW   52.75 mW         255.15 mW     307.90 mW
Full load, all      121.31 mW        510.32 mW     631.63 mW
Idle, VDD           9.63 mW          9.80 mW       19.43 mW
Idle, VDD_SW        4.67 mW          9.80 mW       14.47 mW
Idle, all           14.30 mW         19.59 mW      33.90 mW
==================  ===============  ============  ============

Idle standard-cell power is 11.79% of full load (buffer_power_5: 12.58%),
against 15%. In the steady window the top's own cells draw 15.82 mW
(buffer_power_5: 16.67 mW) and the slices 13.15 to 13.21 mW (13.32 to
13.39 mW), at idle 4.96 mW and 1.17 mW. The busiest slice's 13.21 mW with
the memories' 45 mW stays under the 58.39 mW a slice that the top's drop
check takes from ``signoff/voq_top.toml``.
