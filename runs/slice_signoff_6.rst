Slice sign-off from a clean checkout, release 1.0.1
====================================================

``make signoff`` ran on clean clones of commits ``3ef8401`` (from 16:43 UTC)
and ``3b29e29`` (from 18:32 UTC) with an empty home folder, and both gave
the figures below; the second run's are recorded in ``runs/signoff.csv``.
The two commits differ only in the drop checks' scripts. The slice's layout, with the wider M5 straps
over its register files (``runs/ir_125_4.rst``), was rebuilt from its RTL in
about three minutes on four threads and came out byte for byte as the
working build on which the grid was judged (the same DEF and netlist). Its
sign-off ran beside the top's layout with eight cores and took power and drop
over the workload's steady window::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that stands alone, since it
compares with a folder outside the repository; it passed in the working
checkout.

=====================================  ==================  ==================
Figure                                 slice_signoff_5     slice_signoff_6
=====================================  ==================  ==================
Power window                           whole run           steady window
Setup, every mode and corner           +50.5 ps            +29.1 ps
Hold, every mode and corner            +5.7 ps             +9.6 ps
Power at SS on the workload            106.97 mW           122.57 mW
Drop, worst rail                       0.37%               0.20% (``VSS``)
DRC violations                         0                   0
Line and branch coverage               100%, 100%          100%, 100%
Mutants caught, all and control        96.7%, 95.0%        96.7%, 95.0%
Cells at synthesis                     28,516              28,516
Die                                    311.472 x 118.8 um  311.472 x 118.8 um
=====================================  ==================  ==================

The worst setup is from the ``gnt_dest[4]`` input into
``u_grant_read.g0_port_dest[4]``, and the worst hold at FF a scan input in
``u_grant_loop``. Of the 122.57 mW, 108.73 mW is the memories' Liberty power
with the specification's figures added. The drop's worst points are clock
gates (1.12 mV on ``VDD``, 1.28 mV on ``VSS``), no longer register files.

The project's own checks in the same run passed on the final netlist: scan
shift through 8 chains (5,019 flops), the reset check, the SLVT share (0%)
and the idle ratio (11.44% of full load, estimate), each with its bad case
failing as it must.
