==============
Hand-off views
==============

.. |release| replace:: slice_signoff_5 for ``voq_slice`` and top_route_9 (whole run top_signoff_4) for ``voq_top``

The hand-off holds the views of both levels that chip integration needs, one folder a
level, ``build/handoff/voq_slice`` and ``build/handoff/voq_top``. They are written by
``make handoff`` from the final layouts in ``SLICE_BUILD`` (default ``build/slice``) and
``TOP_BUILD`` (default ``build/top``), which the target reads and never writes. The
target prints every file of both folders with its size and fails when one is missing
or empty. The views are build outputs and are never committed.

The views of this hand-off come from the layouts of |release|, both of commit
``e4a58a5``. Both levels are signed off (SIGNOFF PASS in both runs).

Building
========

.. code-block:: sh

   make slice-final slice-gds top-final top-gds
   make handoff
   make handoff-bad

``make handoff TOP_BUILD=build/top_eco`` takes the top from another layout folder.
``make handoff-bad`` runs the bad cases of the two checks. The views check must fail on
a copy of the top's folder with its fast Liberty view removed and its SPEF emptied, and
the views session of each level must stop on its functional SDC, which drives the
ports.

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
   * - ``voq_slice.sdc``, ``voq_slice_func.sdc``, ``voq_slice_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes. Each mode file sources
       ``voq_slice.sdc`` from its own folder.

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
   * - ``voq_top.sdc``, ``voq_top_func.sdc``, ``voq_top_func_sw_off.sdc``,
       ``voq_top_shift.sdc``
     - Constraints of the three modes. Each mode file sources ``voq_top.sdc`` from its
       own folder.
   * - ``voq_top.upf``
     - Power intent, a copy of ``doc/power.upf``: the always-on and switched domains,
       the supplies and the isolation of every switched output
   * - ``voq_top_bumps.csv``
     - Bump map: net, centre and pad size of each of the 162 bumps, in um

Limitations
===========

The views leave out the following.

* The memories have typical views only, at 0.7 V. Sign-off and every timing view time
  them at each corner with a 10% derate, so the figures through them are estimates, and
  the GDS has no layout for them.
* The kit has one set of extraction rules, which sign-off also uses at every corner. The
  flow therefore writes one SPEF a level, and it serves SS, TT and FF alike. The top's
  clock-tree stage writes an SS and an FF SPEF. They were identical in top_eco_1 and
  have not been compared on top_route_9.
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
* The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``). Once
  ``::clock_tree_built`` is set, it names the register nearest the mean clock arrival as
  the reference of every port budget. Without the helper the budgets must be given
  against such a register by hand (integration notes, Port budgets).
* IR maps and the power figures are not in the folders. The figures are in the
  integration notes (Supplies and bumps, Power), and the maps of the drop at 1.25 times
  full load are in ``runs/`` with the record ir_125_3.
