Slice idle power on the signed-off layout
=========================================

``make slice-power`` ran again on the routed slice of slice_route_9, which
slice_signoff_2 signs off. The simulator ran the testbench's workload on the
final netlist, the steady and idle windows were cut from its dump and each
was annotated on the database at SS (0.63 V, 100 C) with the functional
constraints. Every one of the 147,523 nets of the database was annotated.

=========  ==========  =============  ========  ==========  ==========
Window     Sequential  Combinational  Clock     Cells       Memories
=========  ==========  =============  ========  ==========  ==========
Steady     4.77 mW     6.87 mW        2.30 mW   13.94 mW    63.81 mW
Idle       0.43 mW     0.50 mW        0.68 mW   1.61 mW     2.45 mW
=========  ==========  =============  ========  ==========  ==========

Idle standard-cell power is 11.54% of full load, within the 15% of the
specification (estimate: the memories have typical views, and the activity
comes from a simulation without cell delays). The first layout gave 9.84%
(``runs/slice_power_1.rst``); the cause of the difference was not analysed.

The idle power of the whole buffer, top included, was not measured.
