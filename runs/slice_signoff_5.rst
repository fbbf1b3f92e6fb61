Slice sign-off from a clean checkout
====================================

``make signoff`` ran on a clean clone of commit ``e4a58a5`` with an empty
home folder. The slice's layout was rebuilt from its RTL in about five
minutes on four threads and came out byte for byte as in slice_signoff_4
(the same DEF): the slice's RTL and flow are unchanged, and the one shared
file that changed (the clamp wrapper) is not used in the slice. Its sign-off ran
beside the top's layout with eight cores and was recorded in
``runs/signoff.csv``::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that stands alone, since it
compares with a folder outside the repository; it passed in the working
checkout.

=====================================  ==================
Figure                                 slice_signoff_5
=====================================  ==================
Setup, every mode and corner           +50.5 ps
Hold, every mode and corner            +5.7 ps
Power at SS on the workload            106.97 mW
Drop at the workload, a rail           0.37%
DRC violations                         0
Line and branch coverage               100%, 100%
Mutants caught, all and control        96.7%, 95.0%
Cells at synthesis                     28,516
Die                                    311.472 x 118.8 um
=====================================  ==================

The project's own checks in the same run passed on the final netlist: scan
shift through 8 chains (5,019 flops), the reset check, the SLVT share (0%)
and the idle ratio (11.17% of full load, estimate), each with its bad case
failing as it must.
