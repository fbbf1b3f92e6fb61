Slice sign-off after the loop change
====================================

The slice changed in two places for the four-cycle request loop and the
gate-level runs of the top (commit b0bc978): a destination is deep from six
cells, and the data memory's one-port assertion waits for reset. The slice
was rebuilt by ``make slice-final slice-gds slice-abstract slice-picture``
(run slice_route_10), and the whole sign-off ran with ``--record`` at commit
3dd6e2c, in 34 minutes with ``-j 6`` on a loaded machine.

::

  PASS  slack        36 of 36 items passed, 531 s
  PASS  gatesim      24 of 24 items passed, 1338 s
  PASS  ir           2 of 2 items passed, 1459 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt at commit b0bc978 failed the design check on the bench's
run count (``bench/runs: 13 runs (at most 12)``) and was stopped; the new
``in_flight`` case now runs after the last-cell cases in the run
``+test=last_cell``.

==============================  ===============  ===============  ==========
Figure                          slice_signoff_2  slice_signoff_3  Limit
==============================  ===============  ===============  ==========
Setup slack, SS                 +33.3 ps         +50.5 ps         0
Hold slack                      +8.0 ps          +5.7 ps          0
Cell area                       4,970.4 um2      4,980.1 um2
Power at the workload (SS)      106.96 mW        106.97 mW
Cells at synthesis              28,288           28,516           48,000
Queues emptied with grants      not measured     92
in flight (bench)
==============================  ===============  ===============  ==========

The project's own checks on the final netlist of this layout pass: scan
shift through 8 chains of 5,019 flops, no control output unknown from the
first reset edge, SLVT share 0%, idle power 11.17% of full load (estimate,
``make slice-power``); each bad case fails.

Unchecked
---------

The memories have typical views only, derated by 10%, so timing and power
are estimates. Flat timing with the top is a separate run.
