Power of the whole buffer on the layout of top_route_9
=======================================================

``make buffer-power`` ran as in buffer_power_2, on the final netlists and
parasitics of top_route_9 (the top of commit ``e4a58a5``, the same DEF and
netlist that the whole run top_signoff_4 rebuilt) and of the slice whose DEF
slice_signoff_5 rebuilt byte for byte, at SS with the functional
constraints. One change in the testbench: in the idle window the upstream
now holds ``ing<i>_flow`` and ``ing<i>_data`` at their last value while
``ing<i>_valid`` is 0, as the interface document states for the low-load
figure. The functional runs still change those buses in every cycle without
valid, which the design ignores. The workload passed again at 8.000 cells in
and out per cycle, and both windows annotated every one of the 1,358,321
pins.

==================  ===============  ============  ============
Window, rail        Standard cells   Memories      Total
==================  ===============  ============  ============
Full load, VDD      69.00 mW         254.94 mW     323.94 mW
Full load, VDD_SW   52.93 mW         254.93 mW     307.86 mW
Full load, all      121.93 mW        509.87 mW     631.80 mW
Idle, VDD           9.85 mW          9.80 mW       19.64 mW
Idle, VDD_SW        4.60 mW          9.80 mW       14.39 mW
Idle, all           14.45 mW         19.59 mW      34.04 mW
==================  ===============  ============  ============

Idle standard-cell power is 11.85% of full load, within the 15% of the
specification (buffer_power_2: 21.60%). The top's own cells draw 16.09 mW at
full load and 5.25 mW at idle (9.53 mW before), each slice 13.19 to 13.25 mW
and 1.15 mW (2.10 mW before): the ingress buses had also toggled the slices'
input pins and the cells behind them. The split of the top's idle figure
between its clock tree and its other cells was not read. All figures are estimates, since the memories have
typical-only views and the simulation has no cell delays.

Against the same stimulus as buffer_power_2 (new data without valid in every
idle cycle) the figure is that run's 21.60%; an upstream that drives its
buses so pays about 12 mW more at SS, which the plan states.

The bad case (``make buffer-power-bad``, every clock gate open in the idle
window) read 53.27% and failed as it must.
