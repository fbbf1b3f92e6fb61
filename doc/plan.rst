==================
Hachioji-VOQ plan
==================

Hachioji-VOQ is the ingress cell buffer of the fabric chip. It takes the 64-byte cells
of eight 400GbE ports, keeps them in per-flow linked lists and sends them in weighted
fair order when the distant scheduler has granted credits for their destination. The
chip holds two instances for its sixteen ports. The design is in ASAP7 at 900 MHz and
is built as two levels. ``voq_slice`` serves one port and is hardened once and placed
eight times. ``voq_top`` holds the slices, the credit and grant logic, the scheduler
link, the AXI4-Lite slave and the sequencer of ``VDD_SW``, the supply of slices 4 to 7
that the board switches off at low load. What is seen at the ports and registers is in
the interface document.

Cell rate
=========

A 400 Gb/s port in 512-bit cells gives 400 / 512 = 781 Mcells/s. The fabric's 15%
speedup raises this to 898 Mcells/s, so the core clock is 900 MHz (1.111 ns) and a slice
takes one cell in and sends one cell out in every cycle. Every memory and pipeline below
is sized for that sustained rate, with back-to-back grants to one destination and to
one flow.

Destinations
============

A slice serves ``DESTINATIONS`` destinations of four flows each. The parameter is legal
from 32 to 64 and is set to 32 (128 flows a slice) at both levels. The memories keep
their 64 rows, so the value can be raised to 64 without a change of macro, and only the
per-destination flop arrays of the slice and the top scale with it. The value was
chosen at the first synthesis of both levels, against the planned cell counts and the
locked cell figures. Synthesis may hold up to 1.5 times a locked figure.

.. list-table:: First synthesis, cells
   :header-rows: 1
   :widths: 22 16 18 22 22

   * - Level
     - Planned
     - Locked figure
     - At 64 destinations
     - At 32 destinations
   * - ``voq_slice``
     - 24,000
     - 32,000
     - 31,737
     - 28,411
   * - ``voq_top``, own cells
     - 13,000
     - 17,400
     - 33,542
     - 17,193

At 64 destinations the top is above 1.5 times its locked figure (26,100), because its
request bits and recent-grant windows are kept per slice and destination and its credit
counters per destination. At 32 these arrays halve, and the slice comes nearest its
plan.

Slice
=====

Memories
--------

The cell memory is single-ported, so a cycle that writes one cell and reads another
must use two different banks. Four banks of 64 cells make 256 slots, and each bank is
two 64x256 macros for the two halves of the cell. The flow state is split by the
pipeline that reads it, since each register file has one read port. The grant
pipeline reads a destination's four flows in one row, and the enqueue reads the flow of
the arriving cell.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - Function
     - Macro
     - Count
     - Organization
   * - Cell data
     - fakeram7_64x256
     - 8
     - Four banks of two halves (``u_data_b<k>_h<j>``), slot = {bank, word}
   * - Link
     - fakeregfile_64x64
     - 1
     - Next slot of every slot, written only by the enqueue (``u_link``)
   * - Head, weight, finish, sent
     - fakeregfile_64x64
     - 4
     - Row = destination, four flows of 16 bits. The weight field also holds a pending
       flow's first slot (``u_head``, ``u_weight``, ``u_finish``, ``u_sent``).
   * - Tail and received, enqueue copy
     - fakeregfile_128x64
     - 1
     - Row = flow pair, 32 bits a flow (``u_tail_a``)
   * - Tail and received, grant copy
     - fakeregfile_128x64
     - 1
     - Row = destination, four flows of 16 bits (``u_tail_b``)
   * - Calendar
     - fakeregfile_64x64
     - 4
     - Row = destination, 64 buckets of four flow bits across the four macros
       (``u_cal0`` to ``u_cal3``)

A slice has 19 macros, so the block has 152. The registers that the search needs in the
same cycle are flops: virtual times (32 x 16), counts (32 x 9), backlogged and pending
bits (2 x 128) and the four free-slot bitmaps (256), 1,312 flops in all at 32
destinations and 2,368 at 64.

