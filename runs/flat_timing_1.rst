Flat timing, first run
======================

``make top-flat-timing`` timed the routed top of top_route_3 (step 3e) with
the routed netlist of each of the eight slices in place and each slice's
SPEF read at its instance, one mode and corner a session, in the router's
timer (45 s a run). The constraints are the top's own in each mode. 141 of
about 400,000 drivers have no parasitics, under the script's 1% limit.

=============  ======  ============  ============  ==========  ==========
Mode           Corner  Setup WNS     Setup TNS     Hold WNS    Result
=============  ======  ============  ============  ==========  ==========
func           SS      -241.8 ps     -8.0 ns       +30.2 ps    fails
func           FF      +204.2 ps     0             +7.8 ps     passes
func_sw_off    SS      -241.8 ps     -5.5 ns       -6.4 ps     fails
func_sw_off    FF      +200.2 ps     0             +3.1 ps     passes
shift          SS      +395.3 ps     0             +29.2 ps    passes
shift          FF      +449.3 ps     0             +7.8 ps     passes
=============  ======  ============  ============  ==========  ==========

The bad case, the functional constraints with 1 ns of setup uncertainty,
fails as it must (``make top-flat-timing-bad``: -1,211.8 ps).

Setup at SS, worst ends::

  -241.81 u_slice7/u_grant_write.row5_calendar[231]  ->  u_scan_end.stage[13]
  -227.87 u_slice7/g_bank[1].g_half[0].u_data.bist_row_odd  ->  u_scan_end.stage[8]
  -146.11 u_reset_tree.leaf_rst_n[6]  ->  u_isolation7.u_outer_copy.stage
  -123.14 u_slice4/u_requests.req_valid[0]  ->  u_requests.lane_valid[8]
  -116.90 u_arbiter.gnt_dest[28]  ->  u_slice4/u_grant_read.g0_port_dest[4]
  -104.33 sch_rx_data[32]  ->  u_sch_rx.credit_amount[4]
   -93.67 u_slice7/u_registers.cfg_rdata[23]  ->  u_answer_stage.stage[23]

The worst ends are the chains' last flops inside slice 7, at the east end,
into the top's chain end flops beside the ``scan_out`` pins at the west end.
These hops carry the chains only in shift, at 10 ns, but they are plain
data paths, so the functional modes time them at the core period. The
request lanes and grants of the far slices, the reset tree into the outer
isolation copy of slice 7, the credit inputs of the east end and the
register answers of slice 7 follow. Inside the slices no path misses.

Hold at SS in func_sw_off misses by 6.4 ps at ``sch_tx_data[58]``, an output
of the east end, against the mean arrival of the whole design's registers,
which the slices' registers move later than the top's own.

Unchecked
---------

The slices' memories have typical views with a 10% derate, so these figures
are estimates.
