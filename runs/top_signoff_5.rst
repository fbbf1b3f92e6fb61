Release 1.0.1 runs
==================

Three runs of ``make signoff`` started from clean clones with an empty home
folder. None of them reached its end with every check passed, and none was
left to end in this session.

==========  =======================================  ==========================================
Commit      Started and stopped (UTC)                How it ended
==========  =======================================  ==========================================
3ef8401     16:43, stopped at 18:18                  The slice's drop check at 1.25 times full
                                                     load stopped at its first register in
                                                     OpenROAD's solver, which found no instance
                                                     by the timer's name (``PSM-0029``)
333c04d     18:20, stopped at 18:31                  Stopped once the slice's check was seen to
                                                     miss the kit's layer resistances in that
                                                     solver (``PSM-0021``)
3b29e29     18:32, running when the session ended    See below
==========  =======================================  ==========================================

The first run gave the same slice and top layouts, byte for byte, as the
working build on which the grid changes were judged (sha256 of the DEF and
netlist of both levels), and SIGNOFF PASS for the slice (slice_signoff_6).
Its top sign-off had passed 19 checks when it was stopped. The third run
gave SIGNOFF PASS for the slice again at 18:52, and its top sign-off had
passed these checks by 19:50::

  PASS  size, structure, equiv, design, crossings, rtl, bench, gatesim, coverage, mutants,
        placement, grid, macros, parasitics, electrical, slack (60 of 60), corners, power, lvs

Routing, drop, the constraint audit, levels and goals had not ended. DRC
ended at 20:36 and failed::

  FAIL  drc  3 of 4 items passed, 5773 s
    fail rule/M4.W.3: 4909 of 'M4 vertical width may not be an even integer multiple of its
         minimum width' at (489.63, 122.80) in voq_top, (491.21, 122.80) in voq_top, ...
    note: the deck ran on 719 of the die's 3591 windows

The markers are the vertical edges, 0.096 um long, of the M4 shapes of the
new vias between the register files' M4 pins and the 0.216 um M5 straps
over them (two long cuts, 0.216 x 0.096 um of M4; at (489.63, 122.80) a via
of u_cal1 in slice 1). Release 1.0's vias there had 0.024 um of M4 in y.
The slice's own DRC ran on 77 of its 384 windows and drew none of them. The
variant with 0.12 um straps at 0.9 um over the register files, whose vias are
those of release 1.0, read 0.256% and 0.269% in sign-off's drop check
(``runs/ir_125_4.rst``) and is the fix to try.
Its power and drop steps ran the drop checks in one OpenROAD session with
Liberty loaded, in which the solver adds its own power of a cell to the
power set for it: the top's ``VDD`` read 3.46% at 1.25 times full load at a
clock buffer in the north strip, where sign-off's check at full load reads
1.63%. The checks now run a power session and a grid session
(``tools/drop.sh``, commit ``b356175``), which the layouts do not depend on.
Release 1.0 took 4 h 26 min from a clean checkout; the length of this
release's run is not known yet.

Checks on the release layouts in the working build
--------------------------------------------------

The working build holds the same layouts (commit ``3b29e29``). The project's
checks ran there:

==============================================  ==============================  ==========
Check                                           Figure                          Result
==============================================  ==============================  ==========
Flat setup, func / func_sw_off / shift, SS      +7.0 / +5.2 / +403.2 ps         pass
Flat hold, func / func_sw_off / shift, FF       +7.5 / +8.1 / +7.5 ps           pass
Clock arrivals, spread, top less slices         107.0 ps, -2.5 ps (SS)          fail at SS
                                                60.2 ps, +7.2 ps (FF)
SLVT share                                      0%                              pass
Power intent                                    2,336 of 2,336 clamps           pass
Isolation gates by name                         2,344 of 2,344                  pass
Scan shift                                      16 chains, 43,389 flops         pass
Reset check                                     24 control bits known           pass
Clamp simulation                                no unknown in 2,527 cycles      pass
Memory BIST through AXI4-Lite                   152 of 152 macros               pass
==============================================  ==============================  ==========

The bad cases of flat timing, clock arrivals, the power intent check and the
clamps by name failed as they must; the other checks' bad cases were not run
in the working build. The clock arrivals miss the 100 ps spread
at SS by 7 ps: slice 7's clock pin is reached at 685.5 ps, 12 to 37 ps after
the other slices' (648.5 to 673.2 ps), and its registers span 955.5 to
995.7 ps, against 888.6 to 957.8 ps over the top's registers. Release 1.0's
layout read 63.0 ps. The top's tree balances its own leaves to the slices'
mean, and the branch to slice 7 through its clock gate came out late on this
layout; the cause was not found in this session.

Sign-off's slack run on this layout (``--only slack``, its own folder) gave
+2.4 ps of setup (``sch_rx_data[33]`` into ``u_sch_rx.credit_amount[10]``)
and +8.1 ps of hold (shift, FF), and its drop run on the build before the
scan-input cells 1.63%, 1.75% and 1.65% (runs/ir_125_4.rst).
