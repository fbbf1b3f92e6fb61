=======================
Hachioji-VOQ interface
=======================

Hachioji-VOQ buffers the cells of eight 400GbE ingress ports in per-flow queues and
sends them in weighted fair order when the distant scheduler's credits allow. It is
built as two levels. ``voq_slice`` serves one port and is placed eight times as
``u_slice0`` to ``u_slice7``. ``voq_top`` holds the slices, the credit counters, the
grant distribution, the scheduler link, the AXI4-Lite slave and the sequencer of the
switched supply of slices 4 to 7. This document gives what is seen at the ports and
registers of both levels. Floorplan, clocking and budgets are in the plan.

Conventions
===========

Every port is sampled on the rising edge of ``clk_core`` unless its table says
otherwise. "Cycle t" is the ``clk_core`` cycle in which a signal has a value at the
port, and that value is sampled by the rising edge that ends cycle t. A transfer on a
valid/ready pair happens in a cycle in which both are 1. All signals are active high
except the resets. Every output of ``voq_slice`` is driven from a flop and idles at 0.

.. list-table:: Parameters and widths
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``DESTINATIONS``
     - Parameter of both levels, legal from 32 to 64, default 32
   * - Flows
     - ``4 * DESTINATIONS`` per slice; flow f belongs to destination ``f >> 2`` and is
       flow bit ``f & 3`` of that destination
   * - Flow and destination fields on ports
     - 8 and 6 bits at every value of ``DESTINATIONS``
   * - Cell
     - 512 bits (64 bytes), one word
   * - Slots
     - 256 per slice, slot = {bank[1:0], word[5:0]}
   * - Virtual time and finish time
     - 16 bits, modulo 2\ :sup:`16`
   * - Increment (cost of one cell of a flow)
     - 6 bits, 1 to 63, reset value 16
   * - Received and sent counts of a flow
     - 16 bits, wrapping
   * - ``count[d]`` (cells of d reported and not yet granted)
     - 9 bits, 0 to 256
   * - Credits of a destination
     - 12 bits, saturating

voq_slice
=========

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 900 MHz; 100 MHz in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk_core``, driven by the top's sequencer
   * - ``test_mode``
     - in
     - 1
     - 1 in scan; holds the clock gates open. 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs (0 in the RTL, connected when the chains are stitched)
   * - ``ing_valid``
     - in
     - 1
     - A cell is offered
   * - ``ing_ready``
     - out
     - 1
     - The slice takes a cell offered in this cycle
   * - ``ing_flow``
     - in
     - 8
     - Flow of the offered cell
   * - ``ing_data``
     - in
     - 512
     - Cell
   * - ``egr_valid``
     - out
     - 1
     - A cell is sent in this cycle (no backpressure)
   * - ``egr_flow``
     - out
     - 8
     - Flow of the sent cell
   * - ``egr_data``
     - out
     - 512
     - Cell, bit for bit as received
   * - ``gnt_valid``
     - in
     - 1
     - Grant of one cell of ``gnt_dest``
   * - ``gnt_dest``
     - in
     - 6
     - Destination of the grant
   * - ``req_valid``
     - out
     - 2
     - Request update on lane k (lane 0 enqueue side, lane 1 grant side)
   * - ``req_dest``
     - out
     - 12
     - Destination of lane k in bits ``[6k+5:6k]``
   * - ``req_any``
     - out
     - 2
     - Lane k: ``count[d] != 0``
   * - ``req_deep``
     - out
     - 2
     - Lane k: ``count[d] >= 6``
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle register request
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - Word address in the slice's register space
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_done``
     - out
     - 1
     - One-cycle completion of the outstanding request
   * - ``cfg_rdata``
     - out
     - 32
     - Read data in the ``cfg_done`` cycle of a read, 0 in every other cycle
   * - ``sts_ready``
     - out
     - 1
     - Initialization done; stays 1 until the next reset or BIST run
   * - ``sts_empty``
     - out
     - 1
     - No cell held and no grant in flight
   * - ``sts_error``
     - out
     - 1
     - OR of the bits of ``ERROR``

Every output comes from a flop, so the outputs are 0 from the first cycle after
``rst_core_n`` is sampled 0 until the first cycle after it is sampled 1. In the cycle in
which ``rst_core_n`` is first 0 the outputs may still show their earlier values.
``ing_valid``, ``gnt_valid`` and ``cfg_valid`` are ignored in every cycle in which
``rst_core_n`` is 0, so the top closes the ingress gate of a slice, and sends it no
grant or register request, in every cycle in which it holds that slice's reset.

Ingress
-------

``ing_ready`` comes from a flop, so it is known at the start of the cycle. A cell is
taken in every cycle in which ``ing_valid`` and ``ing_ready`` are both 1, and the
slice takes one cell per cycle sustained. ``ing_ready`` is 0 only in these cases:

* during reset, initialization and BIST;
* when the free slots outside the bank with the most free slots cannot hold the cells
  still in the enqueue pipeline and one more, because the bank that a cell will be
  written to is chosen three cycles after its transfer, once the grant pipeline's read
  bank of that cycle is known;
* for one cycle when a weight write or a ``FLOW_ENQ_STATE`` read has found no free
  cycle, at most 64 cycles after its request (see `Register access`_);
