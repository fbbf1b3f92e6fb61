Top sign-off from a clean checkout: SIGNOFF PASS
================================================

``make signoff`` ran on a clean clone of commit ``e4a58a5`` with an empty
home folder and eight cores for the sign-off command, from 04:58 to about
09:30 (UTC). The slice's layout and sign-off came first (slice_signoff_5).
The top's layout was rebuilt from its RTL on four threads beside the slice's
sign-off and came out byte for byte as top_route_9 (the same DEF and
netlist). Its sign-off was recorded in ``runs/signoff.csv``::

  SIGNOFF PASS voq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

======================================  ==================================
Check                                   Result
======================================  ==================================
Setup, every mode and corner            +6.0 ps (``sch_rx_data[2]`` to
                                        ``u_sch_rx.credit_amount[7]``)
Hold, every mode and corner             +2.1 ps (``sch_rx_data[50]`` to
                                        the same register, FF)
Electrical, corners, parasitics         pass
Equivalence with the RTL                pass
Bench (13 items), coverage, mutants     pass; mutants 96.7%, control
                                        mutants 95.0%
Gate-level runs                         pass (20 items)
Crossings, placement, grid, macros      pass
Power                                   pass
Drop at the workload's power            VDD 1.79%, VDD_SW 1.95%, VSS 1.97%
LVS                                     pass
Routing, levels                         pass
DRC                                     pass, 719 windows (8,228 s)
Constraint audit: sdc, exceptions,      pass, 11,590 to 11,631 s into the run
clocks, constrained
Die, goal at the outline                355,805 um2 against 355,806 um2
Cell area, wire length                  7,122.9 um2, 737,123 um
======================================  ==================================

The constraint audit ended for the first time on a routed top. Its three
modes ran side by side, each searching the top's ports one at a time, twice,
and each took about 2 h 40 min (func 06:05 to 08:44, func_sw_off 06:13 to
08:54, shift 06:17 to 08:54), within the time-out that ``patience = 4``
gives (240 minutes a tool). The audit of top_signoff_3 was stopped after 47 minutes, and
top_audit_2 measured more than four hours a mode with two modes side by side
on a machine loaded by other runs. Here the searches ran at about 200 ports a
minute over the egress ports and 60 a minute over the ingress ports. The four
rows of ``signoff/pending`` that stood for the audit found nothing failing
under them, as the command noted, and were removed after this run, with the row of flat
timing, which passes below. ``signoff/pending`` is empty.

The lock check is not applicable in a clone that stands alone; it passes in
the working checkout.

The sign-off command's summary of the top's run, in the order the checks ended
(the lock line, which is not applicable here, left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 80 s
  PASS  structure    7 of 7 items passed, 86 s
  PASS  design       14 of 14 items passed, 148 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 459 s
  PASS  bench        13 of 13 items passed, 509 s
  PASS  equiv        6 of 6 items passed, 673 s
  PASS  gatesim      20 of 20 items passed, 844 s
  PASS  coverage     3 of 3 items passed, 1005 s
  PASS  mutants      3 of 3 items passed, 1080 s
  PASS  placement    4 of 4 items passed, 1103 s
  PASS  crossings    8 of 8 items passed, 1154 s
  PASS  grid         9 of 9 items passed, 1358 s
  PASS  parasitics   3 of 3 items passed, 1378 s
  PASS  electrical   19 of 19 items passed, 1383 s
  PASS  slack        60 of 60 items passed, 1384 s
  PASS  corners      14 of 14 items passed, 1398 s
  PASS  macros       7 of 7 items passed, 1400 s
  PASS  lvs          7 of 7 items passed, 1914 s
  PASS  power        3 of 3 items passed, 2167 s
  PASS  drc          3 of 3 items passed, 8228 s
  PASS  exceptions   3 of 3 items passed, 11590 s
  PASS  clocks       24 of 24 items passed, 11590 s
  PASS  constrained  26 of 26 items passed, 11594 s
  PASS  sdc          29 of 29 items passed, 11631 s
  PASS  ir           3 of 3 items passed, 11836 s
  PASS  routing      5 of 5 items passed, 12743 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       28 figures were written to runs/signoff.csv, not compared

The project's own checks then ran in the same ``make signoff`` on this
layout:

==========================================  ===================================
Check                                       Result
==========================================  ===================================
Scan shift, 16 chains, 43,389 flops         pass; bad case fails
Reset check (24 control bits)               pass; bad case fails
Clamp simulation, slices 4 to 7 forced      pass (664 cycles forced); bad cases
                                            fail
SLVT share                                  0%
Drop of VDD with VDD_SW off                 1.09%; bad case fails
Flat timing                                 pass: setup func +14.6 ps,
                                            func_sw_off +7.7 ps, shift
                                            +411.7 ps at SS; hold +3.6, +2.4,
                                            +3.6 ps at FF; bad case fails
Clock arrivals over both levels             pass: 63.0 ps and +4.2 ps (SS),
                                            44.2 ps and +6.9 ps (FF); bad case
                                            fails
Memory BIST, 152 macros, through AXI4-Lite  pass; stuck cell named
Power intent check                          pass (2,336 clamps, 28 strategies);
                                            bad cases fail
Isolation gates by name                     2,344 of 2,344; bad case fails
Hand-off views                              13 of the top, 10 of the slice, in
                                            84 s; bad cases fail
==========================================  ===================================
