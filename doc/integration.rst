=================
Integration notes
=================

``voq_top`` is handed over as a hard block that the fabric chip places twice, one
instance for each group of eight 400GbE ports. Each instance contains its eight
``voq_slice`` instances, its clamps and its own bump map, and connects to the chip
through its ports and its ``VDD``, ``VDD_SW`` and ``VSS`` bumps. It is built with
``DESTINATIONS`` = 32, so each instance serves destinations 0 to 31 with 128 flows a
slice. The ports, registers and protocols are specified in the interface document, and
the floorplan and budgets in the plan.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``voq_top`` with the slices merged in, and ``voq_slice`` on its own
   * - LEF
     - Abstracts of both levels, with pins and every occupied layer blocked, up to M7
       (top) and M6 (slice)
   * - Liberty
     - Timing abstracts of both levels in the functional mode at the slow, typical and
       fast corners, written without a port driver
   * - Netlist
     - Final Verilog netlists of both levels, with scan stitched
   * - SPEF
     - Extracted parasitics of both levels
   * - SDC
     - Constraints per mode: ``func``, ``func_sw_off`` and ``shift``
   * - UPF
     - Power intent: the always-on and switched domains, the supplies and the
       isolation of the switched outputs
   * - IR maps and power
     - Static IR maps of ``VDD`` and ``VDD_SW``, ``VDD`` also with ``VDD_SW`` off, and
       the full-load and idle power figures

The Makefile builds the views from a clean checkout. The views that exist now are
listed below. The top's GDS was written from its routed database but not checked for
DRC or LVS, and the slice's memories are empty cells in it. Figures that rest on the
macros' typical-only views are marked as estimates in the sign-off records.

.. list-table:: Views built
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``voq_slice``
     - Routed database, DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
   * - ``voq_top``
     - Routed database and GDS, with setup not met (`Sign-off`_)

Sign-off
========

The design is not signed off. The slice passes 26 of the sign-off checks on its routed
database (``runs/slice_signoff_1.rst``) and misses setup at seven register-bus data
inputs, where hold buffers at the fast corner take the margin. The top is routed with
no router marker but misses setup on functional paths (``runs/top_route_2.rst``), and
its sign-off has not been run.

.. list-table::
   :header-rows: 1
   :widths: 40 22 16 22

   * - Figure
     - Measured
     - Limit
     - Run
   * - Slice static drop, ``VDD``
     - 0.37%
     - 0.4%
     - slice_signoff_1
   * - Slice static drop, ``VSS``
     - 0.34%
     - 0.4%
     - slice_signoff_1
   * - Slice power at the workload, SS
     - 106.95 mW
     - none
     - slice_signoff_1
   * - Slice setup slack, SS
     - -13.0 ps
     - 0
     - slice_signoff_1
   * - Slice hold slack
     - +8.1 ps
     - 0
     - slice_signoff_1
   * - Slice idle standard-cell power (estimate)
     - 9.84% of full load
     - 15%
     - slice_power_1
   * - Slice SLVT share
     - 0%
     - 28%
     - slice_power_1
   * - Top setup slack after routing, SS
     - -241.0 ps
     - 0
     - top_route_2

Placement
=========

The block is 1,323.088 x 268.92 um, on the slice outline of 311.472 x 118.8 um that the
frozen RTL gives. Its cell ports are on the north edge (slices 4 to 7)
and the south edge (slices 0 to 3), 4,172 on each at 0.288 um, so each instance sits
with its ingress parsers and egress logic abutting those edges. The ingress budget of
450 ps assumes an abutting parser. The scheduler link leaves on the east edge with
550 ps each way, so the east edge faces the scheduler. AXI4-Lite, clocks, resets, test
and the regulator handshake are on the west edge.

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, which the chip's
grid must meet on the block's 50 um bump grid of 26 columns by 5 rows, power and ground
alternating. Of the 65 power bumps, 22 are ``VDD_SW`` over slices 4 to 7 and 43 are
``VDD``. Three of the ``VDD`` bumps stand in the northmost row at the gaps between the
switched slices and feed the always-on north strip. The two instances need separate
``VDD_SW`` rails, each with its own regulator, since each sequencer must see its own
rail's power good fall before it powers up again.

Timing
======

Egress has an output budget of 500 ps, besides the ingress, scheduler-link and AXI4-Lite
budgets given here. Inside the block the cycle on the slice's inner edge is split
between the slice and the top. The slice registers its grant, request, register-bus and
status ports at its boundary and leaves 900 ps of the cycle outside itself, and the top
registers or replicates every single-cycle path that crosses the die. The slice's views
and constraints assume this split, so another top that places the slice must meet
900 ps at those ports.

Clocks
======

``clk_core`` is the only clock input, 900 MHz in operation and 100 MHz in scan shift.
The block makes ``clk_ctrl`` at 450 MHz from it. The AXI4-Lite master runs on
``clk_core`` and follows ``ctrl_phase``: it changes its AXI outputs, and samples the
block's, only at a ``clk_core`` edge that ends a cycle with ``ctrl_phase`` = 1. The AXI
ports then behave as ports of a 450 MHz clock with 1,000 ps each way.

Resets
======

``rst_core_n`` and ``rst_ctrl_n`` are active low, asserted asynchronously and released
synchronously inside the block. At power-on both must be asserted together, with
``clk_core`` running, for at least 20 ``clk_core`` cycles. Each reset can later be
asserted alone, with the effects given in the interface document. A core reset empties the buffer and
power-cycles ``VDD_SW``.

Regulator handshake
===================

``pwr_sw_en`` asks the board regulator for ``VDD_SW``. ``pwr_sw_good`` reports it and is
synchronized inside the block. The regulator must drop power good when the enable falls
and raise it only once ``VDD_SW`` is within tolerance, and power good must not glitch
while the enable is high. The block counts ``GOOD_COUNT`` cycles of steady power good
(256 by default) before it releases the slices' reset, and gives up after 2\ :sup:`20`
cycles (1.17 ms). A regulator with a longer ramp is not supported. A fall of power good
while the slices are powered is handled as a failure of ``VDD_SW``. It loses the cells
of slices 4 to 7 and sets an error, and the block stays consistent with the scheduler.

Scheduler link
==============

The scheduler must keep each direction of the link in order. It must clear the demand
of this block at every reset marker and answer each marker with an echo that carries the
marker's number, sent after every credit that it sent before it saw the marker. The
block discards credits until the echo of its last marker, and resends the marker every
1,024 cycles until then. Credits for destinations 32 and above are ignored, and
``STATUS`` bits 15:8 of every slice give the number of destinations.

Scan
====

The block has sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at
100 MHz with ``test_mode`` and ``scan_en`` high. Chains 0 to 7 hold the top's own flops
and slices 0 to 3, chains 8 to 15 slices 4 to 7, so chains 0 to 7 can be tested with
``VDD_SW`` off. Each chain ends in a flop beside its ``scan_out`` pin. The sequencer's
flops are on no chain and hold their value in test mode.
``VDD_SW`` must be on and the slices out of isolation before chains 8 to 15 are used.
Memory BIST runs in functional mode through the slice registers.
