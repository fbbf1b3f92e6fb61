=================
Integration notes
=================

``voq_top`` is handed over as a hard block that the fabric chip places twice, one
instance for each group of eight 400GbE ports. Each instance contains its eight
``voq_slice`` instances, its clamps and its own bump map, and connects to the chip
through its signal pins and its ``VDD``, ``VDD_SW`` and ``VSS`` bumps. It is built with
``DESTINATIONS`` = 32, so each instance serves destinations 0 to 31 with 128 flows a
slice. The ports, registers and protocols are specified in the interface document, and
the floorplan and budgets in the plan. The views and what they leave out are listed in
the hand-off manifest (Hand-off views).

Placement and pins
==================

The block is 1,323.088 x 268.92 um, the outline at RTL freeze. Slices 0 to 3 form the
south row and slices 4 to 7, on ``VDD_SW``, the north row, with each slice's cell ports
on the die edge beside it. The ingress parsers and egress logic of each instance abut
the north and south edges, as the ingress budget assumes. The scheduler link leaves on
the east edge, and the AXI4-Lite master, clock, resets, test controls and regulator
handshake connect on the west edge.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 10 22 58

   * - Edge
     - Pins
     - Layer and pitch
     - Content
   * - South
     - 4,172
     - M5, 0.288 um
     - ``ing<i>_*`` and ``egr<i>_*`` of slices 0 to 3, 1,043 a slice, each set under
       its slice (x = 17.8 to 1,287.3 um)
   * - North
     - 4,172
     - M5, 0.288 um
     - The same for slices 4 to 7, at the same x positions
   * - East
     - 130
     - M4, 1.872 um
     - ``sch_rx_data`` and ``sch_rx_valid`` (y = 2.2 to 122.0 um), ``sch_tx_valid`` and
       ``sch_tx_data`` (y = 143.9 to 263.7 um)
   * - West
     - 160
     - M4, 0.96 um
     - From south to north ``pwr_sw_good``, ``pwr_sw_en``, ``ctrl_phase``,
       ``scan_en``, ``test_mode``, ``rst_ctrl_n``, ``rst_core_n`` (y = 123.2 to
       128.9 um), ``clk_core`` (y = 133.9 um) and the AXI4-Lite ports (y = 137.9 to
       252.2 um), with ``scan_in`` and ``scan_out`` spread between them over y = 107.8
       to 267.5 um

The positions were read from the layout of top_eco_1. The die of top_route_8 to
top_route_11 is 1 um narrower at the east end, which moves the east pins 1 um west
and leaves every coordinate in the table as it is.

The block routes signals on M1 to M7, and M8 and M9 carry its power mesh. The LEF
abstract blocks M1 to M9 over the whole outline, so the chip routes no signal across
the block.

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Supply
     - Feeds
     - States
   * - ``VDD``
     - The top's own cells, the clamps, and slices 0 to 3
     - Always on
   * - ``VDD_SW``
     - Slices 4 to 7
     - On, or off by the board regulator at ``pwr_sw_en`` = 0
   * - ``VSS``
     - Every cell, one net joined in metal
     - Ground

Both rails are at the same voltage, so no level shifter is needed and none of the
slices retains state. Every output of slices 4 to 7 passes an AND-gate clamp in the
always-on rows of the top, enabled by the sequencer, and holds 0 while they are
isolated. The UPF (``doc/power.upf``) states the two domains, their two power states
and this isolation. On top_route_15 each of the 2,336 switched outputs reaches its named
clamp before any other cell (``make top-upf-check``). The clamps and the nets into them
are held out of timing repair from the floorplan on, so no buffer on ``VDD`` takes an
input from a switched slice.

The bumps stand on a 50 um grid of 27 columns by 6 rows, centred at x = 11.544 + 50 k um
and y = 9.46 + 50 j um, with 16 um pads. Each bump is a pin on the M9 straps of its net
under its pad, in the LEF and in ``voq_top_bumps.csv``. Power and ground alternate
along every row.

