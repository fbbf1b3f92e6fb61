Top sign-off, second recorded run
=================================

The whole sign-off ran with ``--record`` at ``-j 10`` on the routed top of
layout run top_route_5 (RTL of commit 2c68de5, stages on every die-crossing
path, placed clock trunk, new bump grid, slice of slice_signoff_3), before
the ECO stage existed. It started at commit 028660d; the memory models'
scan-shift switch and the chain tracer changed during the run, neither of
which the command reads. The constraint audit was stopped after 30 minutes
(below), and the run then ended after 1 h 50 min.

::

  PASS  bench        13 of 13 items passed, 230 s
  FAIL  gatesim      20 of 21 items passed, 838 s
          fail pending/*: nothing fails under the pending row voq_top:gatesim: remove the row
  PASS  crossings    8 of 8 items passed, 1001 s
  PASS  mutants      3 of 3 items passed, 1019 s
  OPEN  slack        54 of 60 items passed, 1740 s
          fail setup/func/SS: -0.10259 ns, sch_rx_data[32] to u_sch_rx.credit_amount[5]$_DFF_P_/D; 15 of 7800 endpoints miss
          fail hold/shift/FF: -0.025773 ns, axi_wstrb[3] to u_axi.full_strobe$_SDFFE_PP0P_/D; 78 of 11034 endpoints miss
  PASS  lvs          7 of 7 items passed, 2443 s
  OPEN  sdc          0 of 1 items passed, 4568 s
          error run: openroad exited with -15: no output
  FAIL  ir           3 of 4 items passed, 5074 s
          fail pending/*: nothing fails under the pending row voq_top:ir: remove the row
  PASS  routing      5 of 5 items passed, 5768 s
  PASS  drc          3 of 3 items passed, 6495 s
  FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 3.5607e+05 (at most 3.5581e+05)
  SIGNOFF FAIL voq_top (not signed off): 21 passed; failed: gatesim, ir, goals; open: slack, clocks, sdc, constrained, exceptions

Gate-level runs and drop pass: they fail only because their rows in
``signoff/pending`` no longer cover a miss, and the rows are gone. Every
bench run passes on the synthesized and the final netlist from three random
starts and from all ones. The drop is VDD 1.78% at slice 1, VDD_SW 1.95% at
slice 5 and VSS 1.98% at slice 7, against 2.0%.

==============================  ===============  ===============  ==========
Figure                          top_signoff_1    top_signoff_2    Limit
==============================  ===============  ===============  ==========
Setup slack, SS                 -277.8 ps        -102.6 ps        0
Hold slack, every mode          +3.4 ps          -25.8 ps (shift) 0
IR drop, worst rail             4.94% (VDD_SW)   1.98% (VSS)      2.0%
Cells at synthesis              22,437           24,270           26,100
Registers                       2,623            3,309
Die                             1,323.088 x      1,324.088 x      355,806 um2
                                268.92 um        268.92 um
Mutants caught                  29/30, 19/20     29/30, 19/20     85%, 70%
Line and branch coverage        100%, 100%       94.3%, 91.4%     90%
DRC windows, violations         719, 0           719, 0
==============================  ===============  ===============  ==========

The east end grew from 29.032 to 30.032 um with the arbiter's longer
window, since the floorplan holds the end's units at 35% of its rows, and
the die grew past the outline at RTL freeze by 268 um2. The setup and shift
hold misses are those that the ECO stage closes (``runs/top_eco_1.rst``).
The surviving mutants are a slice clock gate's test enable held at 0, which
only shift would show, and the bridge's request inverted in the logic of
``cfg_addr``.

Constraint audit
----------------

The audit of each mode searched from one input bit at a time; after 30
minutes it had reached ``ing2_data[260]`` (func) and ``ing3_data[173]``
(shift) of the first of its two passes, about 36 inputs a minute under the
run's load, so each mode would need about four hours against the 4,333
inputs. It was stopped, and the four checks have no result. The same audit
on the final netlist with ideal clocks (``signoff run --early
build/top/final.v``) passed sdc, exceptions and constrained in 7 minutes:

::

  PASS  exceptions   3 of 3 items passed, 409 s
  PASS  constrained  26 of 26 items passed, 413 s
  PASS  sdc          29 of 29 items passed, 434 s

Unchecked
---------

The clocks check has no result; the project's clock arrival check over both
levels passes (``runs/top_route_4.rst``). The memories have typical views
only, so timing and power are estimates.
