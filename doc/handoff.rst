==============
Hand-off views
==============

.. |release| replace:: slice_route_13 (run slice_signoff_12) for ``voq_slice`` and top_route_15 (run top_signoff_12) for ``voq_top``

The hand-off holds the views of both levels that chip integration needs, one folder a
level, ``build/handoff/voq_slice`` and ``build/handoff/voq_top``. They are written by
``make handoff`` from the final layouts in ``SLICE_BUILD`` (default ``build/slice``) and
``TOP_BUILD`` (default ``build/top``), which the target reads and never writes. The IR
maps, drop reports and power tables are taken from the power and drop results in
``POWER_BUILD`` (default ``build/power``). The target prints every file of both folders
with its size and fails when one is missing or empty. The views are build outputs and
are never committed.

The views of this hand-off come from the layouts of |release|, both of commit
``c50e15a``. ``make handoff`` wrote them, and its bad cases failed as they must, at the
end of that commit's clean ``make signoff``.

Building
========

.. code-block:: sh

   make slice-final slice-gds top-final top-gds
   make buffer-power slice-ir-125 top-ir-125
   make handoff
   make handoff-bad

``make handoff`` first checks that both layouts and every power and drop result are
there, and stops with the name of each missing file before it writes any view.
``POWER_RUN`` names the run of the power results in every row of the power tables
(default the folder ``POWER_BUILD``). ``make handoff TOP_BUILD=build/top_eco`` takes the top from
another layout folder. After the views, the target runs ``make handoff-sdc-check``
(Stand-alone SDC) and the manifest.

``make handoff-bad`` runs the bad cases, each of which must fail:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input
   * - Manifest
     - A copy of the top's folder without ``voq_top_FF.lib`` and
       ``voq_top_ir_vss.png``, with ``voq_top.spef`` and ``voq_top_power.csv`` empty.
       The manifest must name each of the four.
   * - Power and drop results
     - The results without the top's ``VSS`` map, which must be named
   * - Power table
     - A power report cut after its full-load rows, from which no table may be written
   * - Views session of each level
     - The functional SDC, which drives the ports
   * - Hand-off SDC (``make handoff-sdc-check-bad``)
     - ``voq_top_func_SS.sdc`` with the output budget of ``sch_tx_valid`` at 540 ps in
       place of 550 ps (``tests/cases/handoff_sdc_budget_edit.sed``), which must differ
       at that port

Corners
=======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Conditions
     - Used for
   * - SS
     - 0.63 V, 100 C
     - Setup. The LEF abstracts are written in its session.
   * - TT
     - 0.70 V, 25 C
     - Typical timing
   * - FF
     - 0.77 V, 0 C
     - Hold

Both levels read the same issues of the kit's cell libraries as sign-off, at every
corner.

voq_slice
=========

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``voq_slice.gds``
     - Routed slice with the kit's cell layouts merged in. The 19 memories are empty
       cells, because the kit ships no layout for them.
   * - ``voq_slice.lef``
     - Abstract of the slice, 311.472 x 118.8 um. Signal pins are on M5 along the outer
       (south) and inner (north) edges, ``VDD`` and ``VSS`` on M6. M1 to M6 are
       blocked over the whole outline.
   * - ``voq_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views of the ``func`` mode, one a corner, each written in a session with
       that corner alone, from ``constraints/voq_slice_views.sdc`` (no driving cell) on
       a fresh extraction of the final layout
   * - ``voq_slice.v``
     - Final netlist with the scan chains stitched, without fill, tap and decap cells
   * - ``voq_slice.spef``
     - Parasitics of the final layout as the flow extracted them
   * - ``voq_slice_func_SS.sdc`` and the others of ``func`` and ``shift`` at SS, TT and FF
     - Constraints of each mode at each corner, one file each, which need nothing
       else (Stand-alone SDC)
   * - ``voq_slice_ir_vdd.png``, ``voq_slice_ir_vss.png``
     - Static drop of ``VDD`` and ``VSS`` in the slice at 1.25 times full load, fed where
       the top's M7 straps cross the slice's pins, with the activity of the slice that
       drew most at full load. The colour runs from blue at no drop through green and
       yellow to red at the slice's share of 0.5% (3.15 mV), and magenta marks a drop
       above it.
   * - ``voq_slice_ir.rpt``
     - Worst drop of each rail in that analysis, in mV and in percent, with the
       instance and place where it occurs
   * - ``voq_slice_power.csv``
     - Power of each slice instance at full load and at idle, with its rail, standard
       cells and memories apart (Power tables)

