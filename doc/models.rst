Protocol models
===============

The request, grant and credit exchange and the slice's two pipelines are
checked in Murphi before their RTL is written. ``model/messages.m`` holds the
messages between two slices, the top and the scheduler. ``model/pipeline.m``
holds one slice's enqueue and grant pipelines cycle by cycle, with every
memory and register array that they share. ``make model`` translates each model
with rumur, compiles the verifier with ``-O2 -mcx16`` and runs it on four
threads, with the output in ``build/model/``. It fails on any error and is not
part of CI.

``make model`` runs the message model twice. ``messages`` is the file as it
stands, with one core reset, a repeated marker and a supply loss.
``messages_resets`` is made from it with two core resets and no supply loss, so
that three marker numbers are in use at once. Two core resets together with the
supply loss finished once in 220 s (7,856,842 states), too close to the limit of
five minutes for a run on a loaded machine.

.. table:: Results of ``make model``

   ================ ============================ ========== =========
   Model            Explored                     States     Time
   ================ ============================ ========== =========
   messages         complete                     5,234,604  148 s
   messages_resets  complete                     961,728    28 s
   pipeline         every behaviour to cycle 12  4,833,834  115 s
   ================ ============================ ========== =========

All three report no error. The times were taken on a shared machine under
load. The bounded pipeline run is split between the threads, so its count of
states varies by about 1% from run to run.

Message model
-------------

The model has two slices (slice 1 on the switched supply), two destinations
and two cells, each stored at one slice for one destination. One rule is a
core clock cycle at the slice ports. In it each slice can take a cell and be
granted one destination, and request updates move with their exact timing. A
lane leaves the slice with the count after that cycle's changes and passes three
stages before it reaches the request bits, which are those of the request stage,
the raw lane register and the arbiter's decision two cycles ahead of the grant
reaching the slice. The
two scheduler links are untimed and deliver in order. Credit and arrival words
for different destinations commute, so a link is held as counts between its
markers. Further rules are the scheduler taking a word, the scheduler sending
one credit, the top taking a word, a core reset, a repeat of the marker, loss
of the switched supply and its return. No cell is taken while the top waits for
the echo, since every ingress gate is closed then. The model opens the gates as
soon as the top takes the echo, two cycles earlier than the design.

Markers are numbered by their distance from the current one. The model has one
number for the first marker and one for each core reset of the run, so no number
is used again within a run. In the design the bound on the link's round trip
(interface document, Scheduler link) gives the same, since no number is used
again while its echo can arrive. A core reset fails if a marker or echo with the
number that it takes is still on a link.

.. table:: Timing of the message model, at the slice ports

   ============================================= =============================
   Event                                         Cycle
   ============================================= =============================
   cell transferred                              t
   cell visible to grants                        t + 2 and later
   cell reported on lane 0                       t + 2 (earliest allowed)
   grant sampled                                 g
   grant reflected on lane 1                     g + 2
   lane update of cycle r used by grants         r + 4 and later
   grant allowed without deep                    no grant to that slice and
                                                 destination in g - 5 to g - 1
   deep                                          count of 6 or more
   supply lost, last lane past the clamps        s
   request bits of the switched slice cleared    s + 3, a landing lane wins
   ============================================= =============================

The supply returns only after the clear and once no lane of the switched slice
is in the stages, which the sequencer's power-up, at least 16 cycles of reset
alone, always allows.

A grant that finds no visible cell at its slice is an error, as are a grant
without a credit and a request count below zero. Three invariants cover the
credits:

- the credits held for a destination never exceed the cells stored for it;
- no cancellation is due while the top waits for the echo;
- once the echo has been taken, held credits, credits on ``sch_rx``, the
  scheduler's demand and arrivals on ``sch_tx`` add up to the stored cells plus
  the cancellations still due, for every destination.

Progress is checked by a drain rule that can fire in any state. From then on
no cell arrives, no reset or supply loss happens, both links are flushed in
every cycle, the scheduler turns all demand into credits and the top grants
greedily. Every cell must then be granted within 12 cycles.

The model limits its history to what shows every race once: one core reset
after the reset that starts it (two in ``messages_resets``), one repeat of the
marker and one loss of the switched supply. A reset at the start, while no
cell is stored, reaches every state that a later reset can, so the drain check
is made after the budget is spent as well.

Pipeline model
--------------

The model has two destinations, two flows each, and four slots. The stages
are those of the specification, with their cycles fixed by the lag rule. The
request and grant stages in the channel lie outside the slice and change none
of its port timing, so this model is the same for either loop length.

