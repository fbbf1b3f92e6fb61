Slice route, ninth run
======================

The slice was rebuilt from an empty build folder with ``make slice-final
slice-gds slice-abstract slice-picture`` on the RTL of commit 8d9787b,
which is frozen since. The only change of the layout's inputs against
slice_route_8 is the 80 ps minimum input delay on the inner-edge inputs
(``gnt_*``, ``cfg_*``). With a minimum of 0 the hold repair padded the
register-bus inputs with about 80 ps of buffers at SS, and seven of them
missed setup by up to 13 ps at sign-off (slice_signoff_1). The top drives
these inputs from registers and closes their hold at the slice pins, so the
slice no longer pads them (plan, Timing budgets). The whole run took about
15 minutes on four threads.

========================  ==============  ==============
Final database            slice_route_8   slice_route_9
========================  ==============  ==============
Setup WNS, SS             -17.1 ps        +20.2 ps
Hold WNS, SS and FF       +4.8 ps         +9.9 ps
Router markers            0               0
Utilization               56.2%           56%
Outline                   311.472 x 118.8 311.472 x 118.8
SLVT cells                0               0 of 37,099
========================  ==============  ==============

The figures are the flow's own, on its extracted wires at SS and FF
(``flow/slice/finish.tcl``). The sign-off of this layout is
slice_signoff_2. The layout picture is ``runs/slice_route_9.png``.