The macros have typical views only, at 0.7 V. Their clock-to-output of 218 ps is timed
with a 10% derate at every corner, as 240 ps, and the standard cells with 5%. Their
50 ps hold requirement is met by hold repair on their inputs.

Pipelines
---------

The enqueue captures the cell, takes a free slot from a bank that the grant pipeline
will not read in the write cycle, writes the cell, links it behind the flow's tail and
reports it on request lane 0. The allocator removes the slot being taken before it
makes the next offers, and the link stage forwards its flow, slot and received count to
the stages behind it, so that cells of one flow can arrive back to back. A cell for an
idle flow writes its slot into the weight field as the pending head.

.. list-table:: Grant pipeline
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - G0
     - g
     - ``gnt_dest`` registered at the slice boundary
   * - G1
     - g + 1
     - Row d of calendar, head, weight, finish, sent and the grant copy read
   * - G2
     - g + 2
     - In-flight writes to row d forwarded. Pending flows stamped, once for every
       virtual time that G3 can leave. Request lane 1 out.
   * - G3
     - g + 3
     - Loop stage: search from ``vt[d]``, choose, remove, re-insert, last-cell test. The
       served head drives the link read address directly.
   * - G4
     - g + 4
     - Data bank read. Head, finish, sent and calendar written back.
   * - G5
     - g + 5
     - Half multiplexer into the egress register
   * - G6
     - g + 6
     - ``egr_valid`` at the port

The grant reaches egress in 6 cycles, against the specification's 8, which leaves two
cycles for retiming if the loop does not close. The loop in G3 is the slice's longest
path. Its 64-bucket search uses a thermometer mask of ``vt[d]`` and two find-first
trees, and the four candidate re-insert positions and the last-cell tests are computed
ahead of the choice. The path from the search to the link macro's address pins is as
critical, because the next grant to the same flow needs the next head one cycle later.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - Clock and reset
     - ``clk_ctrl`` clock gate and phase flop, ``ctrl_phase``, reset synchronizers
   * - AXI4-Lite slave
     - Top registers on ``clk_ctrl``, one window per slice
   * - Configuration bridge
     - One access at a time from ``clk_ctrl`` onto the slices' ``cfg_*`` buses
   * - Credits
     - One 12-bit counter per destination, cancellation debts, overflow error, the
       ``CREDITS`` read register
   * - Grant distribution
     - Request lanes registered as they arrive, request bits per slice and
       destination, recent-grant windows, round robin
   * - Scheduler link
     - ``sch_tx`` assembly with the reset marker, ``sch_rx`` parsing and echo match
   * - Power sequencer
     - Isolation, slice clock gates and resets, ``pwr_sw_en``, synchronized
       ``pwr_sw_good``, time-outs
   * - Clamps
     - One AND gate per switched output (``voq_clamp``), in always-on rows

The top was planned at about 13,000 cells of its own. Its synthesized netlist in the
first top placement (``runs/top_place_1.rst``) has 16,965 cells, of which 2,210 are
registers, and 30,706 after placement with the repair buffers. The slice netlist of the
first slice placement (``runs/slice_place_1.rst``) has 32,179 cells, of which 6,076 are
registers and 203 clock gates. The later RTL placed in run slice_place_3
(``runs/runs.csv``) synthesizes to 28,509.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 1.111 ns
     - Port, west edge. 10 ns in scan shift.
   * - ``clk_ctrl``
     - 2.222 ns
     - Clock gate on ``clk_core`` that passes every second pulse, enabled by a toggle
       flop. It is high for half a ``clk_core`` period. Test mode holds the gate open.

