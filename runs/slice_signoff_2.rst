Slice sign-off, recorded run
============================

The whole sign-off ran with ``--record`` on the slice rebuilt from a clean
build folder by ``make slice-final slice-gds slice-abstract`` (RTL of commit
8d9787b, unchanged since slice_signoff_1). The only change to the layout's
inputs is the 80 ps minimum input delay on the inner-edge inputs
(``gnt_*``, ``cfg_*``), which the top guarantees by closing hold at the
slice pins (plan, Timing budgets). It took 31 minutes with ``-j 8``.

::

  PASS  slack        36 of 36 items passed, 494 s
  PASS  sdc          20 of 20 items passed, 1584 s
  PASS  drc          3 of 3 items passed, 1806 s
  PASS  mutants      2 of 2 items passed, 1809 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt on the same layout stopped with two misses, and was ended
before its drc and mutants checks:

::

  fail hold/shift/SS: -0.031659 ns (at least 0), cfg_addr[1] to u_registers.request_addr[1]$_DFF_P_/D
  fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 22 more: [0.08, 0.9] ns against
       the mean clock arrival at SS (min at most 0, max at least 0.9)

The shift constraints still gave the inner-edge inputs a minimum of 0, and
the slice's configuration still allowed at most 0. Both now carry the 80 ps
(``constraints/voq_slice_shift.sdc``, ``signoff/voq_slice.toml``), which
needed no new layout.

==============================  ===============  ===============  ==========
Figure                          slice_signoff_1  slice_signoff_2  Limit
==============================  ===============  ===============  ==========
Setup slack, SS                 -13.0 ps         +33.3 ps         0
Hold slack                      +8.1 ps          +8.0 ps          0
Cell area                       4,970.6 um2      4,970.4 um2
Power at the workload (SS)      106.95 mW        106.96 mW
Cells at synthesis              28,288           28,288           48,000
Outline                         311.472 x 118.8  311.472 x 118.8
==============================  ===============  ===============  ==========

The flow's own report on the final database gave +20.2 ps of setup and
+9.9 ps of hold on its extracted wires.

Unchecked
---------

The memories have typical views only, derated by 10%, so timing and power
are estimates. Flat timing with the top is a separate run.
