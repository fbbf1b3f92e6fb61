Top constraint audit, first run
===============================

Sign-off reads the top's constraints a second time in an audit session of
its own for each mode at SS, and the sdc, exceptions, clocks and constrained
checks judge what that session writes. On the routed top of top_route_3
(step 3e) none of the three audits ended within its hour in the whole run
top_signoff_1, while the early run on the synthesized netlist passes them in
about two minutes. These runs looked for the cause on the same layout, with
the constraints as committed.

The audit does not hang. It searches from every input port and to every
output port one at a time, once with the path exceptions held back and once
with them applied. On the routed top a search from an input takes about a
second whatever its fan-out, and there are 4,333 inputs, so each of the two
passes takes more than an hour. The early run searches once for each bus, and
the synthesized netlist has no clock tree, so it ends in minutes.

Where the time goes
-------------------

The audits of top_signoff_1 were still writing their results when the time-out
stopped them. Their result files end in the middle of a port's line, last
written a minute after the hour.

===========  =============  ============  ==========================================
Mode         Audit started  Last written  Last port written
===========  =============  ============  ==========================================
func         14:14          15:11         ``ing7_data[261]``, first pass
func_sw_off  14:15          15:12         ``ing7_data[284]``, first pass
shift        15:15          16:12         ``egr7_data[94]``, second pass
===========  =============  ============  ==========================================

Both functional audits had searched from about 4,000 of the 4,333 inputs,
0.86 s an input. Shift had ended its first pass and started the second.
In audit_2 below, with less else running on the machine, each audit read
the constraints in 5.5 minutes and then searched from 593 inputs in 6.8
minutes (0.68 s an input).

The same searches were then timed in a session of their own on the routed
database with sign-off's parasitics at SS, the functional constraints and
sign-off's analysis settings (on-chip variation, gated clock and removal
checks).

=================================================  ==========================
Search                                             Time
=================================================  ==========================
From one input (ing3_data[17], ing6_valid,         1.0 to 1.2 s, for 2 to 14
sch_rx_data[7], axi_wdata[9], scan_in[3])          path ends
To one output (ing0_ready, egr2_data[100],         5 ms or less
sch_tx_data[1], axi_rdata[5])
From all 4,333 inputs at once                      19 s
From one input, clock reconvergence pessimism      0.18 s
removal turned off
=================================================  ==========================

A search from an input visits every one of the 14,256 endpoints and each
path that the timer keeps there, however few of them the search reaches.
With clock reconvergence pessimism removal the timer keeps paths apart by
the clock path that launched them, so after the tree it holds many at each
endpoint. Stack samples taken during these searches were all in the visit of
the endpoints::

  sta::VisitPathEnds::visitClkedPathEnds
  sta::VisitPathEnds::visitPathEnds
  sta::PathGroups::makeGroupPathEnds
  sta::Search::findPathEnds

Reference pins
--------------

After the tree every port budget counts from the clock pin of the register
that is nearest the mean clock arrival. The audit's copy of the constraints
gives the same two pins in all three modes.

==================================================  =====================================================
Budgets                                             Reference pin
==================================================  =====================================================
Ingress, egress, scheduler link, ``ctrl_phase``,    ``u_requests.g_slice[6].g_group[0].shallow_bits[5]``
``pwr_sw_en``, scan ports (on ``clk_core``)         (CLK), behind that group's clock gate
AXI4-Lite (on ``clk_ctrl``)                         ``u_registers.good_count[11]`` (CLK), behind the
                                                    divider's clock gate
==================================================  =====================================================

The mean arrival is 981.9 ps on ``clk_core`` and 987.7 ps on ``clk_ctrl`` at
SS. Both pins are behind clock gates whose test enable is ``test_mode``, but
the gate cells time only their clock to their gated clock, with checks on
the enable and test enable. No input therefore reaches either pin through a
timing arc, and the audit, which drops the reference of an input that does,
kept it on all 17,256 delays. Budgets given as ``-clock`` with the mean
arrival added, without a reference pin, and budgets against an ungated
register (``u_sch_tx.sch_tx_data[54]``) gave 0.8 to 1.5 s a search from an
input, as the reference pins did. The reference pin is not the cause, and the constraints are
unchanged.

Fix
---

The audit's time is the sign-off command's own. Its two passes over the
inputs take 1 hour 40 minutes at the rate of audit_2 and 2 hours 5 minutes at
that of top_signoff_1, against the default time-out of one hour. The top's
configuration now sets ``patience = 4``, which makes every time-out four
hours. A tool that really hangs is then stopped only after four hours. The
three audits run side by side and beside the DRC, so a whole run is expected
to take about three hours.

=========================  ==========  ===========  =========================================
Run                        Patience    Limit        Result
=========================  ==========  ===========  =========================================
top_signoff_1 (whole)      1           60 min       time-out in all three audits, see above
audit_1 (the four checks)  1           25 min       stopped by the limit while the audits
                                                    read the constraints, 20 min into the run
audit_2 (the four checks)  4           35 min       stopped by the limit in the first pass
                                                    (``ing1_data``), 0.68 s an input
=========================  ==========  ===========  =========================================

Unchecked
---------

No audit has run to its end, so the sdc, exceptions, clocks and constrained
checks still have no result, and their rows stay pending until a whole run
gives them one. The layout mode and the flow were not touched.
