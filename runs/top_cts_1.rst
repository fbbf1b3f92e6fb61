Top clock tree, first run
=========================

This run replaces the top's clock tree on the placed and stitched database of
top_route_3 (step 3e), with the same netlist, constraints and slice views. Every
figure below is the flow's own, in the layout mode of the constraints, unless it
is marked flat.

Old tree
--------

In top_route_3 the tree builder built the whole tree from the west pin, with
each slice's insertion from its timing view, BUFx12 to BUFx24 cells at most
60 um apart and a skew limit of 40 ps. It spread the top's own registers from
734 to 1,045 ps::

  [INFO CTS-0901]  Latency 734.1 - 1044.7 ps, skew 310.7 ps, largest slew at a register 50.8 ps, wire 12628 um

Hold repair at the tree stage stopped at its buffer limit with 96.7 ps still
missing, and again at global route with 117.8 ps missing::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11642 buffers, ...

New tree
--------

The structure is given in the plan (Clocks and modes, Clock tree). A placed trunk
of BUFx24 cells runs along the channel to an H with one tap per column, the
builder builds only the leaf trees below the taps, and every leaf tap then gets
BUFx4f delay cells until its registers' mean arrival matches that of the slices'
registers. Three faults of the first version were found and mended in this run.

- The leaf trees were 115 to 219 ps deep against the slice's 262 ps, so the top's
  registers came 48 ps before the slices' (flat, SS) and the hold repair padded
  the ingress inputs against that early reference. The delay cells (30 in all)
  mend this.
- The builder did not balance a clock gate's branch against the registers beside
  it. The ``clk_ctrl`` registers came 160 ps after the sequencer's, and the east
  end's gated credit and request registers about 50 ps after its other
  registers. Clock gates now get a tap of their own beside each register tap.
- The trunk's nets, made by ``insert_buffer``, were signal nets. The routing stage
  clears the layer rule of every signal net, and global route put the trunk on
  M2 to M4 at 130 to 177 ps a stage where placement had about 65 ps, 1.5 ns to the
  ``clk_ctrl`` registers::

     1   40.55   34.91  130.09  176.54 ^ clock_feed_128725/Y (BUFx24_ASAP7_75t_R)
     1   40.72   36.40  144.34  320.88 ^ clock_feed_228724/Y (BUFx24_ASAP7_75t_R)

  The tree's nets are now marked as clock nets.

Results
-------

=================================  ===============  ==================  ===============
Figure                             Old tree         New tree, first     New tree, final
=================================  ===============  ==================  ===============
Tree stage, setup WNS              -72.95 ps        -103.9 ps           -54.33 ps
Tree stage, setup TNS              -430.6 ps        -519.1 ps           -409.2 ps
Tree stage, hold WNS               -96.7 ps         -33.0 ps            +5.18 ps
Tree stage, hold TNS               -21,047 ps       -31,033 ps          0
Tree stage, hold cells             8,633 (limit)    8,689 (limit)       6,667
Flat arrival spread, SS            105.2 ps         159.6 ps            54.7 ps
Flat top less slices, SS           -19.7 ps         -48.4 ps            +4.5 ps
Flat arrival spread, FF            77.5 ps          88.6 ps             45.6 ps
Flat top less slices, FF           -0.2 ps          -16.4 ps            +9.5 ps
Global route, setup WNS            -401.3 ps        not run             -484.0 ps
Global route, setup TNS            -537.7 ns        not run             -233.3 ns
Global route, hold WNS             -117.8 ps        not run             +1.95 ps
Global route, hold TNS             -1,093.7 ps      not run             0
Global route, hold cells           20,841 (limit)   not run             16,932
Routed, setup WNS                  -246.4 ps        not run             -342.2 ps
Routed, setup TNS                  -119.9 ns        not run             -38.6 ns
Routed, hold WNS                   +6.99 ps         not run             +1.78 ps
Routed, hold cells                 27,977           not run             24,454
=================================  ===============  ==================  ===============

The flat arrivals are ``make top-clock-arrivals`` on the tree stage's netlist
with the routed slice in every instance, without derates. The old tree's flat
figures are those of the routed and finished top of top_route_3. The
global-route figures are those of the first part of ``flow/top/route.tcl``, up
to its ``global`` report, run on each tree's database. The old tree's figures
there are the same as in top_route_3. The routed figures are the route stage's
own report on extracted wires, from top_route_3 for the old tree and from
``make top-route`` on the new one (0 router violations).