.. list-table:: Bumps by row
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Row (y)
     - ``VDD``
     - ``VDD_SW``
     - ``VSS``
     - Over
   * - 9.46 um
     - 14
     - 0
     - 13
     - South strip
   * - 59.46 um
     - 13
     - 0
     - 14
     - Slices 0 to 3
   * - 109.46 um
     - 14
     - 0
     - 13
     - Slices 0 to 3
   * - 159.46 um
     - 0
     - 13
     - 14
     - Slices 4 to 7
   * - 209.46 um
     - 2
     - 12
     - 13
     - Slices 4 to 7, ``VDD`` over the two ends
   * - 259.46 um
     - 5
     - 8
     - 14
     - North strip, ``VDD`` at the three gaps between switched slices and over the
       middle of slices 4 and 7
   * - Total
     - 48
     - 33
     - 81
     -

The grid lands on the slices' M6 pins with M7 straps of 0.544 um, and M8 and M9 carry
a mesh of 2 um straps at a 6 um pitch. ``VDD_SW`` straps cover only the north row. The
chip's supply must meet the block at these bumps.

The specification's drop limit is 3% a rail at 1.25 times full-load power. It is
counted from the bumps, so the package and the board are not in it. The drops of the
two levels add, and the limit is shared as 2.5% for the top and 0.5% for the slice.

.. list-table:: Static drop at 1.25 times full load (top_signoff_12, estimate)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Rail
     - Top
     - Slice
     - Sum
     - Limit
   * - ``VDD``
     - 2.01%
     - 0.20%
     - 2.21%
     - 3.0%
   * - ``VDD_SW``
     - 2.40%
     - 0.20%
     - 2.60%
     - 3.0%
   * - ``VSS``
     - 2.06%
     - 0.21%
     - 2.27%
     - 3.0%
   * - ``VDD`` with ``VDD_SW`` off
     - 2.01%
     - 0.20%
     - 2.21%
     - 3.0%

The figures come from the final layouts of top_route_15 and slice_route_13, in the
drop checks of the clean run top_signoff_12. In the top's analysis each slice draws
72.99 mW (1.25 times 58.39 mW, its memories at the specification's power and its cells
in the whole buffer's steady window) and the top's own cells 22.55 mW; the analysis
loads each slice at its centre line, as sign-off's drop check does. These are the drop
figures for integration. Sign-off's own drop check at full load reads ``VDD`` 1.61%,
``VDD_SW`` 1.92% and ``VSS`` 1.65% (limit 2.0%) with each slice at 58.39 mW. At the
workload's power ``VDD`` drops 1.61% with ``VDD_SW`` off (``make top-ir-sw-off``).

The two instances need separate ``VDD_SW`` rails, each with its own regulator, because
each sequencer must see its own rail's power good fall before it powers up again.

Power
=====

The power of the whole buffer was taken on the final netlists and parasitics of
top_route_15 and slice_route_13, at SS in the ``func`` mode, with the activity of the
top's workload at 8 cells in and out per cycle (``make buffer-power`` in the run of
top_signoff_12). The memories have typical
views only, so every figure is an estimate.

.. list-table:: Power of one block by rail
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window, rail
     - Standard cells
     - Memories
     - Total
   * - Full load, ``VDD``
     - 70.70 mW
     - 255.16 mW
     - 325.86 mW
   * - Full load, ``VDD_SW``
     - 52.75 mW
     - 255.15 mW
     - 307.90 mW
   * - Full load, both
     - 123.45 mW
     - 510.32 mW
     - 633.77 mW
   * - Idle, ``VDD``
     - 10.28 mW
     - 9.80 mW
     - 20.08 mW
   * - Idle, ``VDD_SW``
     - 4.67 mW
     - 9.80 mW
     - 14.47 mW
   * - Idle, both
     - 14.96 mW
     - 19.59 mW
     - 34.55 mW

Idle standard-cell power is 12.12% of full load, within the specification's 15%. The
idle figure assumes that the upstream holds ``ing<i>_flow`` and ``ing<i>_data`` while
``ing<i>_valid`` is 0, as the interface document states: the buses reach the slices'
pins through the top without a register. An upstream that drives new data on them in
every idle cycle raises the figure to 21.60% (buffer_power_2, top_route_8), about 12 mW
more at SS.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 1.111 ns
     - West pin. 10 ns in scan shift.
   * - ``clk_ctrl``
     - 2.222 ns
     - Inside the block, a clock gate on ``clk_core`` that passes every second pulse.
       It is high for half a ``clk_core`` period and is held open in test mode.