The two clocks are synchronous and every ``clk_ctrl`` edge is a ``clk_core`` edge, so
every path between them is timed within one ``clk_core`` period, with one exception.
The uncertainty is 30 ps for setup (60 ps on ``clk_ctrl``) and 10 ps for hold.
``ctrl_phase`` is the toggle flop's output, 1 in the ``clk_core`` cycle that ends with a
``clk_ctrl`` edge, so an AXI master on ``clk_core`` can follow the slave's phase. The
exception is the credit read at the east end. It is registered on ``clk_core`` but loads
only in the cycles in which ``ctrl_phase`` is 1, so that ``clk_ctrl`` has loads at the
west end alone. Its paths from the AXI slave's address and into the slave's read data
are multicycle paths of one ``clk_ctrl`` period. An assertion beside the register checks
the load rule that they rest on in every testbench run.
``pwr_sw_good`` is asynchronous and enters through a two-flop synchronizer. The resets
are asserted asynchronously and released through two-flop synchronizers, and every
other flop has a synchronous reset.

.. list-table:: Modes
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - Settings
   * - ``func``
     - ``test_mode`` and ``scan_en`` 0, every slice on
   * - ``func_sw_off``
     - As ``func`` with slices 4 to 7 isolated and their clock stopped (top only)
   * - ``shift``
     - ``test_mode`` and ``scan_en`` 1, ``clk_core`` at 10 ns, clock gates open, the
       sequencer's flops held at "on, not isolated" by case analysis

The clock root sits at the west end of the top. The tree is balanced to the eight slice
clock pins, with each slice's own insertion taken from its timing view. The divider's
gate stands beside the root, and ``clk_ctrl`` clocks only the AXI slave and the top
registers at the west end. Slices 4 to 7 get their clock through an always-on clock gate
each, placed in the channel and opened by the sequencer.

Floorplan
=========

Slice
-----

The slice is drawn R0 with its outer edge south. The data macros form two clusters of
four, bits 0 to 255 in the west cluster and 256 to 511 in the east one, so no data bit
crosses between them. A macro has all its pins on its west side, so in each cluster the
west column is MY and the east column R0, and both face an 18 um channel that holds the
write drivers, read multiplexer and data registers of that half. Each cluster has two
rows of two macros, banks 0 and 1 below banks 2 and 3, flush with the inner edge. The
rows stand 0.48 um apart, since an abutted upper macro's lowest pin falls within the
wide-metal spacing of the lower macro's M4 obstruction. A band of standard cells along
the outer edge holds the ingress and egress registers under their cluster.

The eleven register files sit along the inner edge between the clusters, 3 um from
them, facing the enqueue and grant logic in the middle. They stand in pairs whose pins
face a 7 um channel, with the pairs back to back 0.1 um apart. From west to east they
are ``u_tail_a``, ``u_weight``, ``u_head``, ``u_link``, ``u_cal0`` to ``u_cal3``,
``u_finish``, ``u_sent`` and ``u_tail_b``, so the enqueue's copy is at the west end,
the grant copy at the east end and the link and calendar in the middle.

The width is set by the two clusters and the row of register files. The floorplan
takes the height from the netlist's own cell area at 53% utilization. The first
outline, 311.472 x 123.12 um, came from the first synthesis at 64 destinations. The
frozen RTL gives 311.472 x 118.8 um (``runs/slice_route_9.rst``,
``runs/slice_signoff_2.rst``).

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Derivation
   * - Cluster width
     - 2 x 33.25 + 18 = 84.5 um
   * - Register file row
     - 11 x 8.36 + 6 x 7 = 133.96 um
   * - Core width
     - 2 x 84.5 + 2 x 3 + 133.96 = 308.96 um, rounded up to 309.312 um (716 steps of
       0.432 um, where sites and M5 tracks meet)
   * - Macro area
     - 8 x 33.25 x 46.8 + 9 x 8.36 x 28.0 + 2 x 8.36 x 33.6 = 15,117 um2
   * - Cell area
     - About 3,900 um2 at the current RTL (4,393 um2 at the first synthesis)
   * - Core height
     - (15,117 + 3,900) / 0.53 / 309.312 = 116.0 um, rounded up to a multiple of
       2.16 um, 116.64 um (432 rows of 0.27 um). The first synthesis gave 119.0 um,
       rounded up to 120.96 um.
   * - Outline
     - 311.472 x 118.8 um with a margin of 1.08 um (first outline 311.472 x 123.12 um)
   * - Utilization
     - 52.8% at the floorplan and 56.2% after routing (slice_route_8). The first
       outline gave 52.5% at the floorplan and 54.6% after placement
       (``runs/slice_place_1.rst``).

