Top IR drop, third run
======================

The top's static drop was judged on routed tops by sign-off's ir check
(``signoff run CONFIG --only ir``, with a copy of ``signoff/voq_top.toml``
whose ``def`` names the DEF), and by the project's check (``make top-ir`` on
the placed top, ``make top-ir-sw-off`` on the routed one). Sign-off can't
judge a placed top: its extraction stops with ``extraction found no routed
net``. Each grid was therefore routed with ``make top-final`` from the RTL of
commit 13dcc5b on the signed-off slice.

Each slice now counts at the top with 56.14 mW, set as ``macro_mw.voq_slice``
in ``signoff/voq_top.toml``: its memories at the specification's 45 mW and its
cells at 11.14 mW, the slice's recorded sign-off (slice_signoff_2: 106.96 mW
at SS on the workload, 95.83 mW of it the memories' Liberty power). Sign-off
confirms it::

  "u_slice0" "0.05614"            (ir/VDD.tcl, the load of each slice in watts)

The project's check reads the same key from the configuration, and now takes
sign-off's 0.4 ohm a square for M8 and M9 instead of the extraction rules'
0.336 and 0.356.

Before
------

On the routed top of top_route_3 with the new slice power (run ir_1)::

  fail drop/VDD: 2.5676 % (at most 2), 16.2 mV at hold34319 (133.893, 260.01)
  fail drop/VDD_SW: 2.5903 % (at most 2), 16.3 mV at u_slice7 (1137.24, 199.983)
  fail drop/VSS: 2.7352 % (at most 2), 17.2 mV at u_slice7 (1137.24, 199.017)

and the project's check, with ``VDD_SW`` off::

  ir: VDD drops 2.30% in func_sw_off, above 2.0%     (clkbuf_leaf_22_clk_core, 5.5, 161.2)

The map is ``runs/top_ir_3_before.png``, from sign-off's voltages: ``VDD``,
``VDD_SW`` and ``VSS`` from top to bottom, from no drop (blue) to 12.6 mV
(red), magenta above it, with the rail's bumps outlined.

Cause
-----

Three places miss. The north strip's ``VDD`` came only from the three bumps
at the gaps between switched slices, so its cells between the west end and
the first feed (x = 357 um) dropped 16.2 mV. The north half of the west end
had its nearest ``VDD`` bump over the channel, 52 um east, and drops 14.5 mV
in the project's check. The slices themselves drop 6.6 to 16.3 mV.

Sign-off loads a slice at its pins where they cross the slice's centre line,
and its figure follows the grid near that line. A slice's ``VDD`` and ``VSS``
pins are 0.288 um M6 straps, so the run along a pin to the nearest M7 strap
counts. In step A below, a third of the resistive loss on ``VDD_SW`` was in
the slices' M6 pins and two fifths in the M8 straps that carry the current
sideways to the bump columns. On the old grid, slice 2's centre line had an M7
strap 0.05 um away and a ``VDD`` bump 17 um away and read 6.6 mV, while slice
3 read 14.0 mV.

Fix
---

``flow/top/pdn.tcl`` changes the bump map and the straps in three steps,
each routed and judged by sign-off.

A. The bump grid is centred on the die in x as well as y, so that 27 columns
   by 6 rows fit: the outer columns stand over the ends and the outer rows
   over the strips. A power bump is ``VDD_SW`` where its pad lies over the
   north row within its ends, which gives the west end, the east end and the
   north strip ``VDD`` bumps of their own (56 ``VDD``, 25 ``VDD_SW``, 81
   ``VSS``). M8 and M9 straps grow from 1.6 to 2 um, with the 1 um spacing of
   wide metal, and M7 goes from one pair of straps every 10.8 um to every
   5.4 um.
B. The second M7 pair stays only over the slice rows, where it crosses the
   slices' pins; the channel, strips and ends keep that half of M7 for
   signals.
