Top sign-off of the mended RTL
==============================

``make signoff`` ran on a clean clone of commit ``cdfe8fd`` from 05:16 UTC
with an empty home folder. Both layouts came out byte for byte as the
working build's slice_route_13 and top_route_12 (the same DEF). The
slice's run is slice_signoff_9. The top's sign-off ran from 05:52 beside
the power, drop and top checks, with these results::

  PASS size, structure, design, equiv, bench, rtl, coverage, gatesim, mutants,
       crossings, placement, lvs, parasitics, electrical, slack, corners, grid,
       power, macros, drc
  still running at 08:25 UTC: the constraint audit of shift and func_sw_off
       (sdc, constrained, exceptions, clocks), ir, routing, levels, goals

Setup +5.8 ps at SS (``ing1_flow[7]`` into ``u_ingress1.arrival_valid``),
hold +3.0 ps at FF (``sch_rx_data[37]`` into ``u_sch_rx.credit_amount[6]``)
over every mode and corner; slack 60 of 60, electrical 19 of 19. DRC passed
on 719 of the die's 3,591 windows after 6,978 s. The lock check is not
applicable in a clone that stands alone; ``signoff lock`` passed in the
working checkout. The audit of each of the two modes had run for about 1 h 30 min by then
(the release 1.0.1 run took 1 h 23 min for the whole top sign-off); the
drop check had read ``VDD`` and not yet ``VDD_SW``. This record does not
give the top's verdict.

The project's checks in the same run:

* whole buffer's power (buffer_power_6): 121.31 mW of cells at full load,
  idle 11.79%, its bad case failing;
* drop at 1.25 times full load (ir_125_7): sums 2.21%, 2.38% and 2.27%, and
  2.21% with ``VDD_SW`` off, each bad case failing;
* scan shift through 16 chains (43,001 flops), the reset check (24 control
  bits), the clamp simulation, SLVT share (0.74%, 488 cells), flat timing
  (setup +30.3, +29.7 and +408.8 ps at SS; hold +2.9, +0.6 and +2.7 ps at
  FF), each bad case failing; clock arrivals (79.7 ps and +9.3 ps at SS, 65.9 ps
  and +15.2 ps at FF), memory BIST (152 of 152), the power intent (2,336
  clamps) and the clamps by name (2,344 gates), each bad case failing.

The hand-off views are written after the top's sign-off, so they had not
been written either.

``make top-reset-order`` gives the open items' figures: the worst margin
of a slice's reset input against its port's ready fall is -1,193.2 ps at
SS and -842.0 ps at FF (slice 3), and the control reset's fall reaches its
domain's synchronous resets from 135.1 to 802.7 ps after the port at SS.

Figures against release 1.0.1
-----------------------------

=========================================  =====================  =====================
Figure                                     Release 1.0.1          This run
=========================================  =====================  =====================
Slice setup / hold at sign-off             +39.3 / +5.0 ps        +13.7 / +4.5 ps
Top setup / hold at sign-off               +8.4 / +2.6 ps         +5.8 / +3.0 ps
Flat setup func / func_sw_off / shift      +4.9 / +2.5 /          +30.3 / +29.7 /
                                           +404.6 ps              +408.8 ps
Flat hold at FF                            +6.6 ps in every mode  +2.9 / +0.6 / +2.7 ps
Drop sums at 1.25 x full load              2.38 / 2.41 / 2.33%    2.21 / 2.38 / 2.27%
Idle / full load, whole buffer             12.58%                 11.79%
Cells at full load, whole buffer           123.58 mW              121.31 mW
Clock arrival spread at SS                 80.2 ps                79.7 ps
Top less slices at SS / FF                 -17.5 / +1.6 ps        +9.3 / +15.2 ps
SLVT share, top                            0.39%                  0.74%
=========================================  =====================  =====================
