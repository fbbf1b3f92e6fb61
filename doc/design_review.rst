=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only
the requirements and the plan. Each finding below came with a failing case, and the plan
was changed for it. Rows R1 to R16 are from that review and S1 to S4 from a second review
of the changed plan. Rows D1 to D8 are from the review of the registered stages on the
die-crossing paths (L10), which had only the requirements and the changed plan. Slice bench runs are ``voq_slice_tb +test=NAME`` and top bench runs
``voq_top_tb +test=NAME``. The message and pipeline models are run by ``make model``. A
model named with a seeded fault fails with that value of ``FAULT`` and passes without it,
and the models document gives each trace.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One flow gets grants in cycles 0, 1 and 2. With the link address registered, the
       second grant has no head in G3 and a data macro gets a read and a write on one
       edge.
     - Serious
     - The served head drives the link read address straight from G3, and the bank
       address is registered at the end of G3.
     - Slice ``back_to_back``, the wrapper assertion on a read and a write in one cycle,
       the pipeline model
   * - R2
     - vt = 100, grants A and B to one destination in cycles 0 and 1, flow f1 activated
       between their reads. B stamps f1 at 104 while A moves vt to 140, so vt goes back.
     - Serious
     - G2 stamps against every virtual time that G3 can leave, and G3 takes the one that
       matches its choice.
     - Slice ``back_to_back`` (activations during back-to-back grants), the pipeline
       model with ``FAULT`` 2
   * - R3
     - A flow's only cell is granted while its next cell is linked in the grant's G2
       cycle. The grant declares the last cell and the new cell is never sent.
     - Serious
     - Enqueue writes to the grant copy during the grant's G1 and G2 are forwarded into
       G2 and G3. The lag rule fixes the outcome at the ports.
     - Slice ``last_cell`` (next arrival at every offset around the grant), the pipeline
       model with ``FAULT`` 1 and 5
   * - R4
     - Two cells in a row choose the bank with most free slots, and the second gets the
       slot that the first is taking.
     - Serious
     - The write stage's slot is removed from the bitmaps before the offers are found.
     - Slice ``banks`` (banks drained unevenly, scoreboard fails on a slot held twice),
       the pipeline model with ``FAULT`` 4
   * - R5
     - Cells c1 and c2 of one flow one cycle apart. c2 reads the tail before c1's write,
       and c1 is lost.
     - Serious
     - The link stage's flow, slot and received count are forwarded to the stages
       behind it.
     - Slice ``back_to_back`` (one flow at one cell per cycle) and ``workload``, the
       pipeline model with ``FAULT`` 3
   * - R6
     - ``sts_ready`` of slices 4 to 7 is behind a clamp that is still on, so every
       power-up ends in the time-out.
     - Serious
     - The ``sts_ready`` bits have their own clamps, opened with the slice reset.
     - Top ``power_up``, the four-state clamp simulation
   * - R7
     - With the sequencer's flops on chains 0 to 7, shifting clamps chains 8 to 15 and
       toggles ``pwr_sw_en``.
     - Serious
     - The sequencer's flops hold in test mode, are on no chain, and shift mode sets
       them by case analysis.
     - Scan shift simulation through every chain
   * - R8
     - A cell taken at t is still in the enqueue when the sequencer checks empty and
       isolates at t + 3. A grant sent just before loses its egress the same way.
     - Serious
     - Close the ingress first, wait for empty with nothing in flight, refuse on the
       drain time-out.
     - Top ``power_down`` (a cell offered at each offset around the request) and
       ``refused``
   * - R9
     - The scheduler sends k credits, the core resets, and the credits arrive after the
       reset, so the top stays k grants ahead for good.
     - Serious
     - After a core reset, ``sch_rx`` credits are discarded until the marker's echo.
     - Top ``credit_reset`` (credits on the link across the reset) and ``core_reset``,
       the message model with ``FAULT`` 1
   * - R10
     - A power-good glitch after its first rise lets reset go at low voltage, and a loss
       while running lets unknown request lanes spend credits.
     - Serious
     - Power good must stay high ``GOOD_COUNT`` cycles, and a low in any powered state
       isolates, holds reset, drops the enable, clears the request bits and sets an
       error.
     - Top ``power_up`` (a glitch in the ramp, losses in reset and initialization) and
       ``supply_loss`` (loss while running and while draining)
   * - R11
     - A register read of a grant-side memory takes G1's read port, and ``gnt`` has no
       ready.
     - Minor
     - The top withholds that slice's grant in the cycle of the read.
     - Top ``reads`` (grant-side reads under load), slice ``registers``
   * - R12
     - ``rst_ctrl_n`` reaches the bridge's flops on different edges while a weight write
       crosses to the core.
     - Minor
     - Each domain's reset is released through its synchronizer's last flop, and the
       bridge tolerates a reset of either side.
     - Top ``ctrl_reset`` (during a weight write)
   * - R13
     - Each rail has a bump per 5,000 um2, about 7 mW, so the top needs about 2.2%
       against the 1.6% first planned.
     - Serious
     - Split 2.0% top and 0.4% slice, wide M8 and M9 straps with feed points under every
       bump, an IR run of the top grid on the real bump map before the floorplan
       freezes.
     - The IR run of the first top grid (``runs/top_ir_1.rst``), then sign-off IR at
       both levels
   * - R14
     - The north strip's 4 mA of clamps and buffers has no ``VDD`` bump near it. 165 um
       of M9 drops 1.2 to 2.2%, and an M8 strap from the ends 15%.
     - Serious
     - ``VDD`` sites in the northmost bump row, tied to wide M8 ``VDD`` straps in the
       strip.
     - The top's IR map, with the strip's worst drop stated (``runs/top_ir_1.rst``)
   * - R15
     - 2,368 array flops and 30 memory clock pins clock in every idle cycle, about
       2.9 mW against 10.7 mW at full load (27%).
     - Serious
     - Arrays gated per row by write enable, memory clocks by their enables, the top's
       arrays likewise.
     - The idle power script on the final netlist
   * - R16
     - About 6,400 flops, hold repair on the memory inputs and growth after scan put the
       cells at 4,800 to 5,600 um2, so 270 x 136 um would be above 53%.
     - Minor
     - Outline from about 5,500 um2 of cells, set from the first synthesis.
     - Utilization of the placed slice (``runs/slice_place_1.rst``)
   * - S1
     - Only ``ing<i>_ready`` is gated at the port during power-down. The slice still
       sees ``ing_valid`` with its own ready high and stores the held cell in every
       cycle.
     - Serious
     - One signal gates ``ing<i>_ready`` at the port and ``ing_valid`` into the slice
       in the same cycle, until isolation is released.
     - Top ``power_down`` (cells offered throughout the drain) and ``power_up``
   * - S2
     - Slices 4 to 7 hold k cells of d, reported and not granted, when ``VDD_SW`` fails.
       The scheduler still sends k credits for them, and egress sends k cells it has not
       allowed.
     - Serious
     - Cancel k credits of d, from those held first, the rest from credits still to
       arrive.
     - Top ``supply_loss``, the message model
   * - S3
     - A flow goes idle with finish 0x1000, and vt passes 2\ :sup:`16` and reaches
       0x0F00. A modular comparison takes the old finish as later, the flow is stamped
       outside the 64-bucket window and is served too early.
     - Serious
     - A pending flow is stamped at ``vt + increment`` with no comparison.
     - Slice ``wrap``
   * - S4
     - Power-down then an immediate power-up request, while power good is still high
       from before. The count runs on the old level and reset is released as
       ``VDD_SW`` falls.
     - Serious
     - After ``pwr_sw_en`` falls, power-up starts only once the synchronized power good
       has been seen low.
     - Top ``power_up``, and ``refused`` (power-up asked for while power good is still
       high)