``clk_core`` is the only clock pin. The two clocks are synchronous, and every
``clk_ctrl`` edge is a ``clk_core`` edge. The uncertainty is 30 ps for setup (60 ps on
``clk_ctrl``) and 10 ps for hold. The AXI4-Lite ports belong to ``clk_ctrl``. A master on
``clk_core`` follows ``ctrl_phase``: it changes its AXI outputs, and samples the block's,
only at a ``clk_core`` edge that ends a cycle with ``ctrl_phase`` = 1.

The clock tree inside the block balances the top's registers with the slices'. On
top_route_15 the arrivals over the registers of both levels are as follows
(``make top-clock-arrivals``, without derates).

.. list-table:: Clock arrivals over both levels' registers, top_route_15
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Spread
     - Top's mean less the slices'
   * - SS
     - 97.3 ps
     - -4.6 ps
   * - FF
     - 73.1 ps
     - +5.2 ps

The timing views give the insertion from the ``clk_core`` pin, derated and depending on
the pin's slew. It has not been read from the views of top_route_15.

Port budgets
============

Each budget is the time outside the block. It counts from the ``clk_core`` edge (or the
``clk_ctrl`` edge) at the mean clock arrival of the block's registers, which the SDC
takes as the register nearest that mean at every corner. Every minimum is 0. The SDC
drives every input with a BUFx4 and loads every output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 10 12 18 18

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - ``ing<i>_valid``, ``ing<i>_flow``, ``ing<i>_data``
     - N, S
     - ``clk_core``
     - 450 ps
     -
   * - ``ing<i>_ready``
     - N, S
     - ``clk_core``
     -
     - 450 ps
   * - ``egr<i>_valid``, ``egr<i>_flow``, ``egr<i>_data``
     - N, S
     - ``clk_core``
     -
     - 500 ps
   * - ``sch_rx_valid``, ``sch_rx_data``; ``sch_tx_valid``, ``sch_tx_data``
     - E
     - ``clk_core``
     - 550 ps
     - 550 ps
   * - ``axi_*``
     - W
     - ``clk_ctrl``
     - 1,000 ps
     - 1,000 ps
   * - ``ctrl_phase``, ``pwr_sw_en``
     - W
     - ``clk_core``
     -
     - 500 ps
   * - ``scan_in``, ``scan_out`` in the functional modes
     - W
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - Every port in ``shift``, ``pwr_sw_good`` aside
     - All
     - ``clk_core`` at 10 ns
     - 4,000 ps
     - 4,000 ps

``rst_core_n``, ``rst_ctrl_n`` and ``pwr_sw_good`` are asynchronous. Inside the block
each reaches its synchronizer beside its pin within 500 ps, and ``rst_core_n`` clears the reset tree and
the copies of the sequencer's controls within 2 ns. ``test_mode`` and ``scan_en`` are
static in the functional modes and held by case analysis.

On top_route_15 the block passes sign-off's slack and electrical checks in the clean run
top_signoff_12 (setup +15.0 ps, hold +6.3 ps), and meets every port budget, with the
port registers' clock skew at 31.3 ps at SS against 55.6 ps. Flat timing across both
levels (``make top-flat-timing``) passes on the same layout.

.. list-table:: Flat timing, top_route_15
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Slack
   * - Setup, ``func``, SS
     - +21.9 ps
   * - Setup, ``func_sw_off``, SS
     - +17.5 ps
   * - Setup, ``shift``, SS
     - +406.8 ps
   * - Hold, ``func`` / ``func_sw_off`` / ``shift``, FF
     - +7.8 / +7.8 / +7.8 ps

The tightest paths are the legs from ``sch_rx_data`` into ``u_sch_rx``, where the credit
sum meets setup and the lane compare meets hold at the same registers (flat setup
+17.5 ps into ``u_sch_rx.credit_amount[5]``, hold +6.3 ps at sign-off into
``u_sch_rx.waiting``). Flat timing counts the port budgets from the mean arrival over
both levels' registers, nine in ten of them in the slices, so a top clocked later than
the slices has less hold behind its inputs flat than in its own timing. The tree
therefore balances the top's registers to the slices' (top less slices as in the table
above). Flat hold is worst inside slice 0 (+7.8 ps).