The first plan took about 5,500 um2 of cells after scan, clock tree and repair, and a
first guess of 286 x 136 um. The outline now rests on the cell area at synthesis, so
utilization rises above 53% as placement adds taps, buffers and scan.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 18 14 68

   * - Edge
     - Pins
     - Content and pitch
   * - Outer (south)
     - 1,043
     - ``ing_*`` 522 and ``egr_*`` 521 on M5 at 0.288 um, six M5 tracks (0.048 um),
       over 300 um of the edge. ``ing_data`` and ``egr_data`` bits alternate, bits 0
       to 255 on the west half, with the handshakes and flow fields between the
       halves.
   * - Inner (north)
     - 125
     - ``gnt_*`` 7, ``req_*`` 18, ``cfg_*`` 77, ``sts_*`` 3, ``clk_core``,
       ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in`` 8, ``scan_out`` 8, on
       M5 at 0.576 um. ``clk_core`` is in the middle, grant and request pins east of
       it, and test, reset, register bus and status west of it.

The slice routes on M1 to M6.

Top
---

The top is laid out in rows from south to north: a strip of port buffers, slices 0 to 3
in R0, the channel, slices 4 to 7 in MX with their outer edge north, and a north strip
of always-on rows that holds the clamps and port buffers of slices 4 to 7. The west end
holds the AXI slave, registers, bridge, sequencer, clock root and divider, and the east
end the scheduler link, credits, request bits and grant distribution. The channel is
always on. Slices stand on a 0.432 um step in x, so their edge pins line up with the
die's. The gaps between slices are closed to rows by a halo, so no always-on cell is
placed between two switched slices.

The die is 1,323.088 x 268.92 um (core 1,320.928 x 266.76 um) on the frozen slice
outline, as routed in ``runs/top_route_3.rst``.

.. list-table:: Die
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value and derivation
   * - Channel
     - 11.88 um, 44 rows of 0.27 um, the most rows within 12 um
   * - Gaps between slices
     - 11.664 um, 27 steps of 0.432 um
   * - South strip
     - 8.10 um
   * - North strip
     - 9.18 um, with room for two 2 um ``VDD`` straps and one 1.6 um ``VSS`` strap of M8
   * - Ends
     - Each end is the slices' keep-out (6.03 um) plus the rows that hold its units'
       synthesized area, scan flops included, at 35%, and is at least 11 um. Cells that
       synthesis names after the top join the end whose units they alone reach. East:
       2,070 / 0.35 / 266.76 = 22.2 um of rows, rounded up to 23 um, plus the keep-out,
       29.032 um. West: 11.0 um (257 um2 of units).
   * - Width
     - 11.0 + 4 x 311.472 + 3 x 11.664 + 29.032 = 1,320.928 um, plus two margins of
       1.08 um
   * - Height
     - 8.10 + 2 x 118.8 + 11.88 + 9.18 = 266.76 um, plus two margins of 1.08 um
   * - Utilization
     - 86% of the core with the slices after routing (top_route_3 in
       ``runs/runs.csv``)

The east end holds most of the top's logic, and its density is the limit. When the ends
were sized at 45% of a width that included the keep-out, the east end was 15 to 16 um
and held its units at about 72% of its rows. The east units then spilled west into the
channel and the strips, and global route failed at the east edge of slices 3 and 7
(``runs/top_route_1.rst``).

The cell ports use the outer edges, 4 x 1,043 = 4,172 pins on each of the north and
south edges, each straight under or over its slice pin at 0.288 um. The scheduler link
is on the east edge, and AXI4-Lite, clocks, resets, test and the regulator handshake on
the west. The top routes on M1 to M7, and M8 and M9 carry power.