The slice has no UPF of its own. It has one supply pair, ``VDD`` and ``VSS``, and no
isolation, level shifter or retention inside. The top's UPF puts ``u_slice0`` to
``u_slice3`` on ``VDD`` and ``u_slice4`` to ``u_slice7`` on ``VDD_SW``, and clamps the
outputs of the switched slices in the top. Every slice output idles at 0, which the
clamps rely on.

voq_top
=======

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``voq_top.gds``
     - Routed top with the slice's GDS and the kit's cell layouts merged in. The
       memories inside the slices are empty cells.
   * - ``voq_top.lef``
     - Abstract for chip integration, written from the final database, 1,323.088 x
       268.92 um. Signal pins are on M5 on the north and south edges and on M4 on the
       east and west edges. ``VDD``, ``VDD_SW`` and ``VSS`` are pins on the M9 straps
       under their bump pads. M1 to M9 are blocked over the whole outline.
   * - ``voq_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing abstracts of the ``func`` mode for chip integration, one a corner, each
       written in a session with that corner alone, from
       ``constraints/voq_top_views.sdc`` (no driving cell), on the SPEF below and the
       slice's view of the same corner
   * - ``voq_top.v``
     - Final netlist, with the slices as instances of ``voq_slice`` and the scan chains
       stitched, without fill, tap and decap cells
   * - ``voq_top.spef``
     - Parasitics of the top's own nets in the final layout, as the flow extracted them.
       The slices' nets are in ``voq_slice.spef``.
   * - ``voq_top_func_SS.sdc`` and the others of ``func``, ``func_sw_off`` and ``shift``
       at SS, TT and FF
     - Constraints of each mode at each corner, one file each, which need nothing
       else (Stand-alone SDC)
   * - ``voq_top.upf``
     - Power intent, a copy of ``doc/power.upf``: the always-on and switched domains,
       the supplies and the isolation of every switched output
   * - ``voq_top_power.csv``
     - Power of the block at full load and at idle, by rail, standard cells and
       memories apart (Power tables)
   * - ``voq_top_bumps.csv``
     - Bump map: net, centre and pad size of each of the 162 bumps, in um
   * - ``voq_top_ir_vdd.png``, ``voq_top_ir_vdd_sw.png``, ``voq_top_ir_vss.png``
     - Static drop of each rail at the top at 1.25 times full load with every slice on,
       each slice drawn as one load over its outline and the rail's bumps outlined in
       white. The colour runs from blue at no drop through green and yellow to red at
       the top's share of 2.5% (15.75 mV), and magenta marks a drop above it.
   * - ``voq_top_ir_vdd_sw_off.png``
     - The same for ``VDD`` in the ``func_sw_off`` mode, with slices 4 to 7 off and their
       clamps held
   * - ``voq_top_ir_func.rpt``, ``voq_top_ir_func_sw_off.rpt``
     - Worst drop of each rail in those analyses, in mV and in percent, with the bumps
       of the rail, the instance and place of the worst drop and the worst drop in the
       north strip

Power tables
============