The limits of the arrival check are 100 ps of spread and 30 ps of offset (plan,
Clock tree). Its bad case, a delay cell ahead of the tap of column 2 in a copy
of the netlist, fails as it must::

  corner SS spread_ps 120.7 top_minus_slices_ps -15.4
  Error: clock_arrivals.tcl, 103 clock_arrivals: arrivals spread over 120.7 ps at SS, more than 100 ps

Before repair at global route, the new tree gives -517.5 ps and -185.0 ns of
setup and -11.1 ps of hold, against -845.3 ps, -327.9 ns and -125.9 ps on the
old tree. After repair its setup TNS is 57% lower, and hold is met, where the old
tree left 1.1 ns. Its worst setup path is 83 ps worse. The new tree's worst paths,
and the old tree's after one from slice 7 at -401.3 ps, are the AXI4-Lite
register reads, from ``u_axi.address[2]`` through about 70 buffers across the
die and back to the read registers on ``clk_ctrl``. On the
new tree that data path takes 2,620 ps against 2,522 ps, and its common-path
credit is 119 ps against 150 ps, since the ``clk_ctrl`` gate stays an ICGx1
behind its own tap where the old tree had an ICGx8DC deep in a shared branch::

  New: -484.04 u_axi.address[2]$_SDFFE_PP0P_ -> u_axi.axi_rdata[25]$_SDFFE_PP0P_
  Old: -394.26 u_axi.address[2]$_SDFFE_PP0P_ -> u_axi.axi_rdata[3]$_SDFFE_PP0P_

Since global route showed the new tree ahead on TNS and hold, the route stage
was run on it as well. Its worst ends are the grants to slice 4 and a chain hop
into the scan end flops, which the registered die-crossing stages and the new
scan end flops of the RTL change address::

  -342.16 u_arbiter.gnt_valid[4]$_SDFF_PP0_ -> u_slice4
  -327.15 u_sch_tx.sch_tx_data[61]$_SDFF_PP0_ -> u_scan_end.stage[5]$_DFF_P_
  -289.54 u_arbiter.gnt_dest[25]$_SDFF_PP0_ -> u_slice4

The new tree is therefore better on setup TNS, hold and hold cells at every stage
from the tree on, and worse on the worst setup path by 83 ps at global route and
96 ps after routing.

Hold cells
----------

Each hold cell at the tree stage was traced through buffers to the pins that it
feeds and back to the driver of its chain. Most hold cells on both trees pad
the ingress inputs (``ing_data``, ``ing_flow``), which pass from the south and
north ports to the slice pins. The slice's timing view asks 200 to 220 ps of
hold on them at SS and 110 to 120 ps at FF. Their input delay of 0 counts from
a reference register at the top's mean arrival, and that register is derated
early by 5% over a latency of about 870 ps, so these inputs need padding even
when the two means agree.

========================================  ==========  =================  =================
Hold cells by what they pad               Old tree    New tree, first    New tree, final
========================================  ==========  =================  =================
Ingress inputs to slice pins              7,300       7,712              5,419
Scan inputs (``SI``) of the top           56          289                351
Other inputs to the top's registers       57          61                 145
Register to register in the top           388         592                733
Slice outputs to the top's registers      6           0                  0
Outputs of the top                        826         35                 19
Total                                     8,633       8,689              6,667
========================================  ==========  =================  =================

At global route the repair adds about 10,000 more hold cells on both trees. On
the new tree it added 10,206 for 412 endpoints within the 8 ps margin, and the
worst hold slack rose only from +0.37 to +1.95 ps. The old tree stops at the
buffer limit there as well.

Unchecked
---------

The finishing stage, sign-off timing and flat timing on the routed top have not
been run on the new tree, and its clock arrivals were measured at the tree stage
only. The comparison uses the flow's layout mode, in which ``scan_en`` is free.
The old tree's flat arrivals at the tree stage were not measured. The slice's 262 ps insertion is taken from the
flat measurement at SS and is fixed in the script, so a new slice needs it
measured again.
