# bad case of the flat timing check: the functional constraints with a setup
# uncertainty that leaves no path enough time
set mode func
source [file join [file dirname [info script]] ../../constraints/voq_top.sdc]
set_clock_uncertainty -setup 1000 [get_clocks clk_core]
