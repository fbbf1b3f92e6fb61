Slice sign-off from a clean checkout, half-pitch register-file grid
=====================================================================

``make signoff`` ran on a clean clone of commit ``88c401f`` from 23:09 UTC
with an empty home folder (top_signoff_6). The slice, with M5 straps of
0.12 um at 0.9 um over its register files (slice_route_12), was rebuilt from
its RTL and came out byte for byte as the working build (the same DEF and
netlist). Its sign-off ran beside the top's layout with eight cores and took
power and drop over the workload's steady window::

  SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that stands alone, since it
compares with a folder outside the repository; ``signoff lock`` passed in
the working checkout.

=====================================  ==================  ==================
Figure                                 slice_signoff_6     slice_signoff_7
=====================================  ==================  ==================
Grid over the register files           M5 0.216 um, 1.8    M5 0.12 um, 0.9 um
Setup, every mode and corner           +29.1 ps            +39.3 ps
Hold, every mode and corner            +9.6 ps             +5.0 ps
Power at SS on the workload            122.57 mW           122.70 mW
Drop, ``VDD`` / ``VSS``                0.18% / 0.20%       0.256% / 0.269%
DRC violations                         0                   0
Line and branch coverage               100%, 100%          100%, 100%
Mutants caught, all and control        96.7%, 95.0%        96.7%, 95.0%
Cells at synthesis                     28,516              28,516
Die                                    311.472 x 118.8 um  311.472 x 118.8 um
=====================================  ==================  ==================

The worst setup runs from ``u_grant_read.g2_repeat`` into the link
memory's read address, the worst hold at FF from ``ing_data[244]`` into
``u_enqueue.capture_data[244]``. Of the 122.70 mW, 108.77 mW is the memories'
Liberty power with the specification's figures added. The drop's worst
point on both rails is ``u_finish.u_macro`` (1.61 mV on ``VDD``, 1.69 mV on
``VSS``), within the limit of 0.4%.

The project's own checks in the same run passed on the final netlist: scan
shift through 8 chains (5,019 flops), the reset check and the SLVT share
(0%), each with its bad case failing as it must.