.. table:: Stages of the pipeline model

   ========= =========== ======================================================
   Pipeline  Cycle       Work
   ========= =========== ======================================================
   enqueue   t           ingress transfer
   enqueue   t + 1       capture, copy A read
   enqueue   t + 2       allocate, one offer a bank
   enqueue   t + 3       write, into a bank other than the one being read
   enqueue   t + 4       link, copy A, copy B, pending head and bits written
   grant     g           grant sampled
   grant     g + 1       G1 read of row d
   grant     g + 2       G2, writes of this cycle forwarded
   grant     g + 3       G3 loop, stamping, search, last-cell decision, link read
   grant     g + 4       G4 write back, data read, slot freed
   grant     g + 6       egress
   ========= =========== ======================================================

Every table of the slice is in the model: the per-bank free bitmaps, cell
data, link, head, the pending head in the weight field, finish, sent, tail and
received in copies A and B, the calendar buckets, virtual time, and the
backlogged and pending bits. The bypasses are exactly these:

- the link stage's flow, slot and received count forwarded into the capture,
  allocate and write stages;
- the write stage's slot removed from the allocator's offers;
- every write of a cycle (G4 of an earlier grant, and the link stage's copy B,
  received count and pending head) forwarded into the rows held in G1 and G2;
- the G3 loop, which takes head, finish, sent and the calendar row from the
  previous grant when the destination repeats, and copy B, received count and
  pending head from G2;
- the link macro read straight from G3, so the next head reaches the next
  grant's G3;
- stamping against the virtual time that G3 sees, which the RTL gets by
  stamping in G2 against every virtual time that G3 can leave.

The last-cell decision in G3 clears the backlogged bit before the link stage
of the same cycle reads it. Pending bits and virtual time are registers read in
G3.

A reference model applies the scheduling rules at the slice port in the cycle
of each grant, with the lag rule. Each cell carries its flow and a sequence
number as data. G3 must choose the reference's flow and the egress cell must
equal the reference's cell. The model also fails on a grant that finds an empty
calendar, a slot taken twice, a freed slot that was free, a cell linked behind
a free slot, a link read of a row written on the same edge, a write into the
bank being read, and copy B's tail and count disagreeing on the last cell.
Whenever both pipelines are empty, every stored slot must lie in exactly one
list, in arrival order, the flags, counts, finishes and virtual times must
match the reference, and ingress must be ready when no cell is stored.

.. table:: Sizes of the pipeline model

   ======================= ====================================================
   Item                    Size
   ======================= ====================================================
   slots                   4, one in each of four banks
   calendar                4 buckets; times are kept modulo 4
   increments              1 and 3 (destination 0), 2 and 2 (destination 1)
   received and sent       modulo 8
   cell data               flow and sequence number modulo 4
   ======================= ====================================================

Four buckets and increments of at most 3 keep every finish within the four
buckets from the virtual time, as 64 buckets and increments of at most 63 do
in the slice. Counters, sequence numbers and times are stored relative to the
flow's sent count, the flow's head cell and the destination's virtual time, so
equal states differing only by an offset are merged.

Decisions
---------

Writing the models required these decisions. The specification takes them
over.

- The link stage runs at t + 4. The last-cell decision counts every cell
  linked before its G3 cycle, so a cell is visible to a grant exactly when it
  is linked by g + 2, and the lag of two cycles requires the link at t + 4.
  The request update for a cell follows at t + 5.
- The write stage never stalls, since a stalled cell would be linked late and
  break the lag rule. ``ing_ready`` is therefore computed ahead: after one slot
  has been set aside for each cell in the capture, allocate and write stages,
  free slots must remain in two banks, or in one bank when no grant was
  sampled in that cycle. The bank read three cycles after a transfer is not
  known when ``ing_ready`` is registered.
- The reset marker and its echo carry a marker number, which every core reset
  steps and no reset of one domain clears. The top ends its wait only on the
  echo with the number of its last marker.
- The scheduler clears its demand at every marker, resent ones included, and
  echoes every marker. Since every ingress gate is closed while the top waits,
  a resent marker finds no demand reported after the first one.
- Credits discarded while the top waits for the echo never reduce a
  cancellation. With the gates closed no cancellation is due then.
- The cancellation on a supply loss counts every cell accepted at the top's
  port for the switched slices and not granted, including cells whose arrival
  word is still in the top's report pipeline, since that word is still sent.
