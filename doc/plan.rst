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
     - One access at a time from ``clk_ctrl`` onto the slices' ``cfg_*`` buses,
       through stages at the die's centre and at each column
   * - Credits
     - One counter per destination for its credits or its cancellation debt, overflow
       error, the ``CREDITS`` read register
   * - Grant distribution
     - Grant and request stages in the channel, request lanes registered as they
       arrive, request bits per slice and destination, recent-grant windows, round
       robin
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

The stages below, the arbiter's longer window and the reset tree's branches add about
810 flops to the top's 2,210 registers (estimate).

.. list-table:: Flops added by the stages
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Flops
   * - Grant and request stages, 8 x (7 + 19)
     - 208
   * - Column stages, 4 x (45 + 40)
     - 340
   * - Register bus and status stages at the centre, 51 + 8 + 40 + 24
     - 123
   * - Two more grant registers per slice in the arbiter, 2 x 8 x 7
     - 112
   * - Branches and further leaves of the reset tree
     - 15
   * - Control, stop and wait stages, second regulator enable flop, isolation flop
     - 16
   * - Total
     - 814

The first synthesis of the staged RTL (``make top-synth``) has 24,217 cells, of which
3,307 are registers, where the RTL before the stages had 22,437 cells and 2,623
registers. The units of the east end grew from 1,715 to 1,789 um2, mostly the arbiter's
window compares. Scaled as the floorplan counts them, with scan flops and the cells
that join the end, that is 2,162 um2, 23.2 um of rows at 35%, so the east end rounds
up to 24 um and the die is 1 um wider than the outline at RTL freeze (top_route_5). The
east end's units are therefore held at 36% of its rows, which keeps 23 um and the
outline. At 36% the sequencer's counter first spread along the 5.2 um west fence and
missed setup (``runs/top_route_6.rst``). The floorplan now gives the sequencer's cells
a box of their own in the west end, 41.3 um high and centred on the west pins that they
reach, which holds the counter within 21 um (``runs/top_route_7.rst``).

Request-to-grant loop
---------------------

The arbiter and the request bits stand at the east end, and the grant and request pins
of slices 0 and 4 are about 1.1 mm away along the channel. In the third top routing a
lane of ``u_slice4`` left the slice 397 ps after its clock pin and took 1.1 ns of wire
to the east end, and missed by 301 ps. Its grants missed by 209 ps
(``runs/top_route_3.rst``). The grants and lanes of every slice therefore pass one
register stage in the channel:

* ``g_lane[i].u_grant_stage`` holds ``gnt_valid`` and ``gnt_dest`` between the
  arbiter's output register and the slice;
* ``g_lane[i].u_request_stage`` holds ``req_valid``, ``req_dest``, ``req_any``,
  ``req_deep`` and ``sts_ready`` between the slice and the raw lane registers of
  ``u_requests``.

The near slices get both stages as well, so the loop has one length for every slice and
the arbiter keeps one rule. For slices 4 to 7 the grant stage lies ahead of the
isolation unit and the request stage behind its clamps, so the clamps stay beside the
slice.

.. list-table:: Loop from a lane update at the slice port in cycle r
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - r
     - Lane update at the slice's ``req_*`` port
   * - r + 1
     - In the request stage
   * - r + 2
     - In the raw lane register of ``u_requests``. The next value of the request bits
       reaches the arbiter, which decides.
   * - r + 3
     - Grant in the arbiter's output register, and its copy in ``issued_*``
   * - r + 4
     - Grant in the grant stage, at the slice's ``gnt_*`` port
   * - r + 6
     - Lane 1 update of that grant at the slice port

A lane update of cycle r is therefore used by grants that reach the slice in cycle
r + 4 or later, two cycles later than without the stages. A grant that reaches the slice
in cycle c was decided in c - 2 on the updates of cycle c - 4 and earlier. Lane 1
reports a grant two cycles after the slice samples it, so the update of cycle c - 4
reflects every grant up to c - 6 and misses those of c - 5 to c - 1, five at most. A
destination whose last update showed six cells or more still holds a cell for the grant
of cycle c. So ``req_deep`` is ``count[d] >= 6`` on both lanes, and a destination that
is not deep is granted only if the slice had no grant of it in cycles c - 5 to c - 1.
The stages raise these figures from four cells and cycles c - 3 to c - 1. The arbiter
keeps the destinations of each slice's last five grants, ``issued_*`` and four older
registers, which in the decision cycle c - 2 hold the grants that reach the slice in
c - 5 to c - 1. The window is applied before each slice's round-robin pick, so that a
slice never picks, and steps past, a destination that the window holds back, and the
compare is kept off the way from the pick to the grant. The slice takes lane 1's flag from the count before the grant, to keep
the decrement off the path, so the flag is ``count > 6``, or ``count > 5`` when a
report of the same destination falls in the same cycle.

A deep destination can be granted in every cycle. One that is not deep can be granted
once in six cycles, so a slice whose destinations all hold fewer than six cells takes a
grant in every cycle only when six of them are eligible, where four were enough before.
In the workload each slice sends to four destinations in turn and the scheduler returns
each credit 48 cycles after the arrival, so about 12 cells of each destination wait for
credits and every destination stays deep. The credits set the rate, not the window,
and both throughput goals of the top are expected to stay at 8.000 cells per cycle. The
workload run on the changed RTL checks them.