Resets and power-up
===================

``rst_core_n`` and ``rst_ctrl_n`` are active low, asserted asynchronously and released
through two-flop synchronizers. The internal core reset ends on the fifth rising edge of
``clk_core`` after ``rst_core_n`` rises, and the internal control reset on the second
rising edge of ``clk_ctrl`` after ``rst_ctrl_n`` rises. While both are in reset,
``clk_ctrl`` runs at the ``clk_core`` rate, so the control reset can be released first.
What a reset of one domain alone does is given in the interface document (Resets of one
domain).

At power-on, with ``VDD`` up:

1. ``clk_core`` runs, ``test_mode`` is 0 and both resets are low. The reset port clears
   the copies of the sequencer's controls at once, so every slice is in reset and
   slices 4 to 7 are isolated. From the first ``clk_core`` edge of the reset,
   ``pwr_sw_en`` is 0 and no control output is unknown (reset check on top_route_15).
2. ``rst_ctrl_n`` is released, then ``rst_core_n``. The shortest assertions are given in
   the interface document (Resets of one domain, Scheduler link). The testbench holds
   both low for 6 cycles and ``rst_core_n`` for 10 more, and no shorter reset has been
   simulated.
3. Within four cycles after the internal core reset ends, the reset marker leaves on
   ``sch_tx``. Every ingress gate stays closed until its echo (Scheduler link).
4. Slices 0 to 3 leave reset on the eighth edge after ``rst_core_n`` rises and set
   ``sts_ready`` within 300 cycles.
5. With ``PWR_CTRL`` bit 0 at its reset value 0, the sequencer powers up slices 4 to 7
   (Regulator handshake).

The state of ``VDD_SW`` at power-on does not matter as long as the regulator follows
``pwr_sw_en``. Slices 4 to 7 stay isolated until the sequencer reaches ``ON``, and the
sequencer powers them up only after it has seen power good low.

Regulator handshake
===================

``pwr_sw_en`` asks the board regulator for ``VDD_SW``. ``pwr_sw_good`` reports it and is
synchronized inside the block. The regulator must drop power good when the enable falls
and raise it only once ``VDD_SW`` is within tolerance. Once the count below has ended,
power good must not fall while the enable is high, since the block takes that as a
failure of the rail. The sequencer passes ``WAIT_LOW`` once it has
seen power good low since the enable fell, counts ``GOOD_COUNT`` cycles of steady power
good (256 at reset) in ``RAMP``, where a low power good restarts the count, then holds
the slices in reset for 16 cycles and releases isolation once all four are ready.
``WAIT_LOW`` and ``RAMP`` together may take at most 2\ :sup:`20` cycles (1.17 ms), so
a regulator with a longer ramp is not supported.

A fall of power good while the slices are powered is handled as a failure of
``VDD_SW``. The cells of slices 4 to 7 are lost, their credits are cancelled, ``ERROR``
bit 1 is set, and the block stays consistent with the scheduler. A power-down asked
by ``PWR_CTRL`` drains the slices first and is refused after ``DRAIN_TIMEOUT`` cycles
(4,096 at reset). The states and errors are in the interface document (Power sequence).

Scheduler link
==============

The scheduler must keep each direction of the link in order. It must clear the demand
of this block at every reset marker, resent ones included, and answer each marker with
an echo that carries the marker's 16-bit number, sent after every credit that it sent
before it saw the marker. The block discards credits until the echo of its last marker,
and resends the marker every 1,024 cycles until then. The marker number bounds the
link's round trip against the rate of core resets, and it sets the shortest core reset
when both domains are reset together unless the scheduler is reset with the block
(interface document, Scheduler link). Credits for destinations 32 and above are ignored, and
``STATUS`` bits 15:8 of every slice give the number of destinations.

Test access
===========