- Copy B's tail is checked against the served head on every grant. The
  received count and the tail must agree on the last cell.
- The switched slices' request bits are cleared in the cycle after the last
  lane that passed their clamps lands, and a lane landing in the cycle of the
  clear wins over it, as for every other slice.

Findings
--------

- A core reset within one echo round trip of the previous one lets the echo
  of the first marker end the wait for the second. The credits sent for cells
  that the second reset removed are then counted, which is the fault that the
  echo rule was meant to remove. The marker number above fixes it, and must
  be wide enough for every marker that can be outstanding.
- A repeat of the marker before the echo returns makes the scheduler clear
  the demand reported after the first marker, so those cells never get
  credits. Closing every ingress gate while the top waits fixes it, and it
  also keeps the discarded credits away from every cancellation.
- The recent-grant window of cycles g - 5 to g - 1 has no margin. With a
  window of four cycles a single cell is granted twice.
- Deep at a count of 6 has no margin either. Five grants can be on their way
  when a grant reaches the slice, and with deep at 5 the sixth grant finds no
  cell. Two cells never reach either threshold, so deep is checked by hand with
  six cells, one destination, neither reset nor supply loss, and 40 cycles for
  the drain, since five cells at one slice below deep leave one every six
  cycles. With deep at 6 that run reached about 20 million states without
  error before it was stopped after 7 minutes, so the passing case is not
  proven complete.
- The clear of the switched slice's request bits must come at s + 3. At s + 2
  the lane of cycle s lands after the clear and wins, so the request bit
  outlives the supply loss, and after the next power-up the slice is granted a
  cell that it no longer holds. That grant spends a credit that a cell at
  another slice was owed.
- An earlier version of this model used each lane update in the cycle after it
  left the slice, one cycle sooner than the grant rule allowed even before the
  request and grant stages, and so gave one cycle and one cell more margin for
  the window and deep than there was.
- The pipelines hold every property with the bypasses listed above and no
  other stall or bypass.

Counterexamples
---------------

Each seeded fault is set by the constant ``FAULT`` (or, for the window, the
clear and the threshold, by the constant itself) in a scratch copy of the
model. Each run stops at the first error, and each trace becomes a testbench
case, except those of ``FAULT`` 3, whose open ingress during the wait no input
of the design can bring about. The traces below were found on one thread, which gives the shortest, in
``messages`` unless the fault column gives other settings. The traces of
``FAULT`` 1 to 3 hold no grant, so they do not depend on the loop length.

.. table:: Counterexamples of the message model

   ================================ =========================================== ===============================
   Fault                            Trace                                       Testbench case
   ================================ =========================================== ===============================
   credits counted at once after a  The top takes the echo. Both slices take a  ``credit_reset``
   reset (``FAULT`` 1)              cell for destination 0, the scheduler sends
                                    one credit, and a core reset removes the
                                    cells. The credit is counted, so the top
                                    holds one credit and no cell (7 steps).
   marker and echo without a        Marker 0 is resent, and the scheduler       ``marker_core_resets``
   number (``FAULT`` 2)             echoes both copies. The top takes the first
                                    echo, both slices take a cell for
                                    destination 0, and a core reset sends
                                    marker 1. The echo of the resent marker 0
                                    ends the wait while the arrival words of
                                    the removed cells are still ahead of
                                    marker 1 (7 steps).
   ingress open while the top       Both slices take a cell for destination 0   none
   waits (``FAULT`` 3, no supply    while the top waits, and the marker is
   loss)                            repeated. The scheduler clears the cells'
                                    demand at the resent marker, so they never
                                    get credits (3 steps).
   ingress open while the top       Both slices take a cell for destination 0   none
   waits (``FAULT`` 3)              while the top waits, and slice 1 loses its
                                    supply. A cancellation is due while the
                                    top still discards credits (2 steps).
   window of four cycles            Slice 0 takes a cell for destination 0 in   ``top_grant_window``
                                    cycle 0 and slice 1 one in cycle 5, so two
                                    credits are held. Slice 0 is granted
                                    destination 0 in cycle 6 and again in
                                    cycle 11, before lane 1 of the first grant
                                    (cycle 8) is used in cycle 12. The second
                                    grant finds no cell (15 steps).
   deep at 5, six cells,            Slice 0 takes five cells for destination 0  ``top_deep_threshold``
   one destination                  in cycles 0 to 4 and slice 1 one in
                                    cycle 0. Slice 0 is granted destination 0
                                    in cycle 9, and in cycles 10 to 14 on the
                                    deep bit of its cycle 6 lane (five cells).
                                    The sixth grant finds no cell (18 steps).
   clear of the request bits at     Slice 1 takes a cell for destination 1 in   ``top_supply_loss_lane_in_flight``
   s + 2 (``CLEAR_AFTER`` 2)        cycle 0, reported on lane 0 in cycle 2,
                                    and loses its supply with that lane as the
                                    last past the clamps (s = 2). Slice 0 takes
                                    a cell for destination 1 in cycle 3, whose
                                    credit is not cancelled. The lane lands
                                    after the clear, and once the supply is
                                    back (cycle 6 in the model) slice 1 is
                                    granted destination 1 and finds no cell
                                    (12 steps).
   ================================ =========================================== ===============================

