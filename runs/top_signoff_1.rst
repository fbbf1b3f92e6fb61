Top sign-off, first whole run
=============================

The whole sign-off ran with ``--record`` on the routed top of top_route_3
(step 3e), with the GDS merged again after the fault below, on the RTL of
commit 13dcc5b and the signed-off slice (slice_signoff_2), whose run the top
takes for its views, its power and its level check. It ran with ``-j 6``.

A first attempt on the same layout was stopped after its LVS and gate-level
checks had failed for reasons of the project's own making:

::

  fail gds/cells: 8 cells differ between the GDS and the database: u_slice4 (voq_slice) is not at its place in the GDS, ...
  fail run/test=supply_loss: BENCH FAIL supply_loss: 1 errors, after: ERROR cycle 1086: read of c008: response 10, expected 00
  error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: stopped after 20 errors, after: ERROR cycle 5: scan_out 00ff, expected 0
  fail unread_input: 42 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], ...
  fail unlisted/func: 191 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset_tree.trunk_n (clk_core), ...

The GDS merge had found no slice LEF under a relative path, made a dummy
slice and mirrored slices 4 to 7 onto the south row; it now takes the LEF
by its full path. The bench judged ``scan_out``, which carries the chains in
a netlist, and one of its new checks read a register before the power-up had
ended. The unread inputs (word-address bits, the protection type, reserved
bits of the credit lanes) and the resets' crossings are now listed with
their reasons.

Results
-------

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed2: %Error: voq_ram64x256.sv:76: Assertion failed in
               voq_top_tb.dut.u_u_slice1.g_bank[0].g_half[0].u_data: read and write requested on one edge
  PASS  equiv        6 of 6 items passed
  PASS  mutants      3 of 3 items passed
  PASS  power        3 of 3 items passed
  PASS  grid         9 of 9 items passed
  FAIL  slack        57 of 60 items passed
          fail setup/func/SS: -0.27784 ns (at least 0), u_slice7/scan_out[5] to u_scan_end.stage[13]$_DFF_P_/D;
               143 of 7130 endpoints miss, by 9.388 ns in all
          fail output_setup/func/SS: -0.001172 ns (at least 0), u_isolation4.u_outer_copy.stage$_DFFE_PP_/QN to egr4_data[15]
          fail setup/func_sw_off/SS: -0.27784 ns (at least 0), u_slice7/scan_out[5] to u_scan_end.stage[13]$_DFF_P_/D;
               107 of 7020 endpoints miss, by 7.864 ns in all
  PASS  electrical   19 of 19 items passed
  PASS  corners      14 of 14 items passed
  PASS  macros       7 of 7 items passed
  FAIL  ir           0 of 3 items passed
          fail drop/VDD: 4.2348 % (at most 2), 26.7 mV at u_slice3 (1137.24, 67.857)
          fail drop/VDD_SW: 4.9352 % (at most 2), 31.1 mV at u_slice7 (1137.24, 199.983)

  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed

::

  ERROR sdc          0 of 1 items passed, 8814 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
          see .../timing/func/SS/audit.log
  ERROR exceptions   0 of 1 items passed      (the same audit)
  ERROR clocks       0 of 1 items passed      (the same audit)
  ERROR constrained  0 of 1 items passed      (the same audit)
  PASS  drc          3 of 3 items passed, 9132 s
          note: the deck ran on 719 of the die's 3591 windows; --seed draws others
          note: 712842 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  N/A   record       11 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=22429 die_area_um2=3.558e+05 cell_area_um2=7978.9 wire_length_um=7.6553e+05
           power_mw=869.95 period_ns=1.111 setup_slack_ns=-0.27784 hold_slack_ns=0.003445
  SIGNOFF FAIL voq_top (not signed off): 22 passed; failed: gatesim, ir, slack, clocks, sdc, constrained, exceptions

The run took 2 h 32 min. The audit of the functional constraints at SS,
which the sdc, exceptions, clocks and constrained checks read, did not end
within its hour on the routed top, while the same checks pass in about two
minutes on the synthesized netlist (the early run in CI). Its cause was not
found in this run.

==============================  ==================  ==================  ==================
Figure                          func                func_sw_off         shift
==============================  ==================  ==================  ==================
Setup WNS, SS                   -277.8 ps           -277.8 ps           +395.8 ps
Setup WNS, TT                   +78.7 ps            +78.7 ps            +431.4 ps
Setup WNS, FF                   +201.6 ps           +201.6 ps           +449.4 ps
Hold WNS, SS                    +47.0 ps            +47.0 ps            +28.8 ps
Hold WNS, FF                    +3.4 ps             +3.4 ps             +3.4 ps
==============================  ==================  ==================  ==================

The top's mutants give 29 of 30 and 19 of 20 of its own logic. The two
survivors are a clock gate's test enable stuck at 0 in ``u_requests``, whose
group reloads an equal value when the gate is held open, and the condition of
the register bus's address load in ``u_bridge``, which holds the right
address whenever a request arrives; neither changes a port.

Causes
------

Setup. The worst ends are the chains' last flops in slice 7, at the east
end, into the chain end flops beside the ``scan_out`` pins at the west end:
plain data paths that carry the chains only in shift. The far slices' request
lanes and grants, which cross up to 1.15 mm in one cycle, follow (review
L10, ``runs/top_route_3.rst``), then the reset tree into slice 7's isolation
copy, the credit inputs of the east end and slice 7's register answers
(``runs/flat_timing_1.rst``). Hold is met in every mode and corner.

Gate-level simulation. From the random start of seed 2, assertions inside the
slices fire at the first edge, before the top's copies, which are
synchronous, have put the slices into reset. Every run from all ones and from
the other two seeds passes. The fix is in review row L11.

Drop. Sign-off counts each slice with its own run's power, 107 mW, of which
96 mW is the memories' Liberty power, where the specification gives 45 mW for
a slice's memories accessed every cycle. With the specification's figure the
project's own check reads 2.15% on ``VDD`` (``runs/top_checks_1.rst``), still
above the top's 2.0%. Both need the grid and the bump map at the west end and
the memories' power settled.

Unchecked
---------

Timing inside the slices is judged by their own run; this run times the top
on the slices' Liberty views. The memories have typical views, so timing and
power are estimates.
