Top route, four enable copies for the outer clamps, and hold by threshold
=========================================================================

This run starts from the flow of top_route_8 and changes two things.

* RTL: the outer clamps of each switched slice (``egr_valid``, ``egr_flow``
  and ``egr_data``, 521 gates along the slice's 311 um outer edge) took their
  enable from one copy of the sequencer's isolation. On top_route_8 that
  copy reached them through a chain of twelve buffers (380 ps), and flat
  timing missed the output budget of ``egr4_data[9]`` and nine more ports of
  slice 4 by up to 3.0 ps. ``u_outer_copy`` is now four flops, one for each
  quarter of the edge (bit k enables ``egr_data[128k+127:128k]``, and bit 1
  also ``egr_valid`` and ``egr_flow``). All four load the same value in the
  same cycle; the UPF names one strategy for each quarter. Synthesis keeps
  the four flops apart.
* ECO stage: the first build with the four copies (top_route_9a below) met
  setup in flat timing but missed hold at FF by up to 3.9 ps on the credit
  legs, from ``sch_rx_data[18]`` through the lane compare to
  ``u_sch_rx.credit_amount[7]``. The ECO stage had left these paths at 2.5
  to 5 ps in the router's timer: the compare's pins near the port carry the
  compare's long paths too, and their setup could not pay for the smallest
  delay cell (12 ps at FF for 35 ps at SS). Flat timing counts the input
  budget from the mean arrival over both levels' registers and reads them
  about 7 ps worse. The ECO stage now gives the paths from the input ports
  that come within 14 ps of hold at FF, in func or shift, the
  regular-threshold twin of each low-threshold cell on their worst path, one
  cell at a time, and keeps a swap only while the cell's outputs keep the
  14 ps setup reserve at SS. Three rounds swapped 21 cells.

Both builds ran on four threads in a worktree from the floorplan through the
ECO stage, finishing and GDS. The second build's script also held a step that
padded pins nearer the endpoint; it padded none and was taken out before the
commit. The layout was then built again from a clean checkout of commit
``e4a58a5`` in the whole run top_signoff_4, and its DEF and netlist are the
same, byte for byte.

==========================================  ==============  ==============  ==============
Figure                                      top_route_8     top_route_9a    top_route_9
==========================================  ==============  ==============  ==============
ECO stage, func SS setup (router's timer)   +12.5 ps        +9.2 ps         +9.1 ps
ECO stage, FF hold (router's timer)         +12.4 ps        +2.3 ps         +9.8 ps
Sign-off setup, every mode and corner       +7.7 ps         --              +6.0 ps
Sign-off hold, every mode and corner        +5.3 ps         --              +2.1 ps
Sign-off electrical                         pass            --              pass
Flat setup, func, SS                        -3.0 ps         +14.6 ps        +14.6 ps
Flat setup, func_sw_off, SS                 +13.5 ps        +7.7 ps         +7.7 ps
Flat setup, shift, SS                       +410.9 ps       +411.7 ps       +411.7 ps
Flat hold, func / func_sw_off / shift, FF   +5.7 ps         -1.5 / -2.6 /   +3.6 / +2.4 /
                                                            -3.9 ps         +3.6 ps
Power intent check                          pass            --              pass
Isolation gates by name                     2,344 of 2,344  --              2,344 of 2,344
==========================================  ==============  ==============  ==============

Sign-off figures come from ``signoff run signoff/voq_top.toml --only
slack,electrical,size`` on the layout (folder ``signoff_slack2`` of the
worktree). The flat figures are ``make top-flat-timing``; the power intent
and isolation figures ``make top-upf-check top-isolation-check`` with their
bad cases, which failed as they must.

Paths
-----

The egress ports of slice 4 now pass with the rest of the block in flat
timing; the worst flat setup in func is +14.6 ps. The tightest paths of the
top are now the credit legs into ``u_sch_rx``, where both checks meet at one
end, in sign-off::

  sch_rx_data[2]  -> u_sch_rx.credit_amount[7]   setup at SS    +6.0 ps  (the credit sum, six full adders)
  sch_rx_data[50] -> u_sch_rx.credit_amount[7]   hold at FF     +2.1 ps  (the lane compare into the same AO32)

The ECO stage's router timer reads the hold of these paths about 7 ps better
than sign-off and flat timing, on this layout as on top_route_8.

Unchecked here
--------------

DRC, LVS, the gate-level runs and the project's simulations of this layout
ran in the whole run top_signoff_4, not in this record.