Later findings
==============

The models, the writing of the specification and the first top placement and routing
gave the findings below. They changed the specification and were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An echo of the previous marker is still on ``sch_rx`` when the core resets
       again. It ends the wait, and credits sent before the new marker are counted.
     - Serious
     - The marker and its echo carry a 16-bit number, and only the echo with the number
       of the last marker sent ends the wait. A reset of either domain alone keeps the
       number, so a number is used again only after 65,536 core resets.
     - Top ``credit_reset`` (a late echo of the earlier marker), the message model with
       ``FAULT`` 2
   * - F2
     - The top resends the reset marker while it waits, after arrivals have been
       reported behind the first marker. The resent marker clears their demand, and the
       cells are never granted.
     - Serious
     - Every ingress gate stays closed from the core reset until the matching echo, so
       no arrival is reported between two markers.
     - Top ``credit_reset`` (echo later than 1,024 cycles, marker resent), the message
       model with ``FAULT`` 3
   * - F3
     - A stall in the write stage links its cell late, so a grant sampled two cycles
       after the cell's transfer does not see it, against the lag rule.
     - Serious
     - The write stage never stalls. ``ing_ready`` is computed ahead, with a slot set
       aside for every cell that can still reach the write stage.
     - Slice ``banks`` (full speed near the stall), the pipeline model
   * - F4
     - Credits discarded while the top waits for the echo also pay off a cancellation
       debt, so the debt is paid by credits that were never for those cells.
     - Serious
     - Discarded credits pay no debt. Since every ingress gate is closed while the top
       waits, no debt is due then.
     - The message model's invariant that no cancellation is due while the top
       waits
   * - F5
     - ``VDD_SW`` fails while an arrival of a switched slice is still in the top's
       report pipeline. The word is sent after the loss, the scheduler returns a credit
       for it, and no cancellation covers the lost cell.
     - Serious
     - The cancellation counts every cell taken at the top's port for slices 4 to 7 and
       not granted, arrivals still in the report pipeline included.
     - Top ``supply_loss``, the message model
   * - P1
     - Each slice has its own 80-wire configuration and status bus from the west end.
       The channel's west cut then carries 676 wires on 437 tracks.
     - Serious
     - One set of address, write data and write flag for all slices, and read data
       merged by an OR chain along the channel. The worst cut carries 271 wires.
     - Global routing of the top
   * - P2
     - A ``FLOW_INCREMENT`` read takes the weight memory's read port, which G1 also
       uses, while the top withholds grants only for ``FLOW_GRANT_STATE`` reads.
     - Serious
     - The top withholds the grant for every read from word address 0x100 to 0x2FF.
     - Top ``reads``, slice ``registers``
   * - P3
     - A ``FLOW_ENQ_STATE`` read shares the enqueue copy's read port with a cell that
       arrives in the same cycle.
     - Minor
     - The read waits for a cycle without an ingress transfer, at most 64 cycles, then
       takes one ingress cycle.
     - Slice ``registers`` (a read while a cell is taken in every cycle)
   * - L1
     - The first top placement misses by 2 ns on single-cycle paths across the 1.3 mm
       die. The far slices' request, grant and register-bus paths still miss by 135 to
       347 ps with repeaters, since 1.2 mm of wire costs 0.5 to 0.85 ns against 600 ps
       slice budgets.
     - Serious
     - The slice registers its inner-edge ports at the boundary and gives them 0.9 ns
       outside the slice. Top paths that cross the die are registered at the far end or
       replicated per region.
     - Top placement (``runs/top_place_2.rst``)
   * - L2
     - The first top placement misses by 2,047 ps on the top's own paths across the die
       (reset, sequencer controls, wait flag, arrivals, register bus, credit reads).
       With the scan flops added, the east end overflows at global route and its units
       spill west past slices 3 and 7.
     - Serious
     - Registered copies beside the loads and a reset tree. The east end is sized from
       its units' synthesized area, scan flops included, at 35% of its rows.
     - Top placement and routing (``runs/top_place_2.rst``, ``runs/top_route_2.rst``)
   * - L3
     - In the routed top (``runs/top_route_2.rst``, step 2g), the request lanes of slices
       0, 1, 4 and 5 miss setup into ``u_requests`` by up to 241.0 ps at 272 ends. A
       lane crosses up to 1.15 mm and then passes the destination decode into the
       enables of per-group clock gates, which the tree clocks about 100 ps before the
       registers.
     - Serious
     - Each lane lands in plain flops beside ``u_requests``. The request bits are
       updated from the registered lane a cycle later, and ``any`` and ``deep`` are
       their next value, so the arbiter sees every update in the same cycle as before.
     - Top ``contention`` (a cell of every slice and destination, granted from the
       request bits alone, and every shallow pair granted once with spare credits),
       and every other run. The timing waits for the next routed top.
   * - L4
     - ``clk_ctrl`` clocks the AXI slave and registers at the west end and the credit
       read register alone at the east end. The tree builder moves the divider's gate
       600 um into the channel to balance that branch, and the gate's enable then misses
       by 159.1 ps in the routed top (``runs/top_route_2.rst``, step 2g).
     - Serious
     - The credit read register is on ``clk_core`` and loads only in the cycles in which
       ``ctrl_phase`` is 1, from a copy of it registered at the east end. ``clk_ctrl``
       keeps its loads at the west end. The paths between the register and the AXI
       slave are multicycle paths of one ``clk_ctrl`` period.
     - Top ``reads`` and ``registers`` (``CREDITS`` reads), the load rule's assertion in
       every run and its bad case (``make bench-top-bad``). The timing waits for the
       next routed top.
   * - L5
     - Slices 0 to 3 take a core reset one edge after the top, through the reset copy
       beside them, so their egress can still carry a cell after the first edge of a
       core reset, while the interface says that a core reset acts on that edge. The
       four-state reset check had to sample ``egr0_valid`` to ``egr3_valid`` from the
       second edge.
     - Minor
     - A gate beside the egress ports of slices 0 to 3, whose flop is reset from the
       gates' leaf of the reset tree, holds them at 0 from the first edge, as the
       outer clamps do for slices 4 to 7.
     - The four-state reset check, which samples from the first edge and fails
       there on a netlist without the gates
   * - L6
     - In the slice's first whole sign-off (``runs/slice_signoff_1.rst``) seven
       register-bus inputs miss setup by up to 13.0 ps. With a minimum input delay of 0
       the hold repair pads each with about 80 ps of buffers, out of the 181 ps that the
       inner-edge budget leaves inside the slice.
     - Serious
     - The inner-edge inputs keep 80 ps of minimum delay in every mode, which the top
       guarantees by closing hold at the slice pins against the slice's timing view.
     - Slice sign-off (``runs/slice_signoff_2.rst``, +33.3 ps), flat timing
       (``runs/flat_timing_1.rst``)
   * - L7
     - With the request lanes registered, global route of the top fails at the east end:
       1,553 nets must cross into it over 1,431 tracks. Synthesis names 2,163 cells of
       the request table's next state after the top, and they join no fence.
     - Serious
     - A cell named after the top joins the end whose units are the only named cells
       that it reaches, and the end is sized with it.
     - Top routing (``runs/top_route_3.rst``, steps 3b and 3c)
   * - L8
     - The first whole sign-off of the top fails LVS: slices 4 to 7 are not at their
       places in the GDS. With a relative LEF path the merge made a dummy slice and
       mirrored the north row onto the south row.
     - Serious
     - The merge takes the slice's LEF by its full path.
     - Top sign-off (``runs/top_signoff_1.rst``)
   * - L9
     - The timer times the scan chains' hops in the functional modes, some across the
       die, and a chain end flop stands 620 um from its ``scan_out`` pin behind an
       inverter that placement did not follow (-282 ps).
     - Minor
     - Scan inputs are false paths in the functional modes, where ``scan_en`` is 0, and
       the chain end moves to its pin with the inverter.
     - Top routing (``runs/top_route_3.rst``), scan shift through every chain
       (``runs/top_checks_1.rst``)
   * - L10
     - The far slices' request lanes and grants cross up to 1.15 mm in one cycle. In the
       routed top they miss by up to 301 ps (lanes of slice 4) and 209 ps (its grants):
       the slice's clock to output takes 397 ps and the wire 1.1 ns.
     - Serious
     - Every die-crossing path takes a registered stage in the channel, with the same
       latency for every slice. The request-to-grant loop grows from two to four cycles,
       so a destination is deep from six cells and the recent-grant window covers five
       cycles (plan, Request-to-grant loop). Reviewed before the RTL (D1 to D8).
     - Top ``back_to_back``, ``in_flight``, ``all_pairs`` and ``workload``; the message
       model with window and deep faults; top routing and flat timing
   * - L11
     - The top's gate-level runs fail from random starts: the data memory wrapper's
       assertion on a read and a write in one cycle fires in the first cycles, before
       the top's synchronous copies have put the slices into reset.
     - Minor
     - The assertion holds only while the slice is out of reset, and the copies that
       reset the slices and hold their isolation are cleared by the reset port at once,
       as the reset tree is.
     - Gate-level runs of both levels from three random starts and all ones (sign-off)
   * - L12
     - The top's ``VDD`` drops 2.15% at the north half of the west end, against the top's
       2.0%, where the bump map gives the column's bumps to ``VDD_SW``.
     - Minor
     - A power bump is ``VDD_SW`` only where its pad lies over the north row within its
       ends, so the west end has ``VDD`` bumps of its own (step A of the grid fix in
       top_ir_3). On the grid of step C ``VDD`` drops 1.78% at sign-off (ir_4), worst in
       ``u_slice1``, and 1.01% in the check with ``VDD_SW`` off.
     - Drop check and sign-off's drop (``runs/top_ir_3.rst``), top_signoff_4 (``VDD``
       1.79%, 1.09% with ``VDD_SW`` off)
   * - D1
     - The column answer stages have no reset. A column whose slices never answer keeps
       the read data that its flops held at power-on, and the OR at the centre adds them
       to every other slice's answer (an ``ID`` read returns 0x564F5133 for 0x564F5131).
     - Serious
     - A column passes its read data on only with one of its own ``cfg_done`` bits.
     - Top ``registers`` and ``reads``; the reset check and gate-level runs from random
       starts on the final netlists
   * - D2
     - ``isolate`` from the sequencer to the east end, the echo-wait flag to column 0's
       ingress gates and the sequencer's controls to slice 7's copies still cross 1.1 to
       1.3 mm in one cycle.
     - Serious
     - Each takes a stage at the die's centre. The clamps and the grant stop act from
       s + 2, the clear of the request bits comes in s + 4, the ingress gate opens at
       e + 3 and ``DRAIN`` lasts at least six cycles (interface).
     - Top ``power_down``, ``supply_loss``, ``credit_reset``; top routing
   * - D3
     - The change was counted at about 670 flops, leaving out the window registers, the
       reset branches and the isolation flop (about 800).
     - Minor
     - The plan counts 814 flops and the east end at 2,160 um2. Synthesis adds 684
       registers.
     - Top synthesis (``runs/runs.csv``)
   * - D4
     - The channel cuts leave out the ``CREDITS`` read, ``test_mode``, ``scan_en``, the
       stop and wait flags and the east end's status, so the worst cut is undercounted.
     - Minor
     - The cuts are recounted. The worst, beside the centre stages, is 408 of 432 tracks
       (94%).
     - Top global and detailed routing
   * - D5
     - The AXI bound of 41 ``clk_ctrl`` cycles for a slice access holds only if a
       grant-side read ends within 69 cycles, which the interface does not state.
     - Minor
     - The interface gives ``cfg_done`` of a grant-side read in cycle v + 5 when no
       grant meets its ``cfg_valid``, which the top's withhold ensures.
     - Top ``reads``; slice ``registers``
   * - D6
     - The reset tree's table lists the top registers among the loads of ``west_rst_n``,
       while a core reset alone leaves them unchanged.
     - Minor
     - The table names the core-side loads only.
     - Top ``core_reset`` (registers read back after a core reset)
   * - D7
     - The plan gives 181 ps inside the slice for its inner-edge outputs and, elsewhere,
       397 ps from the slice's clock pin to its lanes.
     - Minor
     - Budgets count from the mean arrival at the slice's registers. The 397 ps counts
       from the clock pin and includes the slice's own tree.
     - Slice sign-off (its port budgets unchanged)
   * - D8
     - The window in which a change of ``sts_ready`` leaves a slice access's outcome free
       is given as "two cycles before the access", which no port shows.
     - Minor
     - The interface counts it in ``clk_ctrl`` cycles from the AXI take.
     - None: the outcome is free inside the window, so no test can judge it