The block has sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted
at 100 MHz with ``test_mode`` and ``scan_en`` at 1 and both resets released. Each chain
ends in a flop beside its ``scan_out`` pin. The flops of the reset tree, whose clears
have no scan flop in the kit, and the sequencer's isolation, clock-enable, reset and
``pwr_sw_en`` flops are on no chain. The sequencer's flops hold their value in test
mode, so shifting neither clamps the chains nor toggles the regulator.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Chains
     - Flops
     - Supply
   * - 0 to 7
     - The top's own flops and slices 0 to 3
     - ``VDD``, testable with ``VDD_SW`` off
   * - 8 to 15
     - Slices 4 to 7
     - ``VDD_SW``

The chains hold 43,001 flops in all, and a shift through every chain passes on the
final netlists of top_route_15 and the slice. Before chains 8 to 15 are used, slices 4
to 7 must be powered up and in ``ON`` in the functional mode, and ``test_mode`` raised
after that, because the sequencer holds its state in test mode. A core reset in test
mode holds every slice in reset until ``test_mode`` falls (interface document, Resets of
one domain).

Each slice has a memory BIST controller that runs March C- over its 19 macros in turn.
It is started and read through the slice registers over AXI4-Lite, in the functional
mode. In a simulation of the final netlists of top_route_11 and the slice, driven at the
block's ports as in top_bist_1, all 152 macros pass (``make top-bist``).

.. list-table:: BIST registers of slice i (byte addresses)
   :header-rows: 1
   :widths: 26 20 54

   * - Address
     - Register
     - Use
   * - 0x800C + 0x1000 i
     - ``BIST_CTRL``
     - Write 1 to bit 0 to start. Taken only while the slice is ready and empty.
   * - 0x8010 + 0x1000 i
     - ``BIST_STATUS``
     - Bit 0 done, bit 1 fail, bits 12:8 the first failing macro
   * - 0x8008 + 0x1000 i
     - ``ERROR``
     - Bit 3 BIST failure

A run ends within 65,536 cycles, about 27,000 (estimate). It overwrites every macro,
and the slice initializes again after it.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Use
   * - LEF
     - Placement and routing of the chip around the block, with the bumps as M9 pins
   * - GDS
     - Merge into the chip's GDS under the cell name ``voq_top``, which contains
       ``voq_slice``. The memories are empty cells, since the kit has no layout for
       them.
   * - Liberty
     - Chip-level timing, one view a corner, ``func`` mode. The arcs include the
       block's clock insertion. The chip's SDC drives the ports, since the views have
       no driver in them. The AXI4-Lite arcs are given against ``clk_core`` and must
       be timed with a multicycle path of two ``clk_core`` cycles for setup and one
       for hold, as ``ctrl_phase`` makes them. ``rst_core_n``, ``rst_ctrl_n`` and
       ``pwr_sw_good`` are asynchronous and take the bounds above, not their arcs.
       Neither rule has been tried in a chip-level run.
   * - Netlist and SPEF
     - Gate-level simulation, LVS and flat timing. For flat timing read ``voq_top.v``
       and ``voq_slice.v``, link ``voq_top``, read ``voq_top.spef`` and
       ``voq_slice.spef`` once for each of ``u_slice0`` to ``u_slice7`` (by
       ``read_spef -path``), and read the SDC of a mode. ``make top-flat-timing`` does
       this for every mode at SS and FF.
   * - SDC
     - Timing of the block alone in each mode, as sign-off reads it
   * - UPF
     - Power intent for the chip's UPF, with ``voq_top`` as the design top

Status
======

Both levels end in SIGNOFF PASS in one ``make signoff`` from a clean checkout of commit
``c50e15a``: the slice (slice_signoff_12, slice_route_13) with +13.7 ps of setup, +4.5 ps
of hold and 122.53 mW at SS on the workload (estimate), 28,069 cells at synthesis on
37,003 um2; the top (top_signoff_12, top_route_15) with +15.0 ps of setup, +6.3 ps of
hold, a drop of ``VDD`` 1.61%, ``VDD_SW`` 1.92% and ``VSS`` 1.65% at the workload, and a
die of 1,323.088 x 268.92 um. Every project check of that run passes, flat timing across
both levels included.

Two items are open in ``signoff/pending``: a core reset can put a slice in reset before
its port's ``ing<i>_ready`` falls (``core_reset_order``); and each reset port's fall
reaches its own domain's synchronous resets without a bound (``reset_assertion``).
Integration must not rely on a port's first-edge behaviour under a core reset beyond
what these items allow.
