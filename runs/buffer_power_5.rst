Power of the whole buffer on the layouts of top_route_11
=========================================================

``make buffer-power`` ran inside the clean ``make signoff`` of commit
``88c401f`` (top_signoff_6), on the final netlists and parasitics of both
levels (slice_route_12 and top_route_11), at SS with the functional
constraints. The workload passed at 8.000 cells in and out per cycle, and
both windows annotated every one of the 1,368,124 pins. The upstream holds
the ingress buses in the idle window, as in buffer_power_3. The layouts of
commit ``613e9fe`` are the same, with three nets renamed (top_signoff_6).

==================  ===============  ============  ============
Window, rail        Standard cells   Memories      Total
==================  ===============  ============  ============
Full load, VDD      70.13 mW         255.09 mW     325.22 mW
Full load, VDD_SW   53.46 mW         255.08 mW     308.54 mW
Full load, all      123.58 mW        510.17 mW     633.76 mW
Idle, VDD           10.30 mW         9.80 mW       20.10 mW
Idle, VDD_SW        5.25 mW          9.80 mW       15.04 mW
Idle, all           15.55 mW         19.59 mW      35.14 mW
==================  ===============  ============  ============

Idle standard-cell power is 12.58% of full load (buffer_power_4: 12.03%),
against 15%; the bad case with the clock gates held open reads 53.33% and
fails. In the steady window the top's own cells draw 16.67 mW
(buffer_power_4: 17.11 mW) and the slices 13.32 to 13.39 mW (13.24 to
13.30 mW), at idle 5.05 mW and 1.31 mW. The top now has 272 super-low-
threshold cells from its ECO stage, which leak more at idle.

The busiest slice's 13.39 mW with the memories' 45 mW gives 58.39 mW a slice.
The top's sign-off in top_signoff_6 ran with 58.30 mW from buffer_power_4;
``signoff/voq_top.toml`` now sets 58.39 mW. All figures are estimates, since
the memories have typical-only views and the simulation has no cell delays.