C. ``VDD_SW`` had 25 bumps for 225 mW and ``VDD`` 56 for 239 mW. The outer
   row's pads over the north strip now feed the north row from its edge,
   except the pad nearest each gap between switched slices, which stays
   ``VDD`` for the strip (46 ``VDD``, 35 ``VDD_SW``, 81 ``VSS``).

Results
-------

Sign-off's drop, routed, each slice at 56.14 mW; the project's check on the
placed top (both rails) and on the routed one (``VDD`` with ``VDD_SW`` off).

=============================  ========  ========  ========  ========
Figure                         ir_1      Step A    Step B    Step C
=============================  ========  ========  ========  ========
Sign-off ``VDD``               2.57%     1.78%     1.78%     1.78%
Sign-off ``VDD_SW``            2.59%     2.11%     2.11%     1.95%
Sign-off ``VSS``               2.74%     1.97%     1.98%     1.98%
Check, placed, ``VDD``         1.91%     1.00%     0.84%     0.84%
Check, placed, ``VDD_SW``      1.77%     1.63%     1.63%     1.00%
Check, routed, ``VDD_SW`` off  2.30%                         1.01%
Bumps, VDD/VDD_SW/VSS          43/22/65  56/25/81  56/25/81  46/35/81
=============================  ========  ========  ========  ========

The recorded sign-off (top_signoff_1) read 4.23%, 4.94% and 5.20% on the same
grid as ir_1 with each slice at 107 mW.

Sign-off on the last grid (run ir_4)::

  PASS  ir           3 of 3 items passed, 1792 s
  drop/VDD: 1.7843 % (at most 2), 11.2 mV at u_slice1 (490.968, 67.857)
  drop/VDD_SW: 1.9511 % (at most 2), 12.3 mV at u_slice5 (490.968, 199.983)
  drop/VSS: 1.9759 % (at most 2), 12.4 mV at u_slice7 (1137.24, 199.017)

and the project's check on the routed top::

  ir: VDD drops 1.01% in func_sw_off, within 2.0%     (clkbuf_leaf_16_clk_core, 1306.3, 166.6)

Both rails and ``VSS`` now meet the top's 2.0%, but ``VDD_SW`` and ``VSS``
only by 0.3 and 0.2 mV. The slices whose centre lines fall far from an M7 strap and
a bump (slices 1, 3, 5 and 7) set every figure, while slices 2 and 6 read 3.6
and 4.6 mV.

The maps of the last grid are ``runs/top_ir_3_func.png`` (sign-off's
``VDD``, ``VDD_SW`` and ``VSS``) and ``runs/top_ir_3_func_sw_off.png`` (the
project's check, ``VDD`` with ``VDD_SW`` off).

Routing and timing
------------------

Every grid routed with no router violation. The flow's own report on the
final database moved as below, and step B read -318.7 ps. The worst paths are
the chain ends of slice 7 into ``u_scan_end`` and the AXI address into the
credit read, as before. Whether the grid or the new placement costs the 70 ps
was not found.

=========================  ============  ============  ============
Final report               top_route_3   Step A        Step C
=========================  ============  ============  ============
Setup WNS, SS              -246.7 ps     -350.5 ps     -319.2 ps
Setup TNS, SS              -124.1 ns     -199.1 ns     -163.3 ns
Hold WNS                   +8.3 ps       -18.8 ps      +9.0 ps
=========================  ============  ============  ============

Unchecked
---------

The cell figure is the average over the whole workload run, idle window
included. The steady window of the same layout gives 13.94 mW
(``runs/slice_power_2.rst``), 2.8 mW more a slice. The drops would then rise
by about 5%, which puts ``VDD_SW`` and ``VSS`` about 0.1% over the limit. Current density, DRC and LVS of the new grid were not run;
the M8 and M9 straps stand exactly at the wide-metal spacing of 1 um. Every
figure rests on the memories' estimated power.