A credit word sampled in cycle r reaches the counters' level flags in r + 2, and its
first grant reaches the slice in r + 4, a cycle later than before. The slice still
sends the cell of a grant sampled in cycle g in cycle g + 6. The specification's 8
cycles from grant to first egress are counted at the slice's grant port. Counted from
the arbiter's output register the cell leaves after 7 cycles, which meets them too.

Each stage is placed in the channel at the midpoint of the route that it splits. For a
grant stage this is the route from the west edge of the east end to the slice's grant
pins, and for a request stage the route from the slice's request pins to the east end.
For slices 0 and 4 each half is about 0.55 mm, about 0.55 ns at the rate of the routed
top. The slice meets its output budget of 900 ps, so its lane leaves within 181 ps of
the mean clock arrival at its registers, and with 0.55 ns of wire it reaches the stage
at about 730 ps of the 1,081 ps left after the setup uncertainty. The 397 ps of the
third routing count from the slice's clock pin and include the slice's own clock
insertion, which the top's tree balances (`Timing budgets`_). Every other half starts
at a top flop. The stages
of slices 3 and 7 stand close to the east end. The placement script finds the stage
flops by name and moves each to its midpoint before detailed placement, as it moves the
copies beside their loads.

When ``isolate`` rises at the sequencer in cycle s, it passes ``u_control_stage`` at the
die's centre in s + 1, and the inner clamps of slices 4 to 7 act from s + 2. The
arbiter's copy of isolation (``stopped``) takes ``grant_stop`` through ``u_stop_stage``
at the centre and also acts from s + 2. The last grants decided, in s and s + 1, reach
the slices in s + 2 and s + 3 and are stopped at the clamps. Such a grant has spent its
credit and counts as granted in the cancellation, as every grant to a slice that loses
its supply does. A planned power-down has none, since the drain leaves no cell to grant.
The cancellation passes ``u_stop_stage`` with ``grant_stop``, so it still takes every
grant that ``stopped`` lets through.

The last lanes to pass the clamps, those of cycle s + 1, are in the request stage in
s + 2 and in the raw lane register of ``u_requests`` in s + 3. A lane in the cycle of the
clear wins over it, so the request bits of slices 4 to 7 are cleared in s + 4, which
takes one more flop in ``u_requests``' copy of isolation. An earlier clear
would leave request bits that outlast the power-down and grant the slice, after its
next power-up, cells that it no longer holds.

``grant_recent`` is the OR of the arbiter's three newest grant registers of slices 4 to
7. These hold the grants that reach the slices in the next cycle, in this cycle (the
grant stage) and in the cycle before. Through ``u_east_stage`` the drain check of cycle
y sees the grants that reach the slices in y - 3 to y - 1, and ``sts_empty`` of cycle
y - 3, which the check reads through the status stages below, counts those up to y - 4.
Together they cover every grant decided up to y - 3. A later grant would need a cell,
which an empty slice behind a closed ingress gate does not have, so the grant rule makes
none. The ingress gates follow ``ingress_open`` through ``u_control_stage``, so a cell
can still be taken in the first two cycles of ``DRAIN`` and is counted by ``sts_empty``
from the next cycle. The sequencer therefore makes the check from the sixth cycle of
``DRAIN`` on (a count of 5).

Scheduler link
--------------

``u_sch_rx`` stands beside the link's pins at the east end and takes each ``sch_rx``
word apart before its first register. The lane checks (valid, echo, destination in
range, marker number), the merge of two lanes of one destination and the 9-bit sum of
their counts are computed from the pins in the cycle in which the word is sampled, and
``credit_valid``, ``credit_dest``, ``credit_amount`` and ``waiting`` are the first flops.
The input budget of 550 ps leaves 1,111 - 550 - 30 = 531 ps for this logic.

This keeps the credit path at the figures of the interface document. A credit word
sampled in cycle r is in ``credit_amount`` in r + 1 and in the level flags of
``u_credits`` in r + 2, and its first grant reaches the slice in r + 4 (Credits). An
echo sampled in cycle e clears ``waiting`` in e + 1, and the ingress gates can open in
e + 3 (Ingress gate). The counters' cycle behind the first flops holds the destination
compare, the decrement of the amount, the 13-bit add with the grant as an inverted
carry, the saturation and the level flags that the arbiter reads. On top_eco_1 this
cycle missed flat setup in ``func_sw_off`` by 14.1 ps (``arrival_held`` into
``one_value``) without the sum.

The cost is a narrow window at one register. The long way through the sum and the
short ways through the lane compare meet at the merge gate ahead of
``credit_amount[7]``, and top_signoff_4 reads +6.0 ps of setup at SS
(``sch_rx_data[2]``) and +2.1 ps of hold at FF (``sch_rx_data[50]``) there. On
top_eco_1 the capture flops were clocked about 124 ps before the reference register at
SS, which left the long way about 390 ps, while the short ways needed about 95 ps of
delay at FF. A pad on a pin that both ways share takes its delay from the long way's
setup. With a register at the pins every leg would be a pin, its buffer and a flop,
and hold pads would stand on legs that carry no long path.