* in the cycle after ``cfg_valid`` of a write of 1 to ``BIST_CTRL``, which decides the
  start (`BIST`_).

The slice holds up to 256 cells. A cell is held from its ingress transfer until its
egress cycle. ``ing_ready`` is 1 after initialization whenever at most 184 cells are
held and neither of the other cases applies. The margin of 72 slots covers the 64 slots
of the bank being read and the cells still in the enqueue pipeline.

A cell whose ``ing_flow`` is ``4 * DESTINATIONS`` or above (only possible below 64
destinations) is taken, dropped and flagged in ``ERROR`` bit 1. It is not counted in
``CELLS_IN`` and is never reported.

Egress
------

``egr_valid`` is 1 for one cycle per cell, with ``egr_flow`` and ``egr_data``. The
outputs are 0 in every other cycle. A grant sampled in cycle g that finds a cell gives
its egress in cycle g + 6 exactly (the specification's bound is 8). Cells of one flow
leave in arrival order. One cell leaves per cycle sustained, including back-to-back
grants to one destination and to one flow.

Scheduling
----------

Every destination d has a virtual time ``vt[d]``, 0 after initialization, and a calendar
of 64 buckets. Every flow f has a finish time ``finish[f]`` and an increment. A flow is
idle (no cells), pending (has cells, not in the calendar) or scheduled (in bucket
``finish[f] mod 64`` of its destination). Every scheduled finish of d lies in
``[vt[d], vt[d] + 63]`` modulo 2\ :sup:`16`, so the circular search from bucket
``vt[d] mod 64`` finds the smallest finish.

A cell that becomes visible (see `Lag rule`_) for an idle flow makes the flow pending.
A grant to d that finds a visible cell does, in this order:

1. Every pending flow of d is stamped ``finish = vt[d] + increment`` and becomes
   scheduled. The old finish of the flow is not compared, since a modular comparison
   would take an old finish from before a wrap-around as the later one.
2. The first occupied bucket at or after ``vt[d] mod 64``, searching circularly, is
   chosen, and in it the lowest flow bit.
3. That flow's head cell is sent, and ``vt[d]`` takes that flow's finish.
4. If the flow has a further visible cell, its finish grows by its increment and it stays
   scheduled in the new bucket. Otherwise it becomes idle.

A change of increment takes effect at the flow's next stamping (step 1) or re-insertion
(step 4). A scheduled flow keeps its current finish.

Lag rule
~~~~~~~~

A cell whose ingress transfer is in cycle t is visible to exactly the grants whose
``gnt_valid`` is sampled in cycle t + 2 or later. The reference model uses this rule
without tolerance. In particular, when a flow's last visible cell is granted in cycle g
and the flow's next cell is transferred in cycle g - 1 or later, the grant treats the
cell as the last, the flow goes idle, and the new cell makes it pending again with a
new list. When the next cell is transferred in cycle g - 2 or earlier, the grant
re-inserts the flow.

Grants
~~~~~~

A grant sampled in cycle g for a destination with no visible cell, or for a destination
at or above ``DESTINATIONS``, is dropped. It sets ``ERROR`` bit 0 and gives neither
egress nor a request update. A grant while ``sts_ready`` is 0 is dropped and sets ``ERROR``
bit 2 alone, except in the last cycle before ``sts_ready`` rises, when the slice is
already ready inside and takes it as a grant of a destination with no visible cell. The top's rule in `Grant rule`_ keeps both from happening.

Request updates
---------------

``count[d]`` is the number of cells of d reported on lane 0 less the grants to d, and
it does not go below 0. A grant of d sampled in cycle g therefore needs a cell of d that
was reported on lane 0 in cycle g + 2 or earlier and that no earlier grant has taken. A
grant that runs ahead of the report leaves ``count[d]`` one too high. The slice reports
each stored cell once, on lane 0, after all of its memory writes are done. Lane 1
reports each served grant. Each lane carries its destination with ``req_any`` and
``req_deep`` for ``count[d]`` after all changes of that cycle. When both
lanes name one destination in a cycle, they carry the same ``req_any`` and ``req_deep``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Update
   * - Ingress transfer in cycle t
     - Lane 0 in cycle t + L. L is fixed by the implementation, is the same for every
       cell, and lies from 2 to 6. A testbench assumes only these bounds.
   * - Grant sampled in cycle g that finds a cell
     - Lane 1 in cycle g + 2 exactly
   * - Dropped cell or grant
     - No update

Register access
---------------

The top sends one request at a time. ``cfg_valid`` is 1 for one cycle with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and the top sends no further request
until ``cfg_done``. ``cfg_done`` comes at most 70 cycles after ``cfg_valid`` for every
access that meets the rule on grants below. Accesses to registers that are flops
complete without waiting. Three accesses need a memory port and can wait:

* A ``FLOW_INCREMENT`` write shares the weight memory's write port with the activation
  of an idle flow. It waits for a cycle without an activation, at most 64 cycles, and
  then holds ``ing_ready`` at 0 for one cycle to make one.
* A ``FLOW_ENQ_STATE`` read shares the read port of the enqueue's copy of the flow state
  with the ingress. It waits for a cycle without an ingress transfer, at most 64 cycles,
  and then holds ``ing_ready`` at 0 for one cycle.
* A ``FLOW_INCREMENT`` or ``FLOW_GRANT_STATE`` read shares the grant pipeline's read
  port of the weight, finish and sent memories with the grants, which go first. It
  waits for the first cycle w, from the ``cfg_valid`` cycle v on, in which no grant is
  sampled, and ``cfg_done`` comes in cycle w + 5. Since ``gnt_valid`` has no ready, the
  top sends no grant to the slice in cycle v, so that w = v. With a grant in every cycle
  the read does not complete.

A read returns the state taken in one cycle. Every change caused by a transfer or grant
sampled 8 or more cycles before ``cfg_valid`` is included, no change caused by one
sampled after ``cfg_done`` is. For changes in between, the order is free. A read never
returns an unknown bit. A ``FLOW_INCREMENT`` write is used by every stamping or
re-insertion of a grant sampled after ``cfg_done``, and by none of a grant sampled
before ``cfg_valid``. For grants in between, the order is free.

Before ``sts_ready``, accesses complete normally for the registers at word addresses
below 0x100. Accesses from 0x100 up, which are held in memories, complete with read
data 0 and writes ignored, except that one with ``cfg_valid`` in the last cycle before
``sts_ready`` rises is served normally.

Slice registers
---------------

Word addresses on ``cfg_addr``. Unmapped addresses read 0 and ignore writes. Fields not
listed read 0. Entries for d at or above ``DESTINATIONS`` and f at or above
``4 * DESTINATIONS`` read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x564F5131 ("VOQ1")
   * - 0x001
     - ``STATUS``
     - RO
     - bit 0 ready, bit 1 empty, bit 2 error (the ``sts_*`` values), bits 15:8
       ``DESTINATIONS``
   * - 0x002
     - ``ERROR``
     - W1C
     - bit 0 grant to an empty destination, bit 1 flow out of range, bit 2 grant before
       ready, bit 3 BIST failure
   * - 0x003
     - ``BIST_CTRL``
     - RW
     - bit 0 start; reads 1 while a run is in progress
   * - 0x004
     - ``BIST_STATUS``
     - RO
     - bit 0 done, bit 1 fail, bits 12:8 index of the first failing macro (0 to 18), 0
       while no macro has failed
   * - 0x005
     - ``CELLS_IN``
     - RO
     - Cells stored since reset, 32 bits, wrapping
   * - 0x006
     - ``CELLS_OUT``
     - RO
     - Cells sent since reset, 32 bits, wrapping
   * - 0x040 + d
     - ``DEST_STATE``
     - RO
     - bits 15:0 ``vt[d]``, bits 24:16 ``count[d]``
   * - 0x100 + f
     - ``FLOW_INCREMENT``
     - RW
     - bits 5:0 increment; a write of 0 stores 1
   * - 0x200 + f
     - ``FLOW_GRANT_STATE``
     - RO
     - bits 15:0 ``finish[f]``, bits 31:16 cells sent
   * - 0x300 + f
     - ``FLOW_ENQ_STATE``
     - RO
     - bits 15:0 cells received

Initialization and reset
------------------------

After ``rst_core_n`` rises, the slice clears the flow state and the calendar row of
every destination, sets every increment to 16 and sets every ``vt[d]`` and
``count[d]`` to 0. Meanwhile ``ing_ready`` is 0 and no request update is sent. It then
sets ``sts_ready``, at most 300 cycles after reset. The contents of the cell memories
are not cleared.

BIST
----

A write of 1 to ``BIST_CTRL`` bit 0 with ``cfg_valid`` in cycle v is decided in cycle
v + 1, in which ``ing_ready`` is 0, so no cell is taken while the start is decided. It
starts a run if ``sts_ready`` and ``sts_empty`` are both 1 in cycle v + 1, and is
ignored otherwise. The write ends with
``cfg_done`` in cycle v + 2 in both cases, so software reads ``BIST_CTRL`` to see whether
the run started. From cycle v + 2 the run clears ``sts_ready``, holds ``ing_ready`` at 0
and reads 1 in ``BIST_CTRL``. It tests the 19 macros in turn with a March C- test over two data
backgrounds (solid and checkerboard) and finishes within 65,536 cycles. It then sets
``BIST_STATUS`` bit 0 and, on a failure, ``ERROR`` bit 3. ``BIST_STATUS`` bit 1 and the
index of the first failing macro are set as soon as the failure is found, so they can
be read before the run ends. The slice then runs its initialization again, so every increment
returns to 16, and sets ``sts_ready``. ``BIST_STATUS`` holds until the next start or
reset. The run overwrites every macro, so cells and flow state are lost. This is why it
starts only on an empty slice.

.. list-table:: Macro index in ``BIST_STATUS``
   :header-rows: 1
   :widths: 15 85

   * - Index
     - Instance
   * - 0 to 7
     - ``u_data_b0_h0``, ``u_data_b0_h1``, ``u_data_b1_h0``, ``u_data_b1_h1``,
       ``u_data_b2_h0``, ``u_data_b2_h1``, ``u_data_b3_h0``, ``u_data_b3_h1``
   * - 8 to 14
     - ``u_link``, ``u_head``, ``u_weight``, ``u_finish``, ``u_sent``, ``u_tail_a``,
       ``u_tail_b``
   * - 15 to 18
     - ``u_cal0`` to ``u_cal3``

Status outputs
--------------

``sts_empty`` in cycle x counts every transfer and grant sampled in cycle x - 1 or
earlier. It is 1 only if every such cell has been sent on egress in cycle x or earlier
(or dropped) and no such grant is still to give egress. With no further transfer or
grant it becomes 1 within two cycles after the last egress.

An event sets its ``ERROR`` bit in the second or third cycle after the cycle in which
its grant or transfer is sampled. A write of ones to ``ERROR`` clears those bits in its
``cfg_done`` cycle, and a bit that an event sets at the same edge stays set.
``sts_error`` is the OR of the ``ERROR`` bits one cycle later.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A flow's last visible cell is granted while its next cell arrives
     - The `Lag rule`_ decides. A cell transferred in g - 1 or later starts a new list.
       For one transferred in g - 2 or earlier, the grant re-inserts the flow. No cell
       is lost.
   * - Back-to-back grants to one destination or one flow
     - Served one per cycle, each seeing the previous grant's result
   * - A pending flow's first cell becomes visible while grants to its destination
       run back to back
     - Stamped against the virtual time left by the previous grant
   * - Weight write against an activation of the same or another flow
     - The activation goes first. The write waits as in `Register access`_, and both
       take effect.
   * - Register read against a grant
     - The grant is served first, and a grant-side read waits for a cycle without a
       grant (`Register access`_).
   * - Ingress write against the egress read of one bank
     - Never happens. The cell is written into another bank, or ``ing_ready`` is 0.
   * - Both request lanes on one destination
     - Same ``req_any`` and ``req_deep`` on both lanes
   * - BIST start while cells are held or during initialization
     - Ignored. A cell taken in the cycle of ``cfg_valid`` is held at the decision, so
       the start is ignored and the cell leaves as usual.

voq_top
=======

Ports
-----

The ingress and egress ports are written out for each slice i from 0 to 7. Their
meaning is that of the slice's ports (`Ingress`_, `Egress`_) with the exceptions in
`Ingress gate`_.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.111 ns; 10 ns in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - Reset of the core domain, active low, asynchronous assertion
   * - ``rst_ctrl_n``
     - in
     - 1
     - Reset of the control domain, active low, asynchronous assertion
   * - ``ctrl_phase``
     - out
     - 1
     - 1 in the ``clk_core`` cycle that ends with a ``clk_ctrl`` rising edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Scan controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - Scan chains, each ending in a flop beside its ``scan_out`` pin (``scan_out`` 0
       in the RTL)
   * - ``ing<i>_valid``
     - in
     - 1
     - Ingress of slice i
   * - ``ing<i>_ready``
     - out
     - 1
     - Ingress of slice i
   * - ``ing<i>_flow``
     - in
     - 8
     - Ingress of slice i
   * - ``ing<i>_data``
     - in
     - 512
     - Ingress of slice i
   * - ``egr<i>_valid``
     - out
     - 1
     - Egress of slice i
   * - ``egr<i>_flow``
     - out
     - 8
     - Egress of slice i
   * - ``egr<i>_data``
     - out
     - 512
     - Egress of slice i
   * - ``sch_tx_valid``
     - out
     - 1
     - Arrival word or reset marker on ``sch_tx_data``
   * - ``sch_tx_data``
     - out
     - 64
     - Eight arrival lanes
   * - ``sch_rx_valid``
     - in
     - 1
     - Credit word on ``sch_rx_data``
   * - ``sch_rx_data``
     - in
     - 64
     - Two credit lanes
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awprot``
     - in, out, in, in
     - 1, 1, 16, 3
     - AXI4-Lite write address, on ``clk_ctrl``
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arprot``
     - in, out, in, in
     - 1, 1, 16, 3
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``pwr_sw_en``
     - out
     - 1
     - Enable of the ``VDD_SW`` regulator
   * - ``pwr_sw_good``
     - in
     - 1
     - Power good of ``VDD_SW``, asynchronous, synchronized by two flops

Clocks and resets
-----------------

``clk_ctrl`` is made inside the top by a clock gate on ``clk_core`` that passes every
second pulse. It runs at 450 MHz, synchronous to ``clk_core``, and is held open (at
``clk_core``) in test mode. The AXI4-Lite ports belong to ``clk_ctrl``. A master clocked
by ``clk_core`` changes its AXI outputs and samples the top's AXI outputs only on a
``clk_core`` edge that ends a cycle with ``ctrl_phase`` = 1. The AXI handshakes are
then counted in ``clk_ctrl`` cycles. While both domains are in reset, the gate passes
every pulse, so ``clk_ctrl`` runs at the ``clk_core`` rate and ``ctrl_phase`` is 1. This
lets the control reset be released first when ``rst_ctrl_n`` rises before
``rst_core_n``.

``rst_core_n`` and ``rst_ctrl_n`` are asserted asynchronously and released through two
flops of their own clock. In the control domain every other flop has a synchronous
reset from the synchronizer's last flop, and the internal control reset ends on the
second rising edge of ``clk_ctrl`` after ``rst_ctrl_n`` rises. In the core domain the
synchronizer drives a tree of reset flops, which ``rst_core_n`` also clears
asynchronously, and every other flop takes its synchronous reset from a leaf of the
tree. A core reset therefore takes effect on the first rising edge of ``clk_core`` at
which ``rst_core_n`` is low, and the internal core reset ends on the fifth rising edge
after ``rst_core_n`` rises. The top's registers and the AXI slave are in the control
domain. Everything else, including the sequencer and the slices, is in the core
domain.

Ingress gate
------------

The ingress of slice i passes through the top without a register. ``ing<i>_ready`` at
the top port is the slice's ``ing_ready`` gated by the top, and ``ing<i>_valid`` reaches
the slice gated by the same signal in the same cycle. ``ing<i>_flow`` and ``ing<i>_data``
reach the slice without a gate, and are ignored in every cycle in which no cell is
taken, whatever their values. The low-load power figure of the plan (Idle power) holds
them at their last value while ``ing<i>_valid`` is 0, as an upstream does whose cell
register loads only with a cell; an upstream that changes them without valid costs the
power that the plan gives for that case, and no function. When the gate is closed the port
shows ``ing<i>_ready`` = 0 and the slice sees no valid, so no cell is taken or stored.
The gate of every slice is a flop that ``rst_core_n`` clears asynchronously, so
``ing<i>_ready`` falls with ``rst_core_n`` and no cell is taken on the first edge of a
core reset. The gate stays closed until the matching echo of the reset marker arrives
(`Scheduler link`_) and opens two cycles after the wait ends. When the echo is in a word
sampled in cycle e, ``ing<i>_ready`` can be 1 from cycle e + 3 on.

The gate of slices 4 to 7 is also closed from the start of a power-down until the end
of the next power-up, and whenever they are isolated. It follows the sequencer two
cycles late, closing and opening in the second cycle after the sequencer's step.
Egress of a slice that is isolated is 0.

Grant rule
----------

The top keeps ``any`` and ``deep`` of every slice and destination from the request
lanes. A grant is sent in cycle c when ``gnt<i>`` reaches the slice port, and a lane
update of cycle r is used for grants sent in cycle r + 4 or later. The top sends a grant
of destination d to slice i in cycle c only if all of these hold:

* the latest ``any`` for (i, d) from lane updates of cycle c - 4 or earlier is 1;
* that ``deep`` is 1, or no grant of d was sent to slice i in cycles c - 5 to c - 1;
* the credits of d are at least 1 after this cycle's other grants of d;
* ``sts_ready`` of slice i was 1 in cycle c - 4, slice i is not isolated, and no
  grant-side read reaches it in cycle c.

Each grant spends one credit. In a cycle, each slice gets at most one grant and each
destination at most one grant. The rule keeps a grant from finding no cell: the update
of cycle c - 4 includes every grant sent up to c - 6, so at most five grants are still
to be reflected, and ``deep`` guarantees six cells. When several slices can take one
destination, or one slice several destinations, the choice among them is free within
these rules. The top bounds the wait. Each slice picks the first destination that it
may be sent, counting on from the destination of its last grant, and among slices that
pick one destination the priority rotates every cycle. A destination picked for any
slice in the previous cycle also needs a second credit. While the rules above hold for
slice i and destination d in every cycle and d holds at least two credits, slice i is
sent a grant of d within 8 x ``DESTINATIONS`` cycles. A testbench that drives a slice
alone may use lane updates up to cycle c - 1 with the same window, which is also
safe.

Scheduler link
--------------

``sch_tx`` reports every cell stored by a slice. The top registers the ingress
transfer at its ``ing<i>`` port in cycle t and sends it in cycle t + 2. A transfer whose
flow is out of range is not reported. ``sch_tx_valid`` is 1 when at least one lane
carries an arrival and for a reset marker, and ``sch_tx_data`` is 0 whenever
``sch_tx_valid`` is 0.

.. list-table:: sch_tx word
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``[8i+7]``
     - Arrival: slice i stored a cell
   * - ``[8i+6]``
     - 0 in every arrival word
   * - ``[8i+5:8i]``
     - Destination of that cell
   * - ``[8i+7:8i]``, slice i without an arrival
     - 0
   * - Reset marker
     - ``sch_tx_valid`` = 1, ``sch_tx_data[63:56]`` = 8'h7F, ``sch_tx_data[15:0]`` =
       marker number, all other bits 0

The marker tells the scheduler that the core was reset and that every demand of this
buffer is to be cleared. The scheduler clears the demand at every marker, resent ones
included, and echoes every marker with its number, after every credit that it sent
before it saw that marker. The top sends the marker as the first word after each core
reset, within four cycles after the internal core reset ends, and sends it again every
1,024 cycles until the matching echo arrives. A resend that is already decided when the
matching echo is sampled in cycle e can still leave in cycle e + 1 or e + 2.
``SCH_STATUS`` bit 0 is 1 while the top waits. Every ingress gate stays closed while the
top waits (`Ingress gate`_), so no arrival is reported between two markers, a resent
marker clears no demand that counts, and no arrival word meets a marker.

The marker number has 16 bits. Each core reset ends with a new marker. The first new
marker after power-on carries 0 and each later one the next number, modulo 65,536, or
one more for each core reset that began after the number advanced and before its marker
left; a resent marker repeats the number of its marker. The number advances in the first
cycle after the internal core reset ends, one cycle before the marker leaves, so a core
reset whose internal reset is asserted at the edge that would send the marker sends none
and leaves that number unused. No port shows the number between markers. A reset of either domain alone leaves the number as it is, and it returns to
0 only when both internal resets are asserted at one ``clk_core`` edge (at power-on, or
when both domains are reset together). That happens whenever both ports are low at one
rising edge of ``clk_core``, and can happen when one port falls within eight
``clk_core`` cycles after the other rises, since both internal resets outlast their
ports; such resets count as a reset of both domains. The number lets the top tell the echo of its
last marker from a late echo of an earlier one, which would otherwise end the wait
while the scheduler still sends credits for demand from before the reset.

The rule rests on a bound. A number is used again only after 65,536 core resets, so
the link's round trip, from the sending of a marker to the arrival of its echo, must be
shorter than the time that 65,535 core resets take. Since the number restarts at 0
when both domains are reset together, ``rst_core_n`` must then stay low for at least
the link's round trip, or the scheduler must be reset with the buffer.

.. list-table:: sch_rx lane j (``sch_rx_data[32j+31:32j]``, j = 0, 1)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 31
     - Lane valid
   * - 30
     - Echo of a reset marker
   * - 29:22
     - 0
   * - 21:16
     - Destination (credit lane)
   * - 15:8
     - 0 (credit lane), or bits 15:8 of the marker number (echo lane)
   * - 7:0
     - Credits, 0 to 255 (credit lane), or bits 7:0 of the marker number (echo lane)

A word is taken when ``sch_rx_valid`` is 1. A lane with valid = 1 and echo = 0 adds its
count to the credits of its destination. Lanes of a destination at or above
``DESTINATIONS`` are ignored. A lane with echo = 1 ends the wait only if its bits 15:0
equal the number of the last marker sent, and any other echo is ignored. After a core
reset every credit lane is discarded up to and including the word that carries the
matching echo, and counted from the next word on. Words that arrive during a core
reset, echoes included, are ignored.

Credits
-------

The credits of d are counted in 12 bits. A credit word sampled in cycle r can be spent
by a grant sent in cycle r + 4 or later. Its credits are added at the end of cycle
r + 1, in one sum with the grant of d that reaches a slice in cycle r + 2. A sum above
4,095 saturates at 4,095 and sets ``ERROR`` bit 0. A core reset clears every credit.
The credit error bits (``ERROR`` bits 0 and 4) reach the register through two stages,
so they are set two cycles after the counters see the event.

When ``VDD_SW`` fails (`Power sequence`_), the cells held by slices 4 to 7 are lost but
their arrivals have been reported. For every destination the top therefore cancels as
many credits as slices 4 to 7 have had arrivals reported or about to be reported and not
yet granted. It takes them from the credits held first. If those are too few, the rest
is owed, credits that arrive later for d pay the debt before they are counted, and
``ERROR`` bit 4 is set. The debt of a destination is held up to 32,768 credits. A debt
that would pass that bound stays at 32,768 and sets ``ERROR`` bit 0. Credit lanes
discarded while the top waits for the echo of a reset marker pay no debt, since the
scheduler sent them for demand that the marker cleared. A core reset clears the debt
with the credits, since the scheduler clears its demand at the marker.

AXI4-Lite
---------

The slave takes one transaction at a time. It takes a write when ``axi_awvalid`` and
``axi_wvalid`` are both 1 and raises ``axi_awready`` and ``axi_wready`` together. It
takes a read with ``axi_arready``. After it has taken a transaction, it takes nothing
until the response has been accepted. It chooses the next transaction at a ``clk_ctrl``
edge at which it is idle. A write whose ``axi_awvalid`` and ``axi_wvalid`` are both 1 at
that edge wins over a read, and a read chosen at an earlier edge is taken first even if
a write is offered while ``axi_arready`` is 1. Accesses to one register take effect in
the order in which they are taken. ``axi_awprot`` and ``axi_arprot`` are ignored.

Response times count ``clk_ctrl`` cycles from the edge of the handshake to the first
edge at which the response is valid. A top register read is answered in 3 cycles, and
every top register access within 4. A slice access is answered within 41 cycles, and
the slowest one, whose ``cfg_done`` comes 70 cycles after its ``cfg_valid`` at the
slice, takes all 41. ``axi_bresp`` and ``axi_rresp`` are OKAY (2'b00) or SLVERR
(2'b10). SLVERR changes nothing and returns read data 0. It is given for:

* a write with ``axi_wstrb`` other than 4'hF, at every address;
* an access to a slice that is in reset or isolated;
* an access from slice word address 0x100 up while the slice's ``sts_ready`` is 0
  (initialization or BIST). Slice registers below 0x100 are accessed normally.

For a slice access taken in ``clk_ctrl`` cycle k, the top judges the slice's
``sts_ready`` as it was in the first ``clk_core`` cycle of ``clk_ctrl`` cycle k + 1. When
``sts_ready`` is the same throughout cycles k and k + 1, that value decides. When it
changes within them, the access gets either SLVERR or OKAY with the slice's own answer
(`Register access`_). In the same way, an access to slices 0 to 3 taken before the
eighth ``clk_core`` edge after ``rst_core_n`` rises gets either SLVERR or OKAY with the
slice's answer.

.. list-table:: Address map (byte addresses)
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Target
   * - 0x0000 to 0x0FFF
     - Top registers
   * - 0x1000 to 0x7FFF
     - Unmapped: reads 0, writes with all four strobes ignored, OKAY
   * - 0x8000 + 0x1000 i
     - Slice i, ``cfg_addr`` = ``axi_*addr[11:2]``

Top registers
-------------

Unmapped addresses in the top's range read 0 and ignore writes, and fields not listed
read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x564F5154 ("VOQT")
   * - 0x004
     - ``PWR_CTRL``
     - RW
     - bit 0 target of slices 4 to 7: 1 off, 0 on. Reset value 0.
   * - 0x008
     - ``PWR_STATUS``
     - RO
     - bits 3:0 sequencer state, bit 4 isolated, bit 5 ``pwr_sw_en``, bit 6
       synchronized ``pwr_sw_good``
   * - 0x00C
     - ``ERROR``
     - W1C
     - bit 0 credit or debt overflow, bit 1 power good lost, bit 2 power-down refused
       (drain time-out), bit 3 power-up time-out, bit 4 credits owed after a
       cancellation
   * - 0x010
     - ``DRAIN_TIMEOUT``
     - RW
     - ``clk_core`` cycles, 32 bits, reset value 4,096. Values below 6 are not
       supported, since the drain check starts in the sixth cycle of ``DRAIN`` and a
       shorter time-out can refuse a power-down of drained slices.
   * - 0x014
     - ``GOOD_COUNT``
     - RW
     - ``clk_core`` cycles, 32 bits, reset value 256. 0 counts as 1. A write during
       ``RAMP`` applies at once to the count in progress.
   * - 0x018
     - ``SLICE_STATUS``
     - RO
     - bits 7:0 ``sts_ready``, bits 15:8 ``sts_empty``, bits 23:16 ``sts_error`` of
       slices 0 to 7, as seen after the clamps, two cycles old
   * - 0x01C
     - ``SCH_STATUS``
     - RO
     - bit 0 waiting for the echo of the reset marker, two cycles old
   * - 0x100 + 4 d
     - ``CREDITS[d]``
     - RO
     - bits 11:0 credits of d

Power sequence
--------------

The sequencer works in the core domain and drives the reset, clock gate, isolation and
ingress gate of slices 4 to 7 as one group, and ``pwr_sw_en``. Each of these follows
the sequencer's step by two cycles, through a stage at the die's centre and registered
copies beside its loads (``pwr_sw_en`` through two flops at the west end), so the order
of the steps holds at the pins. ``pwr_sw_good`` is used only through its
synchronizer. ``PWR_CTRL`` bit 0 is the target. The sequencer acts on
it in the states ``OFF`` and ``ON``, and a change during a sequence is acted on when the
sequence ends. The sequencer writes the bit itself when a sequence fails, so the
register always shows where it is heading.

.. list-table:: Sequencer states (``PWR_STATUS`` bits 3:0)
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - State
     - Slices 4 to 7
   * - 0
     - ``OFF``
     - Isolated, reset, clock stopped, ``pwr_sw_en`` 0
   * - 1
     - ``WAIT_LOW``
     - As ``OFF``, until the synchronized power good has been seen low since
       ``pwr_sw_en`` fell
   * - 2
     - ``RAMP``
     - ``pwr_sw_en`` 1, until power good has been high ``GOOD_COUNT`` cycles in a row
   * - 3
     - ``RESET``
     - Clock running, reset held for 16 cycles
   * - 4
     - ``INIT``
     - Reset released, isolated, until all four ``sts_ready`` are 1 as seen through the
       top's status stages
   * - 5
     - ``ON``
     - Isolation and ingress gate released, normal operation
   * - 6
     - ``DRAIN``
     - Ingress gate closed, grants continue, until empty, for at least six cycles
   * - 7
     - ``STOP``
     - Isolate, stop the clock, assert reset, then drop ``pwr_sw_en``, one step a cycle

Power-down (``ON`` with target off) closes the ingress gate and enters ``DRAIN``. The
slices are drained when each of them shows ``sts_empty`` = 1 in a cycle x and the top
sends it no grant in cycles x to x + 2. The gates close two cycles after the step, so a
transfer can still be taken in the first two cycles of ``DRAIN``, and the sequencer sees
``sts_empty`` three cycles late, so it makes this check from the sixth cycle of
``DRAIN`` on. The top then clears their request bits and goes through ``STOP`` to ``OFF``. If they are not drained within ``DRAIN_TIMEOUT`` cycles of
closing the gate, the sequencer reopens it, returns to ``ON``, writes 0 to the target
and sets ``ERROR`` bit 2.

Power-up (``OFF`` with target on) goes through ``WAIT_LOW``, which it passes at once if
power good was already seen low, so a power good level left from before cannot start
the count. After a core reset the synchronizer must fill first, so power good counts as
low only from the second edge after the internal core reset ends. In ``RAMP`` a low power good restarts the count. ``WAIT_LOW`` and ``RAMP``
together are limited to 2\ :sup:`20` cycles (1.17 ms). On the time-out the sequencer
drops ``pwr_sw_en``, returns to ``OFF``, writes 1 to the target and sets ``ERROR`` bit
3. ``INIT`` sees the four ``sts_ready`` through clamps of their own that open with the
reset, since the other outputs are still clamped.

In ``RESET``, ``INIT``, ``ON``, ``DRAIN`` and the steps of ``STOP`` before
``pwr_sw_en`` falls, a ``pwr_sw_good`` that is low at the pin from cycle f on is taken
as a supply failure, and the sequencer steps in cycle f + 3. The slices are isolated,
their reset is asserted, ``pwr_sw_en`` falls, their request bits are cleared, their
ungranted credits are cancelled (`Credits`_), the target becomes 1, ``ERROR`` bit 1 is
set and the state becomes ``OFF``. The last egress of slices 4 to 7 can come in cycle
f + 4, and the clamps, the closed ingress gates and the low ``pwr_sw_en`` show at the
pins from cycle f + 5. Cells held by slices 4 to 7 are lost, and grants already sent to
them give no egress. Grants still on their way to them when their clamps close are
dropped there and have spent their credits.

Isolation holds every output of slices 4 to 7 at 0 at the top. Their inputs from the
top are driven to 0 while they are isolated. In test mode the sequencer's flops hold
their value.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Resets the grant distribution, request bits, credits and debts, the scheduler
       link, the core side of the configuration bridge, the sequencer and, through it,
       every slice. Outside test mode ``pwr_sw_en`` falls. Cells held are lost. The top
       registers, which are in the control domain, keep their values. After the release
       the reset marker is sent and every ingress gate stays closed until its echo.
       Slices 0 to 3 leave reset within 20 cycles after ``rst_core_n`` rises and
       initialize, and slices 4 to 7 are powered up if ``PWR_CTRL`` bit 0 is 0. An AXI
       access to a slice taken while ``rst_core_n`` is low gets SLVERR. A slice access
       in progress when the core reset takes effect ends OKAY with the slice's answer if
       the AXI slave sampled that answer at or before that ``clk_core`` edge, and with
       SLVERR otherwise.

       In test mode a core reset holds every slice in reset, and it leaves the
       sequencer and ``pwr_sw_en`` as they are, until ``test_mode`` falls.
   * - ``rst_ctrl_n`` alone
     - Resets the AXI slave and the top registers to their reset values. Traffic,
       credits and the slices carry on. A slice access in progress completes in the
       slice and its result is dropped, whichever cycle after the handshake the reset
       comes in. No AXI response is given for a transaction that was in progress. A
       transaction offered at an edge at which the internal control reset is asserted is
       not taken, even where ``axi_awready`` or ``axi_arready`` was 1 at that edge. After
       a control reset has cut a slice access, the slave takes nothing until that access
       has completed in the slice. The sequencer's own writes of ``PWR_CTRL`` and the ``ERROR``
       events that meet the control reset are lost. When ``PWR_CTRL`` returns to 0 while
       slices 4 to 7 are off, they are powered up, so after a supply failure during the
       control reset they are powered up again.

No port takes a transfer while the logic behind it is in reset. Every ``ing<i>_ready``
falls with ``rst_core_n``. From the first ``clk_core`` edge of a core reset ``sch_rx`` is
ignored, ``sch_tx_valid`` is 0 and every egress port of every slice is 0, so a cell that
was still to leave is lost. ``rst_ctrl_n`` must be low at one rising edge of
``clk_ctrl`` at least, and every AXI output is 0 from that edge until the internal
control reset ends. A transaction offered in the first cycle after a reset ends is
taken once the internal reset has ended, and the master holds it until then.

Top errors
----------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Event
     - Effect
   * - 0
     - Credit sum above 4,095, or debt above 32,768
     - Credits saturate at 4,095, or the debt at 32,768
   * - 1
     - Power good low in a powered state
     - Slices 4 to 7 off, their cells lost, credits cancelled
   * - 2
     - Drain time-out
     - Power-down refused, slices 4 to 7 stay on
   * - 3
     - Power-up time-out
     - Slices 4 to 7 stay off
   * - 4
     - Cancellation exceeds the credits held
     - The rest is taken from credits still to arrive

Meeting requests at the top
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two slices want one destination in one cycle
     - One gets the grant, chosen by round robin. The other waits.
   * - Credit arrival and grant of one destination in one cycle
     - Both applied in one sum (`Credits`_)
   * - Credit arrival in the cycle of a cancellation
     - The arrival is applied first, since a cancellation waits for a cycle without one.
       Below the bounds of `Credits`_ the result is the same as in the other order: held
       plus arrived less cancelled, with any shortfall owed
   * - AXI write and read to one register
     - The order in which they are taken decides (`AXI4-Lite`_)
   * - Grant-side register read against a grant to that slice
     - The top sends no grant to the slice in the ``cfg_valid`` cycle of the read
   * - ``PWR_CTRL`` write during a power sequence
     - The sequence finishes and the new target is then acted on
   * - AXI write of ``PWR_CTRL`` against the sequencer's own write of the target (drain
       refusal, supply failure, power-up time-out)
     - The order is free. The sequencer heads for the value that the register holds
       afterwards.
   * - Supply failure against a reset of either domain
     - The order is free. ``PWR_CTRL`` afterwards shows where the sequencer heads.
   * - Write of ones to ``ERROR`` and an error event at one edge
     - The bit stays set
   * - Matching echo and credits in one word
     - Both lanes of that word are discarded
