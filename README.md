# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

![routed slice](runs/slice_route_9.png)

The routed slice (311.472 x 118.8 um, run slice_route_9): the two clusters of
data macros at the ends, the row of register files along the inner edge and
the logic between them.

## Targets and results

Figures come from the runs named, on the RTL of commit `8d9787b` (slice) and
`13dcc5b` (top), with the layouts of commit `82d40d9`; `runs/` holds each
run's record. Figures that rest on the memories' typical-only views are
estimates.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 1.111 ns | +33.3 ps | -277.8 ps; flat -241.8 ps | slice_signoff_2; top_signoff_1; flat_timing_1 |
| Hold at SS and FF | 0 | +8.0 ps | +3.4 ps; flat -6.4 ps (func_sw_off, SS) | slice_signoff_2; top_signoff_1; flat_timing_1 |
| Cells in, cells out per cycle | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | both benches, `+test=workload` |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_2 (bench figure) |
| Static IR drop at full load | 0.4% slice, 2.0% top, a rail | 0.37% | VDD 4.23%, VDD_SW 4.94% (memories at their Liberty power); 2.15% and 1.67% at the specification's | slice_signoff_2; top_signoff_1; top_checks_1 |
| IR drop of VDD with VDD_SW off | 2.0% top | | 2.15% | top_checks_1 |
| Idle standard-cell power | 15% of full load | 11.54% (estimate) | not measured | slice_power_2 |
| SLVT share | 28% of cells | 0% | 0% | slice_route_9; top_checks_1 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,288 | 22,437 | slice_signoff_2; top_route_3 |
| Memory BIST in gate-level simulation | every macro passes | 19 macros pass on the final netlist | | slice_signoff_2 (gatesim) |
| Four-state clamp simulation | no unknown past a clamp | | passes on the final netlists | top_checks_1 |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | egr4_data[15] misses by 1.2 ps, the rest pass | slice_signoff_2; top_signoff_1 |

## Status

The slice is signed off: its recorded whole run ends in SIGNOFF PASS
(slice_signoff_2). The top is not signed off. It routes to a GDS with no
router marker, and its recorded whole sign-off (top_signoff_1) passes 22
checks, DRC, LVS, routing, equivalence, crossings, coverage, mutants and hold
among them. It fails setup, the gate-level runs and the drop, and the audit
of its functional constraints did not end within its hour, so the sdc,
exceptions, clocks and constrained checks have no result; all stand in
`signoff/pending`. Flat timing across both levels has run in every mode at
both corners (flat_timing_1).

The RTL is frozen at commit `13dcc5b`. The slice outline that 53%
utilization gives is 311.472 x 118.8 um, and the die that it makes is
1,323.088 x 268.92 um. A later RTL change needs a report, a review or a
failing test that asks for it.

Closed:

- specification, plan with floorplan and budgets, review table
  ([doc/design_review.rst](doc/design_review.rst)), protocol models
- RTL of both levels at full size, with 32 destinations (doc/plan.rst,
  Destinations)
- both benches pass in Verilator and the four-state simulator, with 100% line
  and branch coverage; the slice's catch 29 of 30 and 19 of 20 mutants, the
  top's 29 of 30 and 19 of 20 of the top's own logic
- slice: routed database, GDS, LEF and a Liberty view per corner, each
  written in a session of its own; whole sign-off passes
- top: routed database and GDS on the slice's views; scan shift through all
  sixteen chains, no control output unknown from the first reset edge, and
  no unknown past a clamp with slices 4 to 7 forced unknown, all on the final
  netlists of both levels (top_checks_1)

Open (each with its figure in `signoff/pending`):

- top setup: the far slices' request lanes and grants cross up to 1.15 mm
  in one cycle (about -120 to -300 ps); the fix adds a cycle to the
  request-to-grant loop and needs the plan's review (top_route_3)
- top setup: the chains' ends in slice 7 into the chain end flops at the
  west end, the reset tree into slice 7's isolation copy, the credit inputs
  and slice 7's register answers (flat_timing_1)
- top gate-level simulation: the memory wrapper's one-port assertion fires
  before the slices' reset has acted, from random starts, since the top
  resets the slices through synchronous copies
- top drop: VDD 2.15% against 2.0% at the west end's north half
- the top's constraint audit (sdc, exceptions, clocks, constrained), which
  did not end within its hour on the routed top
- idle power of the whole buffer

## Building and testing

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD, Yosys, Verilator, KLayout and the tools listed in
[tools/README.rst](tools/README.rst), which names the tool that runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | the test command of continuous integration (`scripts/ci.sh`): lock, both benches with mutants and coverage, the slice flow to placement with its floorplan, scan, reset and equivalence checks, early sign-off of both levels, the BIST bench, the clamp simulation on the RTL |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks with their bad cases |
| `make bench-slice`, `make bench-top` | the testbenches in Verilator |
| `make model` | the protocol models (outside CI) |
| `make slice-final slice-gds slice-abstract` | the slice from RTL to routed database, GDS and views |
| `make top-final top-gds` | the top from RTL to routed database and GDS on the slice's views |
| `make top-flat-timing` | flat timing across both levels, every mode, slow and fast corner |
| `make top-scan-shift top-xcheck top-clamp` | scan shift, reset and clamp simulations on the final netlists |
| `make top-ir-sw-off`, `make slice-power slice-slvt top-slvt` | drop with VDD_SW off, idle power, SLVT share |

Documents: [doc/plan.rst](doc/plan.rst) (specification, floorplan, clocking,
budgets), [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/design_review.rst](doc/design_review.rst), [doc/models.rst](doc/models.rst),
[doc/integration.rst](doc/integration.rst), [doc/power.upf](doc/power.upf).