Such a register needs 33 flops (``sch_rx_valid`` and each lane's valid, echo, six
destination and eight count bits), since the fields that are 0 carry nothing. The lane
checks and the sum then fill the cycle after it, and every credit and echo figure grows
by one cycle.

.. list-table:: Credit word sampled in cycle r, echo sampled in cycle e
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - Now
     - Register at the pins
   * - ``credit_amount`` loaded
     - r + 1
     - r + 2
   * - Level flags of ``u_credits``, the arbiter decides
     - r + 2
     - r + 3
   * - First grant at the slice's ``gnt_*`` port
     - r + 4
     - r + 5
   * - First egress cell of that grant
     - r + 10
     - r + 11
   * - ``ing<i>_ready`` can be 1
     - e + 3
     - e + 4

The interface document would change in both places, and the top's testbench with it.
Its reference counts credits from r + 4 (``CREDIT_TO_GRANT``), and it fails a gate
that is not open at e + 3 (``GATE_AFTER_ECHO``). The echo check could stay ahead of the
register to keep e + 3, but the credit lanes behind the register would then need a copy
of ``waiting`` one cycle late, so that the lanes of the echo word are still discarded.
The counters' cycle could take the checks and the sum instead and keep r + 4, with the
sum ahead of its 13-bit add in the cycle that missed on top_eco_1.

The request loop is not touched. A lane update of cycle r is used by grants from r + 4
on, lane 1 reports a grant two cycles after the slice samples it, and the recent-grant
window (c - 5 to c - 1) and the deep threshold of six cells follow from these two
figures alone. Credits enter the grant rule only as the condition that d holds one
credit. The message model (Protocol models) delivers the link words in order but
untimed, and lets the top spend a credit in the cycle after it takes the word, so a
spend one cycle later is among the behaviours that it checked. Its four-cycle request
loop, findings and counterexamples hold with the register. The discard of credits up
to and including the echo word holds as long as the echo and credit lanes of one word
pass the register together. The cancellation after a loss of ``VDD_SW`` counts arrivals
and grants, not credits, and a word in the register pays a debt one cycle later, as a
word still on the link does.

Credits and cells in flight grow by one cycle's worth. A destination takes at most one grant a cycle,
so to keep one grant a cycle for it the scheduler must have one more of its credits
outstanding. The integration notes set no cap on outstanding credits, and the credit
counters keep their width, since a later credit never raises the count held. Each cell
whose grant waits for its credit stays one cycle longer in its slice. In the workload,
where each slice sends to four destinations in turn and the scheduler returns each
credit 48 cycles after the arrival, about 12 cells of each destination wait for
credits. One more cycle at a quarter cell a cycle adds a quarter cell a destination,
one cell of a slice's 256 slots (estimate), so no memory grows.

Register bus and status
-----------------------

The bridge, the top registers and the sequencer stand at the west end, and the register
pins of slices 3 and 7 are about 1.1 mm away. Slice 7's read data missed by 94 ps into
``u_answer_stage`` in flat timing (``runs/flat_timing_1.rst``), and its status takes
the same way. The register bus therefore passes two stages on its way out, and the
answers and the status two on their way back, one at the die's centre and one per
column. Column c holds slices c and c + 4.