``scripts/handoff_power.py`` writes both tables from the whole buffer's power report
and its table by part (``make buffer-power``), and fails unless both hold every window
and rail and agree to 0.01 mW. Full load is the steady window of the top's workload at
8 cells in and out per cycle, and idle is its idle window with every slice on. Both are
taken at SS in the ``func`` mode on the final netlists and parasitics of both levels.
Each table names its run and corner in every row. The memories have typical views only,
so every figure is an estimate.

.. list-table:: ``voq_top_power.csv``
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``window``
     - ``full_load`` or ``idle``
   * - ``rail``
     - ``VDD`` (the top and slices 0 to 3), ``VDD_SW`` (slices 4 to 7) or ``both``
   * - ``cells_mw``, ``memories_mw``, ``total_mw``
     - Standard cells, memories and their sum, in mW
   * - ``corner``, ``run``
     - Corner of the analysis and the run that made it

``voq_slice_power.csv`` has the same columns with ``instance`` (``u_slice0`` to
``u_slice7``) after ``window``. The top's own cells are in ``voq_top_power.csv`` only.

Stand-alone SDC
===============

The project's constraints take each port budget from the sign-off command's helper.
Once ``::clock_tree_built`` is set, the helper names the register nearest the mean clock
arrival, and the budget is given against that register's clock pin by
``-reference_pin``. The hand-off SDC files carry the result instead, so a timer without
the helper reads the same budgets.

``scripts/handoff_sdc.tcl`` writes each file in a session of its own, one a mode and
corner as sign-off times them, on the final database and SPEF of the level. It reads the
project's SDC of the mode with the helper and writes that file with the common file
(``voq_slice.sdc`` or ``voq_top.sdc``) put in place of its ``source`` line. The helper's
``source`` line becomes ``set_propagated_clock [all_clocks]``, as the helper propagates
every clock behind the tree, and each ``at_mean_arrival`` call becomes the ``-clock`` and
``-reference_pin`` words that it returned in that session, with the mean arrival in a
comment above. The script fails if a helper call is left or a reference register cannot
be found again by its name. Everything else is the project's SDC unchanged, comments
included.

One file is written for each corner because the register nearest the mean is not the
same at each corner. On the layouts of release 1.0.1 (slice_route_12, top_route_11) the
helper named these; the hand-off of |release| writes its own, which had not been read
when this was written:

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 52 16

   * - Level
     - Clock
     - Corner
     - Reference register
     - Mean arrival
   * - Slice
     - ``clk_core``
     - SS
     - ``u_enqueue.capture_data[470]$_DFF_P_``
     - 279.892 ps
   * - Slice
     - ``clk_core``
     - TT
     - ``u_flow_bits.g_group[7].pending_value[14]$_SDFF_PP0_``
     - 195.248 ps
   * - Slice
     - ``clk_core``
     - FF
     - ``u_grant_write.egr_data[319]$_SDFF_PP0_``
     - 147.972 ps
   * - Top
     - ``clk_core``
     - SS
     - ``u_credits.g_destination[20].owed_value[0]$_SDFF_PP0_``
     - 889.691 ps
   * - Top
     - ``clk_ctrl``
     - SS
     - ``u_registers.drain_timeout[24]$_SDFFE_PP0P_``
     - 897.604 ps
   * - Top
     - ``clk_core``
     - TT
     - ``g_column[3].u_answer_column.stage[33]$_DFF_P_``
     - 690.364 ps
   * - Top
     - ``clk_ctrl``
     - TT
     - ``u_axi.data[30]$_SDFFE_PP0P_``
     - 698.117 ps
   * - Top
     - ``clk_core``
     - FF
     - ``u_requests.g_slice[4].g_group[1].none_bits[1]$_SDFF_PP1_``
     - 565.889 ps
   * - Top
     - ``clk_ctrl``
     - FF
     - ``u_registers.drain_timeout[2]$_SDFFE_PP0P_``
     - 572.805 ps

The modes of a level name the same registers. The top's registers are its own, since
the helper leaves the slices out as macros.

