Top route on the half-pitch register-file grid
==============================================

Layouts of commit ``88c401f``: the slice with the register-file grid of
ir_125_4's variant "M5 0.12 um at 0.9 um, halo 0.5 um", and the top built
again on its views. Every build ran on four threads in the working build.
Pictures: ``top_route_11.png`` (whole die), ``top_route_11_east.png`` and
``top_route_11_west.png`` (the ends), ``slice_route_12.png`` (the slice).

Why the layouts changed
-----------------------

* Slice grid. The 0.216 um M5 straps of top_route_10 drew via arrays whose
  M4 shape, 0.216 x 0.096 um on the register files' pins, failed the top's
  DRC (rule M4.W.3, 4,909 markers, top_signoff_5). The straps over the
  register files are now 0.12 um wide at 0.9 um, half the core's pitch, and
  take the kit's usual V4 via at each crossing. Sign-off's drop on this
  grid was 0.256% and 0.269% at full load in ir_125_4.
* Clock tree. On top_route_10 the timing repair had moved slice 7's clock
  gate from beside the slice's pin to x = 1,069.1 um, 72.7 um away: 20.4 fF
  and a 90 ps slew at the pin, the slice's registers 27 ps later than the
  other slices' and a clock arrival spread of 107.0 ps at SS. The trunk and
  the slice branches' cells are now fixed once placed, and the stage fails
  when a branch cell stands more than 10 um from its slice's pin. That guard,
  run on top_route_10's tree, failed on slice 7's gate (72.7 um); on this
  build every branch cell stands 1.9 um from its pin.

The slice's new timing views changed the top's synthesis a little (163,941
netlist lines against 163,929), and the builds that followed ran into three
faults of the flow that the earlier netlist had not met.

Attempts
--------

Each row is a top build on the same slice; "router" is the ECO stage's own
figure at SS, "sign-off" the sign-off command's slack run
(``signoff run signoff/voq_top.toml --only slack`` with its own output
folder), "flat" ``make top-flat-timing``.

==  ========================================================  ==================  =======================  ===================
#   Build                                                     Router setup        Sign-off setup / hold    Flat setup func /
                                                                                                           func_sw_off
==  ========================================================  ==================  =======================  ===================
1   grid and clock-tree changes alone                         -367.7 ps           not run                  not run
2   + copies of far shared inverters                          -6.3 ps             not run                  not run
3   + chain ends traced through the timed placement's cells   -1.6 ps             not run                  not run
4   + super-low twins on ends within 14 ps (LVT cells)        +14.1 ps            +8.9 / +2.8 ps           -1.0 / -3.0 ps
5   as 4, the tree balanced to a slice insertion of 272 ps    -73.3 ps            not run                  not run
6   as 4, RVT cells too, input legs 16 ps further out,        +14.0 ps            not run                  -18.6 / -15.1 ps
    hold guard 12 ps, hold cells left alone
7   as 6, the clock tree's cells left alone, hold guard 12    +14.3 ps            +8.4 / +4.6 ps           +0.1 / -2.3 ps
8   as 7, hold guard 10 (commit ``cfa8bf4``)                  +14.4 ps            +8.4 / +4.6 ps           +0.4 / -2.0 ps
9   as 8, pads keep 18 ps of setup (commit ``88c401f``)       +18.7 ps            +8.4 / +2.6 ps           +4.9 / +2.5 ps
==  ========================================================  ==================  =======================  ===================

1. ``u_axi.address[5]`` into ``u_bridge.cfg_addr[3]``, 10 um apart at the
   west end, ran through 50 buffers to x = 1,124 um and back: synthesis
   shared one inverter of the address bit between the bridge and the
   credit registers' read decode at the east end, and the timed placement
   put it at x = 1,197 um among its eastern loads. The placement now gives
   such a cell a copy beside its driver for the loads near the driver,
   through the buffers that the timed placement has already added (three
   address bits).