.. list-table:: Register bus and status stages
   :header-rows: 1
   :widths: 28 44 28

   * - Instance
     - Content
     - Place
   * - ``u_config_stage``
     - ``cfg_valid`` of every slice, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` (51)
     - Channel, die's centre
   * - ``g_column[c].u_config_copy``
     - ``cfg_valid`` of slices c and c + 4, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
       (45)
     - Channel, over column c's register pins
   * - ``u_withhold_stage``
     - Withhold of every slice (8)
     - Channel, die's centre
   * - ``g_column[c].u_answer_column``
     - ``cfg_done`` of slices c and c + 4, the OR of their ``cfg_rdata``, their
       ``sts_ready``, ``sts_empty`` and ``sts_error`` (40)
     - Channel, over column c's register pins
   * - ``u_answer_stage``
     - ``cfg_done`` of every slice, the OR of the four columns' read data (40)
     - Channel, die's centre
   * - ``u_status_stage``
     - ``sts_*`` of every slice (24)
     - Channel, die's centre

The sequencer, the scheduler link and the arbiter exchange a few controls across the
die, and these pass a stage at the die's centre as well.

.. list-table:: Control stages
   :header-rows: 1
   :widths: 28 44 28

   * - Instance
     - Content
     - Place
   * - ``u_control_stage``
     - The sequencer's isolation (as pass), slice resets, clock enable of slices 4 to 7
       and ``ingress_open``, for the copies beside the slices and the ingress gates (11)
     - Channel, die's centre
   * - ``u_stop_stage``
     - ``grant_stop`` and ``cancel`` for the arbiter, ``u_requests`` and the credits (2)
     - Channel, die's centre
   * - ``u_wait_stage``
     - The echo wait of ``u_sch_rx`` for the ingress gates (1)
     - Channel, die's centre
   * - ``u_enable_copy``
     - ``pwr_sw_en``, two flops
     - West end
   * - ``u_phase_stage``
     - ``ctrl_phase`` for the credit read, two flops
     - Channel, a third and two thirds of the way to the east end

The copies of the slices' resets and isolation, the ingress gates and ``pwr_sw_en`` all
follow the sequencer by two cycles, so the steps of a sequence keep their order at the
pins. ``u_control_stage``, like the copies, holds in test mode and is cleared by the
core reset port, so that no copy samples a release from it while the port lets go.

Placed at the west end, ``u_answer_stage`` and ``u_status_stage`` would be 1.1 mm from
the column stages of column 3, more than the routed top crosses in a cycle, so they
stand at the centre. Every hop of these paths is then at most about 0.65 mm and, apart
from the slices' own outputs into the column stages, starts at a top flop. The placement
script moves these stages and the tree's branches and leaves below to their places by
name, as it does the grant and request stages.

A column stage keeps its two ``cfg_done`` bits apart, because the bridge matches
``cfg_done`` against the slice that it addressed. It ORs the two slices' read data, since
a slice drives ``cfg_rdata`` to 0 outside its ``cfg_done`` cycle. The stages load in
every cycle and, apart from ``u_control_stage``, have no reset, so the read data of a
column stage hold any value until its first load. Each column therefore ANDs its read
data with the OR of its own two ``cfg_done`` bits before the OR at the centre, and a
column that is not answering adds 0 to every other column's read, in a four-state
netlist simulation as well. The bridge takes the data of ``u_answer_stage`` only with a
``cfg_done`` of its slice. The arbiter, the slices and the bridge hold their outputs at
0 or at their last value while idle, so the stages clock without toggling. A core reset
clears the arbiter, the bridge and the request bits and holds the slices in reset for
longer than the stages take to empty.

.. list-table:: Register access, from the cycle a in which the bridge takes a request
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Access
     - Grant-side read
   * - Withhold leaves the bridge
     -
     - a + 1
   * - Withhold in ``u_withhold_stage``
     -
     - a + 2
   * - The arbiter's ``open`` flop is low for the slice
     -
     - a + 3
   * - ``cfg_valid`` leaves the bridge
     - a + 2
     - a + 3
   * - ``cfg_valid`` in ``u_config_stage``
     - a + 3
     - a + 4
   * - ``cfg_valid`` at the slice (v)
     - a + 4
     - a + 5

A grant decided in cycle a + 3 would reach the slice in a + 5, so the read's
``cfg_valid`` meets no grant. The withhold passes four flops to the slice's grant port
(its stage, ``open``, the arbiter's output register and the grant stage) and
``cfg_valid`` two, and the bridge raises the withhold two cycles ahead of ``cfg_valid``
as before, so the bridge is unchanged.

A ``cfg_done`` of cycle k is in the column stage in k + 1 and in ``u_answer_stage`` in
k + 2, where the bridge samples it. The bridge answers the AXI slave from k + 3. The
slave takes a transaction at a ``clk_ctrl`` edge and raises its request at the next one.
With the handshake at ``clk_core`` edge -2 and the request at edge 0, ``cfg_valid`` is
at the slice in the cycle that starts at edge 4. The slice's worst ``cfg_done``, 70
cycles later, starts at edge 74, and the bridge's answer at edge 77. The slave samples it
and raises the response at edge 78, and the master samples the response at edge 80, 82
``clk_core`` edges after the handshake. The slowest access is therefore answered in 41
``clk_ctrl`` cycles, counted as the interface counts the top register read's 3, and
that is the interface's bound. A grant-side read takes a cycle more in the bridge, and
the slice gives its ``cfg_done`` 5 cycles after ``cfg_valid`` (interface document,
Register access), so it ends well within the bound. The slice's bound of 70 cycles is
its own.

The bridge has no time-out. It waits for its slice's ``cfg_done``, or answers with an
error when the slice goes into reset or isolation. A ``cfg_done`` still in the stages
then reaches the bridge at most three cycles later, in ``ANSWER`` or ``IDLE``, where it
is ignored. The next access cannot be waiting by then, since the slave has to answer
and take another transaction first, which takes several ``clk_ctrl`` cycles.

The arbiter takes ``sts_ready`` through the request stage, so a grant that reaches a
slice in cycle c follows its ``sts_ready`` of cycle c - 4. This does not let a grant in
before ``sts_ready``. A slice has no request bits until its first lane update, which
comes after ``sts_ready``, and the grant rule needs a request bit. When ``sts_ready``
falls at the start of BIST in cycle b, grants decided on the older value can reach the
slice up to b + 3, but BIST starts only on an empty slice, whose request bits are
clear. The west end sees the status two cycles old (one before), so ``SLICE_STATUS``
shows it two cycles old, the bridge judges ``sts_ready`` two cycles old for accesses
from 0x100 up, and ``INIT`` ends a cycle later.

Core reset tree
---------------

The core reset synchronizer at the west end drives the trunk, a flop beside it, and the
trunk drives six branches, each of which drives the leaves of one part of the die.
``rst_core_n`` clears every flop of the tree at once, so a core reset still acts on the
first edge. Every leaf is two flops behind the trunk, so every leaf lets go on the same
edge, the fifth after ``rst_core_n`` rises (the fourth without the branches). No hop of the
tree is longer than about 0.65 mm.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Branch
     - Place
     - Leaves and their loads
   * - ``u_reset_tree.west_branch_n``
     - West end, beside the trunk
     - ``west_rst_n``: bridge, sequencer, regulator enable copy, and the core-side
       flops of ``u_registers`` that collect the error events
   * - ``u_reset_tree.column_branch_n[c]``, c = 0 to 3
     - Channel, midway between the trunk and column c's leaf
     - ``column_rst_n[c]``, in the channel at column c: ingress gates of slices c and
       c + 4, egress gate of slice c
   * - ``u_reset_tree.east_branch_n``
     - Channel, die's centre
     - ``east_rst_n[3:0]`` at the east end: credits, request bits, arbiter, scheduler
       link

The column leaves replace the one leaf of the ingress gates, which reached all eight
slices. The copies of the sequencer's controls beside the slices and ``u_control_stage``
are cleared by the reset port itself and take no leaf. The top registers are in the
control domain, and a core reset alone leaves them as they are. The branch flops, like the trunk and the leaves,
have an asynchronous clear, for which the kit has no scan flop, so they are on no chain.

The internal core reset ends one cycle later than before, and the statements that
count from it do not change: the reset marker leaves within four cycles of its end, the
ingress gates open after the echo, and power good counts as low from the second edge
after it. Slices 0 to 3 leave reset on the eighth edge after ``rst_core_n`` rises,
within the interface's 20 cycles. An AXI access to a slice gets SLVERR until the bridge
is out of reset, now a cycle longer.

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
west end alone. The phase reaches the east end through two stages, which give the same
value once the divider toggles, and the east end's reset holds the load off in the two
cycles after both domains leave reset, where the two differ. Its paths from the AXI slave's address and into the slave's read data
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

Clock tree
----------

The clock enters at the west edge beside the channel. A trunk of BUFx24 cells runs
east along the channel on M6 and M7 to the middle of the four slice columns, and
from there in an H to one tap over the clock pins of each column, so every slice
pin has the same depth and the same wire. No trunk stage is longer than 175 um. The
trunk's cells and nets are placed by script, found from the slices' pins and the
ends' units, marked as clock nets so that the routing stage keeps their layers, and
kept through every repair. The tree builder then builds only the leaf nets below
the taps, and every net behind a clock gate on them.

A column tap drives the two slices of its column, the taps of the column's own
registers in the channel and strips, and in the outer columns the taps of the end
units. Registers and clock gates get separate taps, because the builder does not
balance a gated branch against the registers beside it. A switched slice takes its
clock through its clock gate, which is placed beside the slice pin and sized to
ICGx4, since ICGx1 takes about 100 ps into the slice pin at SS. An always-on slice
takes a BUFx4f of about the same delay, so both rows of a column reach their pins
together.

Each trunk stage is a BUFx24 and at most 175 um of wire. With the platform's M6
values (11.9 ohm/um, 0.176 fF/um) such a stage has 2.1 kohm and 31 fF, about 25 ps of
wire delay and 45 to 60 ps in the buffer at SS. The feed to the middle of the columns
is 652.5 um in four stages, each arm of the H 323 um in two, and each branch 161.5 um
in one, so a column tap is eight stages and 1,137 um from the pin.

The slice's own tree puts its registers 249 ps after its clock pin at SS on average
(measured flat over both levels; the timing view gives 215 to 263 ps), which is deeper
than any leaf tree of the top. Each leaf tap therefore gets BUFx4f delay cells ahead of
it, added one at a time until the mean arrival of its registers is within half a cell
of the slice pins' mean plus 249 ps. Arrivals for this are taken at SS without derates.
The port budgets count from the mean arrival over the block's registers, nine in ten of
them in the slices, so a top clocked later than the slices would have less hold behind
its inputs, flat, than in its own timing.

.. list-table:: Clock limits, over the register clock pins of both levels
   :header-rows: 1
   :widths: 40 14 46

   * - Quantity
     - Limit
     - Reason
   * - Top's mean arrival less the slices' mean, SS and FF
     - 30 ps
     - The clk_core setup uncertainty. Port budgets of the top count from the mean
       of its own registers and those of the slice from the mean of its registers,
       so the offset is lost on every inner-edge path in flat timing.
   * - Spread of all arrivals, SS and FF
     - 100 ps
     - Every register then stands within 50 ps of the mean, which leaves at least
       131 ps of the 181 ps that the inner-edge budgets give inside the slice.

``make top-clock-arrivals`` measures both on the top's netlist after the tree, with
its estimated wires and the routed slice's netlist and parasitics in every
instance, at SS and FF without derates (``scripts/clock_arrivals.tcl``). Its bad
case (``make top-clock-arrivals-bad``) adds a delay cell ahead of the tap of
column 2 in a copy of the netlist and must fail on the spread.

.. list-table:: Clock arrivals at the clock tree stage (``runs/top_cts_1.rst``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Top's registers
     - Slices' registers
     - Spread, offset
   * - SS
     - 851 to 891 ps
     - 836 to 889 ps
     - 54.7 ps, +4.5 ps
   * - FF
     - 515 to 548 ps
     - 503 to 534 ps
     - 45.6 ps, +9.5 ps

``clk_ctrl`` comes from the divider's gate at the west end and clocks only the AXI
slave and the top registers there.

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
       29.032 um. West: 11.0 um (257 um2 of units). With the stages the east units
       grow to 2,162 um2, held at 36%: 22.5 um of rows, rounded up to 23 um, and the
       end stays 29.032 um (top_route_7).
   * - Width
     - 11.0 + 4 x 311.472 + 3 x 11.664 + 29.032 = 1,320.928 um, plus two margins of
       1.08 um, so the die is 1,323.088 um wide (top_route_7).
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
status, reset and scan at the west end. Per slice, 26 grant, request and ready wires
come from the east and 80 configuration and status wires from the west.

With a separate configuration bus per slice, the cut at the west end would carry
8 x 80 + 36 = 676 wires, 156% of the tracks. The top therefore drives one set of address,
write data and write flag (43 nets) to all eight slices, since the bridge has one access
outstanding, and merges the read data by OR gates, which is possible because a slice
drives ``cfg_rdata`` to 0 outside its ``cfg_done`` cycle. The set runs from the bridge
to ``u_config_stage`` at the die's centre and from there to the four column copies, so
the west half of the channel carries it twice. The read data of column 0 are ORed into
those of column 1, and those of column 3 into those of column 2, on their way to
``u_answer_stage`` at the centre, which sends one set on to the bridge. A slice keeps
only ``cfg_valid``, ``cfg_done`` and three status wires of its own.

.. list-table:: Channel cuts (wires)
   :header-rows: 1
   :widths: 20 12 12 12 14 10 8 12

   * - Cut
     - Grant, request, ready
     - Register bus out
     - Answers, status
     - Controls, credit read
     - Reset, test
     - Scan
     - Total
   * - West end
     - 0
     - 59
     - 64
     - 40
     - 8
     - 32
     - 203
   * - Column 0 / 1
     - 52
     - 104
     - 104
     - 46
     - 7
     - 32
     - 345
   * - Centre, west side
     - 104
     - 106
     - 112
     - 48
     - 6
     - 32
     - 408
   * - Centre, east side
     - 104
     - 55
     - 48
     - 38
     - 6
     - 32
     - 283
   * - Column 2 / 3
     - 156
     - 53
     - 40
     - 36
     - 5
     - 32
     - 322
   * - East end
     - 208
     - 8
     - 0
     - 30
     - 4
     - 32
     - 282

The register bus out counts the shared set, the ``cfg_valid`` bits and the withhold, and
the answers count the read data, ``cfg_done`` and status of the column and centre
stages. The controls are the sequencer's 11 to ``u_control_stage`` and from there the
shared isolation, clock enable and ingress controls and two resets per column, the
stop stage's two, the echo wait, the seven bits of ``u_east_stage``, the ``CREDITS``
read (a 6-bit index to the east end and 12 data bits back), ``ctrl_phase`` and the
marker number's reset. The reset and test wires are ``rst_core_n``, ``test_mode``,
``scan_en`` and the reset tree's trunk-to-branch and branch-to-leaf wires. The scan
column counts eight chains of each row passing through and eight returning to the west
pins. The arrivals run in the strips beside the ports, and the clock nets and the
inner-edge clamps of slices 4 to 7 are in the channel as well.

The worst cut lies just west of the centre stages, where the register bus, the answers
and the status of columns 0 and 1 pass twice, once to the centre and once back. It
uses 408 of 432 tracks (94%), where the count before the stages gave 271 (63%). This
is more than the channel is likely to route. Column 1's register pins are within about
0.5 mm of the west end, so columns 0 and 1 can take their register bus and answers
through stages at the west end instead of the centre with the same latency. The worst
cut would then be about 325 (75%), between columns 0 and 1 (estimate). The RTL still
routes all four columns through the centre, and the next top routing checks the cut.

Timing budgets
==============

The top's port budgets are the specification's. On the outer edge a slice's budgets are
the top's plus the top's port buffer, gate or clamp and strip wire. On the inner edge
the cycle is split between the slice and the top's long wires. Every budget is given
against the mean clock arrival at the slice's registers. The top's clock tree balances
the slices' registers with its own, taking each slice's insertion from its timing view,
so a delay measured from the slice's clock pin includes that insertion as well. Every minimum delay is 0, except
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
     - Register at the slice boundary, and the top's grant stage or column copy at most
       about 0.6 mm away in the channel
   * - ``req_*``, ``cfg_done``, ``cfg_rdata``, ``sts_*`` out
     - 900 ps
     - Flop at the slice boundary, the clamps and at most about 0.6 mm of wire to the
       top's request stage or column stage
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
before. With that, the far slices' lanes and grants, slice 7's answers and the reset
leaf of the isolation copies still missed by up to 301 ps in the third routing
(``runs/top_route_3.rst``, ``runs/flat_timing_1.rst``), because the routed top takes
about 1.1 ns for 1.15 mm of channel. The lanes, grants, register bus, answers, status,
reset tree, the sequencer's controls, its isolation and cancellation for the east end
and the echo wait for the ingress gates therefore take a stage near the middle of their
route, so that no single-cycle path runs more than about 0.65 mm. The ``CREDITS`` read
crosses the die in a multicycle path of one ``clk_ctrl`` period (`Clocks and modes`_). The inner-edge budgets of the
slice stay at 900 ps, which leaves the top's shorter hops their slack. The stages
lengthen the request-to-grant loop by two cycles, and the deep threshold becomes six
cells and the recent-grant window cycles c - 5 to c - 1 (`Request-to-grant loop`_).
Flat timing across both levels checks the sum.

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

Each group of clamps takes its enable from a flop of its own beside it, a copy of the
sequencer's isolation (``u_isolation<i>.u_outer_copy``, ``u_inner_copy``). The 522 outer
clamps of a slice span its whole outer edge, 311 um, and a single copy reached them
through a chain of twelve buffers (about 400 ps), which left the egress ports of slice 4
3.0 ps short of their output budget in flat timing (``runs/top_route_8.rst``). The outer
copy is therefore four flops, one for each quarter of the edge: bit k enables
``egr_data[128k+127:128k]``, and bit 1 also ``egr_valid`` and ``egr_flow``, whose pins
sit between bits 255 and 256. All four load the same value in the same cycle, so the
clamps of a slice still open and close together, and the UPF names one strategy for
each quarter.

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
0.4% in the slice, 12.6 mV and 2.5 mV at 0.63 V. The always-on rail is also analysed
with ``VDD_SW`` off.

.. list-table:: Power for IR
   :header-rows: 1
   :widths: 34 14 52

   * - Item
     - Power
     - Source
   * - Memories of one slice
     - 45 mW
     - 8 x 4 + 2 x 2 + 9 x 1 mW, the specification's figures for macros accessed every
       cycle
   * - Standard cells of one slice
     - 13.39 mW
     - The busiest slice in the whole buffer's steady window at SS
       (``runs/buffer_power_5.rst``)
   * - One slice at the top
     - 58.39 mW
     - The sum, set as ``macro_mw.voq_slice`` in ``signoff/voq_top.toml``, which the
       project's drop checks read too
   * - The top's own cells
     - 16.67 mW
     - The same window (``runs/buffer_power_5.rst``). Sign-off takes its own figure
       from the workload's steady window.

Full load is the workload's steady window, in which eight cells enter and eight leave
in every cycle, and both levels' sign-off configurations take their power over that
window. The specification gives the memories' power for IR, and its figures replace the
96 mW a slice that the memories' typical-only Liberty views give, so every figure here
is an estimate. The slice's own sign-off adds the specification's figures to the
Liberty power, which makes its drop the more pessimistic.

Bumps sit on a 50 um grid, power and ground alternating, centred on the die: 27 columns
by 6 rows, 162 sites, 81 of them ``VSS``. The outer columns stand over the two ends, the
outer rows over the two strips, and each slice row has two bump rows over it. A power
bump whose 16 um pad lies over the north row, within its ends, is ``VDD_SW``, and every
other power bump is ``VDD``, so the ends have ``VDD`` bumps over both rows. The outer
row over the north strip would otherwise give ``VDD`` twice the bumps of ``VDD_SW`` for
about the same load, so its pads feed the north row from its edge. The exceptions are
the pad nearest each of the three gaps between switched slices and the pad nearest the
middle of each end slice, which are ``VDD`` and feed the strip's two 2 um M8 ``VDD``
straps through a short M9 run. Without the latter two, the strip over an end slice is
fed only from the end region and the first gap, 350 um apart, and the hold buffers on
that slice's ingress legs in the strip dropped ``VDD`` there by 2.53% at 1.25 times full
load (top_signoff_11). The die has 48 ``VDD``, 33 ``VDD_SW`` and 81 ``VSS`` bumps, about
5.0, 6.8 and 5.7 mW a bump.

M7 lands on the slices' M6 pins and on the cells' M6 straps. Its 0.544 um straps come in
a power and a ground pair every 10.8 um, and over the slice rows a second pair in
between, because a slice's M6 pins are only 0.288 um wide and carry its current along
to the nearest M7 strap. The channel, strips and ends keep that half of M7 for signals.
M8 and M9 carry a mesh of 2 um straps at a 6 um pitch, the widest that the 1 um spacing
of wide metal allows, and M8 allows no wider strap. ``VDD_SW`` straps cover only the
north row. Every crossing of one net has a via array, with cuts at a 0.078 um pitch on
V6 and V7 and 0.114 um on V8. Each bump is a pin on the M9 straps of its net under its
pad, and both sign-off and the project's check feed the grid there. Over each slice a further
power and ground pair stands on the slice's centre line (below). Inside the slice the
M5 and M6 straps stand at 1.8 um and 2.7 um, which brought the register files' drop from
11.9 mV down to 1.7 mV (``runs/slice_grid_1.rst``). Over the register files the M5
straps are 0.216 um wide, which gives every crossing with their M4 pins a via of two long
cuts. At full load their single small cuts had set the slice's drop (``runs/ir_125_4.rst``).

Sign-off's drop analysis attaches a slice's whole current where its pins cross the slice's
centre line, as its current files show, and a memory's at its centre. The run of M6 pin
from that line to the nearest M7 strap of the net cost up to 2.5 mV, so each slice has a
power and a ground M7 strap on its centre line. The project's drop checks use the same
solver and load model, and read ``VSS`` within 0.01 points of sign-off on the same top
(``runs/ir_125_4.rst``). A slice's real current enters its pins over their whole length,
so both read high. The figures below are sign-off's at full load, except the one with
``VDD_SW`` off, which sign-off does not analyse.

.. list-table:: Static IR drop at full load, routed (top: ir_125_4, slice: slice_signoff_6)
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Rail
     - Worst
     - Share
     - Limit
     - Where
   * - Top ``VDD``
     - 10.2 mV
     - 1.63%
     - 2.0%
     - A clock buffer in the north strip
   * - Top ``VDD_SW``
     - 11.0 mV
     - 1.75%
     - 2.0%
     - ``u_slice5``
   * - Top ``VSS``
     - 10.4 mV
     - 1.65%
     - 2.0%
     - ``u_slice7``
   * - Top ``VDD`` with ``VDD_SW`` off
     - 10.1 mV
     - 1.60%
     - 2.0%
     - Project's check, at the workload's power
   * - Slice ``VDD``
     - 1.12 mV
     - 0.18%
     - 0.4%
     - A clock gate
   * - Slice ``VSS``
     - 1.28 mV
     - 0.20%
     - 0.4%
     - A clock gate

The top's figures were read on the build before the ECO stage's scan-input
cells, which do not touch the grid.

At 1.25 times full load the project's checks read the top and the slice apart and add
them for each rail (``make top-ir-125 slice-ir-125``), within 3% a rail, 2.5% at the top
and 0.5% in the slice. The figures are in the integration notes (Supplies and bumps).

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

The ingress buses reach the slices' pins without a register in the top, through the
top's port and repair buffers. The interface document therefore states that the
low-load figure holds ``ing<i>_flow`` and ``ing<i>_data`` at their last value while
``ing<i>_valid`` is 0, as an upstream does whose cell register loads only with a cell.
Gating the buses by valid at the ports was the other way, at the cost of a gate and a
valid fan-out of 512 in every ingress leg's budget of 450 ps; it was not taken.

For the whole buffer, the top's workload on the final netlists of both levels
(``make buffer-power``, ``runs/buffer_power_5.rst``, top_route_11, estimate) gives:

.. list-table:: Power of the whole buffer at SS (estimate)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Window, rail
     - Standard cells
     - Memories
     - Total
   * - Full load, ``VDD``
     - 70.13 mW
     - 255.09 mW
     - 325.22 mW
   * - Full load, ``VDD_SW``
     - 53.46 mW
     - 255.08 mW
     - 308.54 mW
   * - Idle, ``VDD``
     - 10.30 mW
     - 9.80 mW
     - 20.10 mW
   * - Idle, ``VDD_SW``
     - 5.25 mW
     - 9.80 mW
     - 15.04 mW

Idle standard-cell power is 15.55 mW, 12.58% of the 123.58 mW at full load, within the
limit. The top keeps 5.05 of its 16.67 mW at idle and each slice 1.31 mW. An upstream
that drives new data on the buses without valid in every idle cycle raises the figure
to 21.60% (``runs/buffer_power_2.rst``, top_route_8): the data passes the top's port
buffers and the hold buffers of the ingress legs and toggles the slices' input pins.

Cell types
==========

Synthesis maps to the regular and low-threshold cells. SLVT cells are used only where
timing repair needs them, on the G3 loop and the link address path first, and must stay
within 28% of the cells at each level. The routed slice has none
(``runs/slice_power_1.rst``), and the placed top none (``runs/top_place_2.rst``). The
top's ECO stage gives the ends still within its setup reserve the SLVT twins of their
cells, clock trees and hold cells excepted: 272 cells on top_route_11, most of them on
the credit legs from ``sch_rx_data``, which the flat check of both levels reads 16 ps
worse than the top's own session (``runs/top_route_11.rst``).

Scan
====

The flops are muxed-D scan flops with synchronous resets, since the kit has no scan flop
with an asynchronous reset. A slice has eight chains, of 756 to 760 flops in
``runs/slice_place_1.rst``. The top has sixteen. Chains 0 to 7 run through the top's own flops and slices 0 to 3, chains
8 to 15 through slices 4 to 7, so the always-on part can be tested with ``VDD_SW`` off.
Each top chain runs through one chain of each of its four slices and an eighth of the
top's 2,210 registers (``runs/top_place_1.rst``), about 3,300 flops (estimate), 33 us at
100 MHz. The top's flops were not yet scan flops in that run. The stages in the channel
are top flops in the always-on domain, those of slices 4 to 7 included, so they go on
chains 0 to 7. The sequencer's
isolation, clock-enable, reset and ``pwr_sw_en`` flops hold their value in test mode
and are on no chain, so shifting can neither clamp chains 8 to 15 nor toggle the
regulator.

Every chain ends in a flop beside its ``scan_out`` pin at the west end, which takes the
chain only while ``scan_en`` is 1 and 0 otherwise. In the functional modes its input is
then constant, so no path runs from slice 3 or 7, 1.1 mm away, into it in one cycle.

BIST
====

Each slice has one controller that runs a March C- test over its 19 macros in turn,
through a multiplexer in each macro wrapper, and compares in the wrapper. It is started
and read through the slice's registers. A run takes about 27,000 cycles (estimate), 30
us, and is bounded at 65,536 cycles. It passes on every macro in simulation of the
final netlist.