``make handoff-sdc-check`` times chosen ports of each level at SS in the ``func`` mode
twice in the router's timer, once with the project's SDC and the helper and once with
the hand-off SDC, which must not load the helper. It prints the required and arrival
time of the worst setup and hold path through each port and fails when one differs by
more than 0.1 ps or cannot be read from the report. The input budgets show in the
arrival time and the output budgets in the required time. On the layouts of this
hand-off every figure was the same to 0.001 ps. The setup figures were:

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 16 17 17

   * - Level
     - Port
     - Clock
     - Budget
     - Required
     - Arrival
   * - Slice
     - ``ing_valid`` (input)
     - ``clk_core``
     - 510 ps
     - 1,059.380 ps
     - 876.977 ps
   * - Slice
     - ``egr_valid`` (output)
     - ``clk_core``
     - 560 ps
     - 772.078 ps
     - 528.409 ps
   * - Top
     - ``sch_rx_valid`` (input)
     - ``clk_core``
     - 550 ps
     - 1,867.797 ps
     - 1,825.799 ps
   * - Top
     - ``sch_tx_valid`` (output)
     - ``clk_core``
     - 550 ps
     - 1,414.823 ps
     - 1,080.407 ps
   * - Top
     - ``axi_awvalid`` (input)
     - ``clk_ctrl``
     - 1,000 ps
     - 2,989.797 ps
     - 2,577.490 ps
   * - Top
     - ``axi_rvalid`` (output)
     - ``clk_ctrl``
     - 1,000 ps
     - 2,126.770 ps
     - 1,225.481 ps

With the budget of ``sch_tx_valid`` at 540 ps in the hand-off file, its required time
read 1,424.823 ps against 1,414.823 ps and the check failed, as it must.

Limitations
===========

The views leave out the following.

* The memories have typical views only, at 0.7 V. Sign-off and every timing view time
  them at each corner with a 10% derate, so the figures through them are estimates, and
  the GDS has no layout for them.
* The kit has one set of extraction rules, which sign-off also uses at every corner. The
  flow therefore writes one SPEF a level, and it serves SS, TT and FF alike. The top's
  clock-tree stage writes an SS and an FF SPEF. They were identical in top_eco_1 and
  have not been compared on top_route_11.
* The Liberty views cover the ``func`` mode only. ``func_sw_off`` and ``shift`` are given
  by their SDC alone.
* The Liberty views hold no power data.
* The view writer leaves out exceptions that end on inner pins or cells. In the top's
  views, ``rst_core_n``, ``rst_ctrl_n`` and ``pwr_sw_good`` therefore carry single-cycle
  setup arcs to ``clk_core`` in place of their bounds to the synchronizers and the reset
  tree, and ``scan_in`` carries arcs into the scan inputs that the functional modes do
  not time. These arcs are tighter than the SDC.
* The top's views have ``clk_core`` as their only clock. The AXI4-Lite arcs, which the
  SDC times on ``clk_ctrl``, are given against ``clk_core`` edges (see the integration
  notes, Views).
* The LEF abstracts carry no antenna data.
* The hand-off SDC names registers of the final netlists, so it holds for the layouts
  it was written on. ``make handoff`` writes it again for every new layout.
* Only the ports above were compared between the two SDCs, at SS in the ``func`` mode.
  The other modes and corners use the same text with their own reference registers.
* The reference registers are those that the helper names in the router's timer.
  OpenROAD's timer, which sign-off uses, read on the DEF of release 1.0's layouts
  (top_route_9) at SS, had
  the helper name other registers for ``clk_core`` (``u_registers.sts_error$_SDFF_PP0_``
  in the slice, ``u_arbiter.history_dest[26]$_SDFF_PP0_`` at the top) and the same one
  for ``clk_ctrl``. In that timer the required time at ``egr_valid`` read 807.638 ps
  from the project's SDC and 813.049 ps from the hand-off SDC, and at ``sch_tx_valid``
  1,474.597 ps and 1,474.767 ps.