2. ``u_scan_end.stage[13]`` into ``scan_out[13]`` (-6.3 ps): the chain end
   stayed at x = 922 um, since the timed placement had sized its inverter to
   ``CKINVDCx16`` and buffered it, and the step that moves chain ends beside
   their ports found no port. It now follows buffers and inverters of any
   kind to the port (208 copies and port registers moved, was 207).
3. The credit legs from ``sch_rx_data`` into ``u_sch_rx.credit_amount``
   (-1.6 ps), every cell on them already at low threshold. Their capture
   register's clock came at 816.2 ps at SS against 953.6 ps at the reference
   register of the input budget, 137 ps apart with the derates, 16 ps more
   than on top_route_10.
4. A round of the ECO stage gives ends within the setup reserve the
   super-low-threshold twins of their cells (211 cells); sign-off passed, the
   flat check missed on ``sch_rx_valid`` into ``credit_valid[0]``, whose
   cells were regular-threshold. The clock arrival spread rose to 88.1 ps:
   a path from a register runs back through its clock tree, and the round
   had swapped tree cells too.
5. The flat check counts the input budgets from the mean arrival over both
   levels' registers, which came 17.5 ps after the top's own registers at
   SS (``make top-clock-arrivals``), since the tree still balanced the top
   to the 262 ps that the earlier slice took behind its clock pin and this
   slice takes 272.1 ps. Balancing to 272 ps gave another route, at
   -73.3 ps after the ECO stage (``u_answer_stage`` into
   ``u_bridge.done_data``, ``u_reset_tree``) with 1,240 super-low cells; built
   again with build 7's ECO stage it read -305.2 ps before that stage
   (``u_reset_tree``, address bits into ``u_credits.read_value``,
   ``u_ingress0`` into ``u_sch_tx``). It was dropped.
6. With regular-threshold cells taken too, the round swapped 463 cells,
   clock tree cells among them: clock arrival spread 109.4 ps at SS, flat
   -18.6 ps.
7. to 9. The round leaves cells on a clock net alone, as well as hold
   cells, and undoes a swap that leaves hold at FF under the guard. The flat check
   still missed by 2.0 to 2.3 ps on the credit legs in ``func_sw_off``,
   whose hold pads the ECO stage had placed down to its 14 ps setup
   reserve. With an 18 ps reserve both pass.

Final figures (build 9)
-----------------------

======================================  ===========================================
Figure                                  Value
======================================  ===========================================
ECO stage, func SS setup / FF hold      +18.7 ps / +14.4 ps (shift FF hold +1.3 ps)
Low / super-low / regular-for-hold      159 / 272 / 5 cells from the ECO stage
Sign-off slack run                      setup +8.4 ps (``ing4_flow[7]`` into
                                        ``u_slice4``), hold +2.6 ps
                                        (``sch_rx_data[2]`` into
                                        ``u_sch_rx.credit_amount[5]``, FF)
Flat timing, SS setup                   +4.9 ps func, +2.5 ps func_sw_off,
                                        +404.6 ps shift
Flat timing, hold                       +6.6 ps at FF (every mode)
======================================  ===========================================

The clock arrivals were read on build 7, whose clock tree is that of
build 9 (the ECO stage changes no tree cell there): spread 80.2 ps at SS and
46.0 ps at FF, the top's registers 17.5 ps before the slices' at SS.

Weaknesses
----------

* The credit legs keep a window of a few picoseconds between sign-off's
  hold (+2.6 ps) and the flat check's setup (+2.5 ps), since the two count
  the input budget from references 16 ps apart. The plan (Scheduler link)
  gives what a register at the pins would cost.
* The top's registers come 17.5 ps before the slices' at SS, since the
  tree balances to a fixed slice insertion of 262 ps.
* The ECO stage's earlier round that gives regular-threshold cells their
  low-threshold twins does not leave the clock tree alone: 15 clock buffers
  of the final netlist are low-threshold, none in the tree after clock tree
  synthesis. The clock arrival check passes with them.
* The copies of far shared inverters are made on the first placement only;
  the timing repair after it is not checked for the same pattern.

Unchecked here
--------------

The top's DRC, LVS, drop, power and constraint audit on these layouts, and
the project's other checks, are in the clean run of the release.