Channel
-------

The channel runs east to west, so its wiring uses the horizontal layers. Its 11.88 um
hold 247 tracks of M4 (0.048 um) and 185 of M6 (0.064 um), 432 in all. M2 is left to the
channel's own cells. Grant and request wiring starts at the east end, configuration,
status, reset and scan at the west end. Per slice, 25 grant and request wires come from
the east and 80 configuration and status wires from the west.

With a separate configuration bus per slice, the cut at the west end carries
8 x 80 + 36 = 676 wires, 156% of the tracks. The top therefore drives one set of address,
write data and write flag (43 nets) to all eight slices, since the bridge has one access
outstanding, and merges the read data by a chain of OR gates along the channel in slice
order, which is possible because a slice drives ``cfg_rdata`` to 0 outside its
``cfg_done`` cycle. A slice then keeps only ``cfg_valid``, ``cfg_done`` and three status
wires of its own.

.. list-table:: Channel cuts (wires)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cut
     - Grant, request
     - Own config, status
     - Shared config, read chain
     - Reset, test
     - Scan
     - Total
   * - West end
     - 0
     - 40
     - 75
     - 4
     - 32
     - 151
   * - Column 0 / 1
     - 50
     - 30
     - 75
     - 4
     - 32
     - 191
   * - Column 1 / 2
     - 100
     - 20
     - 75
     - 4
     - 32
     - 231
   * - Column 2 / 3
     - 150
     - 10
     - 75
     - 4
     - 32
     - 271
   * - East end
     - 200
     - 0
     - 0
     - 0
     - 32
     - 232

The worst cut uses 271 of 432 tracks (63%). The scan column counts eight chains of each
row passing through and eight returning to the west pins. The clock nets and the inner-
edge clamps of slices 4 to 7 are in the channel as well.

Timing budgets
==============

The top's port budgets are the specification's. On the outer edge a slice's budgets are
the top's plus the top's port buffer, gate or clamp and strip wire. On the inner edge
the cycle is split between the slice and the top's long wires. Every budget is given
against the mean clock arrival at the slice's clock pin. Every minimum delay is 0, except
on the inner-edge inputs (``gnt_*``, ``cfg_*``), which have 80 ps. The top drives each of
them from a register and closes hold at the slice pin against the slice's timing view, so
the slice does not pad them. With a minimum of 0, hold buffers on the register-bus inputs
took 80 ps of the 181 ps that these paths have inside the slice, and setup missed by
13 ps (``runs/slice_signoff_1.rst``).

.. list-table:: Slice port budgets, outside the slice
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Budget
     - Derivation
   * - ``ing_valid``, ``ing_flow``, ``ing_data`` in
     - 510 ps
     - Top input 450 ps plus 60 ps of port buffer, ingress gate and strip wire
       (estimate)
   * - ``ing_ready`` out
     - 510 ps
     - Top output 450 ps plus the same 60 ps. It may be tightened to leave the top
       room for the ingress gate.
   * - ``egr_*`` out
     - 560 ps
     - Top output 500 ps plus 60 ps of clamp, buffer and strip wire (estimate)
   * - ``gnt_*``, ``cfg_*`` in
     - 900 ps
     - Register at the slice boundary, top register at the east or west end and up to
       1.2 mm of wire along the channel
   * - ``req_*``, ``cfg_done``, ``cfg_rdata``, ``sts_*`` out
     - 900 ps
     - Flop at the slice boundary, the same wire back to the end registers, with the
       clamps and the read chain
   * - ``rst_core_n`` in
     - 600 ps
     - From the sequencer's reset register, synchronous to ``clk_core``
   * - ``scan_in``, ``scan_out``
     - 600 ps
     - No function in ``func``. Every port has 4 ns in ``shift``.
   * - ``test_mode``, ``scan_en``
     - Shift only
     - Held by case analysis in ``func``