Every trace but those of ``FAULT`` 3 starts with the top taking the echo of the
first marker, since no cell is taken before. No seeded fault is left for
discarded credits that pay a debt. While the top waits no cell is stored, so no
cancellation is due, and the second trace of ``FAULT`` 3 shows what the closed
gates prevent.

In the testbench the supply loss case must move the cell's arrival over the
cycles s - 3 to s, since the testbench sets the cycle of the power good edge and
not that of the isolation. A pass shows no grant to the slice after power-up,
``ERROR`` bit 0 at 0 and the cell at slice 0 sent.

.. table:: Counterexamples of the pipeline model

   ================================ =========================================== ================================
   Fault                            Trace                                       Testbench case
   ================================ =========================================== ================================
   no copy B forwarding into G2     Flow 0 takes cells in cycles 0 and 2, and   ``slice_last_cell_offsets``
   (``FAULT`` 1)                    destination 0 is granted in cycles 2, 3
                                    and 4. The first grant's G3 (cycle 5)
                                    reads the received count from before the
                                    cell's link write in cycle 4, takes the
                                    cell as not the last and reads a link that
                                    was never written.
   stamping with the virtual time   Flows 2 and 3 take cells in cycles 1 to 3   ``slice_activation_back_to_back``
   seen in G2 (``FAULT`` 2)         and destination 1 is granted in cycles 4,
                                    5 and 6. Flow 2 goes idle at the first
                                    grant and its next cell makes it pending
                                    for the second, which stamps it against
                                    virtual time 0 instead of 2 and serves
                                    flow 2 ahead of flow 3 (cycle 8).
   no forwarding of the link stage  Flow 0 takes cells in cycles 0 and 2. The   ``slice_one_flow_every_cycle``
   into the enqueue (``FAULT`` 3)   second reads copy A before the first is
                                    linked in cycle 4, so its link stage
                                    finds the flow backlogged with no tail
                                    (cycle 6).
   allocator offers the write       Cells arrive in cycles 0 and 1. The second  ``slice_uneven_banks``
   stage's slot (``FAULT`` 4)       is offered the slot that the first writes
                                    in cycle 3 and takes it again in cycle 4.
   no forwarding of the pending     Flow 0 takes a cell in cycle 0 and          ``slice_activation_before_grant``
   head into G2 (``FAULT`` 5)       destination 0 is granted in cycle 2. The
                                    grant's G3 sees the pending bit without
                                    its pending head (cycle 5).
   ================================ =========================================== ================================

Limits
------

The message model leaves out the order of cells within a destination, which
the pipeline model checks, and the egress latency. It moves one credit a word,
holds the scheduler's behaviour to the rules above, and includes no loss of a
word on either link, no reset of the scheduler itself, no orderly power-down of
the switched slices and its drain check, and no register reads, so the
withhold of grants for a grant-side read is not modelled. Lane 0 reports at
t + 2, the earliest time allowed, which gives the top the most recent counts.
Credits can be spent in the cycle after the top takes them rather than four
cycles later, which allows more grants than the top makes. Grants on their way
when the supply is lost are not modelled, since such a grant spends its credit
and its cell is lost, which balances as the cancellation of that cell does.
``messages_resets`` has no supply loss, and the run with six cells has
neither a reset nor a supply loss.

The pipeline model's full state space did not finish within six minutes
(more than 11 million states), so ``make model`` explores every behaviour in
the first 12 cycles after reset. Each seeded fault above shows within 9
cycles. The model leaves out initialization after reset, register reads of the
flow memories and the grant that the top withholds for them, weight writes, and
the request updates, which the message model covers. With one slot a bank the
write stage's preference for the bank with most free slots reduces to the
lowest free bank.
