Power of the whole buffer on the layouts of release 1.0.1
==========================================================

``make buffer-power`` ran as in buffer_power_3 on the final netlists and
parasitics of both levels of commit ``4b7ba0e`` (the slice with the wider
M5 straps over its register files, the top with the centre-line M7 pairs and
the scan-input delay cells), at SS with the functional constraints. The
workload passed at 8.000 cells in and out per cycle, and both windows
annotated every one of the 1,375,874 pins. The upstream holds the ingress
buses in the idle window, as in buffer_power_3.

==================  ===============  ============  ============
Window, rail        Standard cells   Memories      Total
==================  ===============  ============  ============
Full load, VDD      70.22 mW         254.91 mW     325.13 mW
Full load, VDD_SW   53.13 mW         254.90 mW     308.03 mW
Full load, all      123.35 mW        509.82 mW     633.16 mW
Idle, VDD           10.04 mW         9.80 mW       19.83 mW
Idle, VDD_SW        4.80 mW          9.80 mW       14.60 mW
Idle, all           14.84 mW         19.59 mW      34.43 mW
==================  ===============  ============  ============

Idle standard-cell power is 12.03% of full load (buffer_power_3: 11.85%).
In the steady window the top's own cells draw 17.11 mW (16.09 mW) and the
slices 13.24 to 13.30 mW (13.19 to 13.25 mW), at idle 5.23 mW and 1.20 mW.
The top gained 56 low-threshold cells on its credit legs and 74 delay cells
on scan inputs, and the slice's layout moved with its grid.

The busiest slice's 13.30 mW with the memories' 45 mW gives the 58.30 mW
that ``signoff/voq_top.toml`` sets for each slice. All figures are
estimates, since the memories have typical-only views and the simulation
has no cell delays.