The inner-edge budgets were 600 ps at first, which left 1,111 - 600 - 30 = 481 ps inside
the slice. The first top placement (``runs/top_place_1.rst``) missed by 2 ns on
single-cycle paths across the die, and the far slices' request, grant and register-bus
paths still missed by 135 to 347 ps with repeaters. At the placement's wire model
(32 ohm/um) a 1.2 mm wire with BUFx6f repeaters costs 0.75 to 0.85 ns, and on M6 and M7
about 0.5 ns (estimate), while the slice's clock-to-output of 160 to 240 ps and the
logic at the far end leave about 0.7 ns for the wire.

So every inner-edge input of the slice (``gnt_*``, ``cfg_*``) goes straight into a
flop, and every inner-edge output is driven from a flop. The one exception is the
``sts_empty`` term, which takes ``gnt_valid`` through one gate. Its side of these paths is then one flop and a short
wire, about 200 ps, and the budget outside the slice becomes 900 ps, which leaves
1,111 - 900 - 30 = 181 ps inside. The top keeps about 0.9 ns for its wire and end
logic. Inside the top every single-cycle path that crosses the die is registered at its
far end or replicated per region: reset distribution, isolation enable, sequencer
outputs, credit reads and the flag that waits for the reset echo. After routing, the
request lanes of slices 0, 1, 4 and 5 still missed by up to 241 ps
(``runs/top_route_2.rst``), because they passed the destination decode into the enables
of clock gates that the tree clocks early. The top therefore registers every lane as it
arrives at the east end, updates the request bits from the registered lane, and gives
the arbiter their next value, so the arbiter sees each update in the same cycle as
before. The request-to-grant round trip, the deep threshold of four cells and the
recent-grant window of cycles c - 3 to c - 1 are unchanged. Flat timing across both
levels checks the sum.

Switched supply
===============

The top and slices 0 to 3 are on ``VDD``, slices 4 to 7 on ``VDD_SW`` at the same
voltage, which the board regulator switches. The UPF states two domains, the always-on
domain (the top and ``u_slice0`` to ``u_slice3``) and the switched domain (``u_slice4``
to ``u_slice7``), the supply ports ``VDD``, ``VDD_SW`` and ``VSS``, the two power states
(both on, ``VDD_SW`` off) and isolation of every output of the switched domain to 0 in
the always-on domain, enabled by the sequencer. No level shifter or retention is needed.

The clamps are plain AND gates in the RTL (``voq_clamp``, instances ``u_clamp*``), since
every slice output idles at 0. The outer edge of slices 4 to 7 needs 4 x 522 = 2,088
clamps in the north strip, and their inner edge 4 x 62 = 248 in the channel, including
the ``sts_ready`` clamps that open with the slice reset. Inputs into the switched domain
are driven to 0 by the top while it is isolated.

The sequencer closes the ingress of slices 4 to 7 before isolation, so no cell is taken
during power-down, and powers up only after it has seen power good low. Its timing rules
are in the interface document.

Clamp simulation
----------------

The clamps are checked by a four-state simulation of a power cycle of slices 4 to 7
(``tests/clamp_tb.sv``). ``make top-clamp`` runs it on the final netlists of both
levels and ``make top-clamp-rtl`` on the RTL. Netlists are simulated without timing and
from unknown flops, with 20 ps on every flop output, so that clock tree buffers that
are evaluated one after another cannot race.

The testbench resets the block and runs traffic through all eight slices at a load of
50%, and its scheduler returns one credit for every reported arrival 32 cycles later.
It then writes 1 to ``PWR_CTRL``. When the reset pin of the slices falls, which is the
step of ``STOP`` after isolation and the clock stop and one cycle before ``pwr_sw_en``
falls, every output port of ``u_slice4`` to ``u_slice7`` is forced to X. The force is
held while ``VDD_SW`` is off, and power good falls 12 cycles after the enable. Slices 0
to 3 carry traffic for another 600 cycles before ``PWR_CTRL`` is written back to 0. The
force is released when power good rises, before the sequencer starts the reset of the
slices. Traffic then runs through all eight slices again, and the block is drained.

Every output port of ``voq_top`` and every net read past a clamp is sampled in the
middle of every cycle from the end of the core reset. In a netlist those nets are the
outputs of the first cell that each switched output reaches through buffers and
inverters, 2,336 of them at the clamp counts above. They are found by connection,
because timing repair renames some clamps. In the RTL they are the outputs of the
``voq_clamp`` instances. The scan chains of a netlist end in flops that no reset
reaches, so in ``func`` the scan outputs can be unknown in any slice. ``scan_out`` is
therefore left out at the top, and the 32 clamps of the switched ``scan_out`` bits
are judged only while slices 4 to 7 are forced. The run fails in any of these cases.

.. list-table:: Clamp simulation checks
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Failure
   * - Unknowns
     - Any unknown bit on a top output or past a clamp, reported with its name and first
       cycle
   * - Force
     - An output port of slices 4 to 7 that does not read X while forced
   * - Sequence
     - ``pwr_sw_en`` low before the reset of slices 4 to 7, or their reset released
       before power good rises
   * - Power-down
     - A cell still held by slices 4 to 7 when they go off, or a transfer or egress on
       them while they are off
   * - Traffic while forced
     - Fewer cells sent by any of slices 0 to 3 than a quarter of the forced cycles
   * - Traffic before and after
     - Fewer cells sent by any slice than a quarter of a window of 600 cycles
   * - Egress
     - A cell that differs from the one taken, or leaves out of order within its flow
   * - End
     - A cell still held, the top's ``ERROR`` not 0, or the sequencer not in ``ON``

Two bad inputs must be caught. In a copy of the RTL the ``sts_error`` clamps of the
switched slices are always enabled (``tests/cases/clamp_open_rtl.sed``). In a copy of
the netlist the ``sts_error`` clamp of slice 5 becomes an OR gate
(``tests/cases/clamp_open.sed``), which passes the slice output while its enable is low
whichever of its pins timing repair has made the enable.

Power grid and bumps
====================

The drops of the two levels add, so the IR limit is shared between them. The limit is
3% per rail at 1.25 times full-load power, and since the drop is linear in the current,
that is 3% / 1.25 = 2.4% at the workload's power. It is shared as 2.0% at the top and
0.4% in the slice, 12.6 mV and 2.5 mV at 0.63 V. The top takes the larger share because
each bump serves about 7 mW. The always-on rail is also analysed with ``VDD_SW`` off.

Bumps sit on a 50 um grid, power and ground alternating, 26 columns by 5 rows, 130 sites
with 65 of them ``VSS``. The grid is centred on the die in y, so each slice row has two
bump rows over it and the middle row lies over the channel. The east column stands over
the east end, which holds most of the top's own logic, so that the end has ``VDD`` bumps
over the north row as well. Power sites over slices 4 to 7 are ``VDD_SW`` and all
others ``VDD``, with one exception. The north strip has no ``VDD`` bump of its own, the
nearest being over the channel about 130 um away, and a strap fed from the die's ends
would drop about 15%. So in the northmost row the power site nearest each of the three
gaps between switched slices is ``VDD`` and feeds the strip's two M8 ``VDD`` straps
through a short M9 run. Taken at the gaps, these feeds cost each switched slice at most
one ``VDD_SW`` bump at its edge. The die then has 43 ``VDD`` and 22 ``VDD_SW`` bumps.

M7 lands on the slices' M6 pins, and M8 and M9 carry a mesh of 1.6 um straps at a 6 um
pitch, with feed points under every bump. ``VDD_SW`` straps cover only the north row.
Inside the slice the M5 and M6 straps stand at 1.8 um and 2.7 um, which brought the
register files' drop from 11.9 mV down to 1.7 mV (``runs/slice_grid_1.rst``).

.. list-table:: Power for IR (estimate)
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Power
     - Source
   * - Macros of one slice
     - 45 mW
     - 8 x 4 + 9 x 1 + 2 x 2 mW, the specification's figures for macros accessed every
       cycle
   * - Standard cells of one slice at full load
     - about 11 mW
     - Estimate
   * - The top's own cells
     - 12.1 mW
     - Default activity of the timing session (``runs/top_ir_1.rst``)
   * - One bump
     - about 7 mW
     - One bump per rail per 5,000 um2

The first IR run of the top grid on the placed die gave the drops below
(``runs/top_ir_1.rst``, map ``runs/top_ir_1.png``). They are estimates, since the
slices' power is the estimate above, the top's comes from default activity rather than
the workload, and the analysis took 0.336 and 0.356 ohm a square for M8 and M9 where
sign-off takes 0.401. The slice's drops are from its sign-off on the routed slice at the
workload's activity (``runs/slice_signoff_1.rst``), and are within its 0.4% share.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Rail
     - Worst
     - Share
     - Limit
     - Where
   * - Top ``VDD``
     - 10.48 mV
     - 1.66%
     - 2.0%
     - East end, south corner
   * - Top ``VDD``, north strip
     - 5.61 mV
     - 0.89%
     - 2.0%
     - Strip
   * - Top ``VDD_SW``
     - 9.93 mV
     - 1.58%
     - 2.0%
     - ``u_slice4``
   * - Top ``VDD`` with ``VDD_SW`` off
     - 10.48 mV
     - 1.66%
     - 2.0%
     - East end, south corner
   * - Slice ``VDD``
     - 2.31 mV
     - 0.37%
     - 0.4%
     - Sign-off, routed slice
   * - Slice ``VSS``
     - 2.17 mV
     - 0.34%
     - 0.4%
     - Sign-off, routed slice

Idle power
==========

Idle standard-cell power, all slices on, must stay within 15% of full load, clock tree
included. At about 11 mW a slice at full load (estimate), the budget is about 1.6 mW a
slice. At 64 destinations, clocking the 2,368 array flops and the 30 memory clock pins
in every idle cycle would cost about 2.9 mW (27%, estimate). At 32 destinations the
arrays are about half as large, and the memory clocks are unchanged. So the arrays are gated per row or small group
of rows by their write enables, every macro clock by its request, the wide registers by
their valid, and the top's request bits and credit counters likewise. An idle slice
then clocks a few hundred control flops, about 1 mW (estimate).

On the routed slice the workload's steady window gives 14.27 mW of standard-cell power
at SS and the idle window 1.40 mW, 9.84% of full load, half of it in the clock tree
(``runs/slice_power_1.rst``, estimate). The slice's power at the workload, memories
included, is 106.95 mW at SS (``runs/slice_signoff_1.rst``).

Cell types
==========

Synthesis maps to the regular and low-threshold cells. SLVT cells are used only where
timing repair needs them, on the G3 loop and the link address path first, and must stay
within 28% of the cells at each level. The routed slice has none
(``runs/slice_power_1.rst``), and the placed top none (``runs/top_place_2.rst``).

Scan
====

The flops are muxed-D scan flops with synchronous resets, since the kit has no scan flop
with an asynchronous reset. A slice has eight chains, of 756 to 760 flops in
``runs/slice_place_1.rst``. The top has sixteen. Chains 0 to 7 run through the top's own flops and slices 0 to 3, chains
8 to 15 through slices 4 to 7, so the always-on part can be tested with ``VDD_SW`` off.
Each top chain runs through one chain of each of its four slices and an eighth of the
top's 2,210 registers (``runs/top_place_1.rst``), about 3,300 flops (estimate), 33 us at
100 MHz. The top's flops were not yet scan flops in that run. The sequencer's
isolation, clock-enable, reset and ``pwr_sw_en`` flops hold their value in test mode
and are on no chain, so shifting can neither clamp chains 8 to 15 nor toggle the
regulator.

BIST
====

Each slice has one controller that runs a March C- test over its 19 macros in turn,
through a multiplexer in each macro wrapper, and compares in the wrapper. It is started
and read through the slice's registers. A run takes about 27,000 cycles (estimate), 30
us, and is bounded at 65,536 cycles. It passes on every macro in simulation of the
final netlist.
