# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

<img src="runs/top_route_10.png" alt="routed top" width="900">

The routed top (1,323.088 x 268.92 um, run top_route_10): the eight slices in
two rows, the switched row north, the end regions west and east, and the
registered stages in the channel between the rows.

## Targets and results

The layouts of this commit are those of release 1.0.1 in progress
(top_route_10 on the slice of slice_signoff_6), which take power and drop at
sustained full load, the workload's steady window. The slice's figures come
from one `make signoff` on a clean checkout of commit `3b29e29`, which gave
the same layouts. That run's top sign-off had not ended when these figures
were written, so the top's come from sign-off runs of single checks and from
the project's checks on the same layouts in a working build
(`runs/top_signoff_5.rst`). Figures that rest on the memories' typical-only
views are estimates.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV, every mode | 1.111 ns | +29.1 ps | +2.4 ps; flat across both levels +7.0 ps (func), +5.2 ps (func_sw_off), +403.2 ps (shift) | slice_signoff_6; top_route_10 (`--only slack`), top_signoff_5 |
| Hold at SS and FF, every mode | 0 | +9.6 ps | +8.1 ps; flat +7.5 ps (func), +8.1 ps (func_sw_off), +7.5 ps (shift) | slice_signoff_6; top_route_10, top_signoff_5 |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | pass, at sign-off and flat | slice_signoff_6; top_route_10 |
| Cells in and out per cycle, sustained | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | slice_signoff_6; buffer_power_4 |
| Back-to-back grants of one destination, 1,000 cycles | 1 cell a cycle | 1.000 | 1.000 | slice_signoff_6; top_signoff_4 (RTL and bench unchanged) |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_6 |
| Static drop at 1.25 times full load, a rail, both levels | 3% (2.5% top, 0.5% slice) | 0.22% `VDD`, 0.26% `VSS` | `VDD` 2.04%, `VDD_SW` 2.18%, `VSS` 2.06%; sums 2.26%, 2.40%, 2.32% | ir_125_5 (working build) |
| Static drop at full load, sign-off's own check | 2.0% top, 0.4% slice, a rail | 0.18% `VDD`, 0.20% `VSS` | 1.63% `VDD`, 1.75% `VDD_SW`, 1.65% `VSS` (build before the scan-input cells) | slice_signoff_6; ir_125_4 |
| Drop of VDD with VDD_SW off | 3% | | 2.05% at 1.25 times full load (sum 2.27%); 1.60% at the workload | ir_125_5 (working build) |
| Idle standard-cell power, all slices on | 15% of full load | 11.44% (estimate) | 12.03% for the whole buffer (estimate) | slice_signoff_6; buffer_power_4 |
| Power at full load, whole buffer | reported | | 123.35 mW of cells, 509.82 mW of memories (estimate) | buffer_power_4 |
| SLVT share | 28% of cells | 0% | 0% | slice_signoff_6; top_signoff_5 |
| Die, outline at RTL freeze | 37,003 um2 slice, 355,806 um2 top | 311.472 x 118.8 um | 1,323.088 x 268.92 um | slice_signoff_6; top_route_10 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,516 | 24,280 (RTL unchanged since release 1.0) | slice_signoff_6; top_signoff_4 |
| Memory BIST in simulation of the final netlist | every macro passes | 19 of 19 | 152 of 152, read through AXI4-Lite | slice_signoff_6; top_signoff_5 |
| Four-state clamp simulation of the final netlists | no unknown past a clamp; slices 4 to 7 pass again after power-up | | pass | top_signoff_5 |
| Power intent against the final netlist | every switched output through a named clamp in an always-on row | | 2,336 of 2,336 | top_signoff_5 |
| Clock arrival over both levels' registers | spread 100 ps, top less slices 30 ps | | **107.0 ps**, -2.5 ps (SS); 60.2 ps, +7.2 ps (FF) | top_signoff_5 |

## Status

Release 1.0 (tag `v1.0`) is signed off at both levels. Release 1.0.1 is in
progress and not tagged. Against release 1.0 it takes power and drop at
sustained full load at both levels, runs the project's drop checks in the
solver and load model of sign-off's drop check, widens the slice's M5 straps
over its register files, adds a centre-line M7 pair over each slice at the
top, pads 74 scan inputs in the top's ECO stage for hold in shift, runs the
power and drop checks inside `make signoff`, and hands over IR maps, power
tables and SDC that stand alone (`runs/ir_125_4.rst`,
`runs/top_route_10.rst`).

Closed on the layouts of this commit:

- slice: whole sign-off from a clean checkout (slice_signoff_6), scan shift,
  reset check, SLVT share and idle ratio
- top: sign-off's size, structure, equivalence, design, crossings, RTL,
  bench, gate-level runs, coverage, mutants, placement, grid, macros,
  parasitics, electrical, slack, corners, power and LVS checks in the clean
  run (its DRC failed, below); flat timing, scan shift through 16 chains, the reset and clamp
  simulations, memory BIST of all 152 macros, the power intent check, the
  clamps by name and the SLVT share in the working build
- power of the whole buffer at full load and idle (buffer_power_4)
- drop at full load in sign-off's check at both levels, and at 1.25 times
  full load within 3% a rail in the project's checks (ir_125_5, working
  build), whose load model and figures now agree with sign-off's

Open:

- one `make signoff` from a clean checkout of this commit to its end: the
  top's routing, drop, DRC and constraint audit on these layouts, the drop
  checks at 1.25 times full load and the hand-off views inside that run, and
  its length against release 1.0's 4 h 26 min; then the tag `v1.0.1`
- DRC: the top's DRC in that run failed rule M4.W.3 with 4,909 markers,
  all on the M4 of the new vias over the slices' register files; the grid
  over them must change to the variant with 0.12 um straps at 0.9 um
  (`runs/top_signoff_5.rst`)
- clock arrivals: the spread over both levels' registers is 107.0 ps at SS
  against 100 ps, since slice 7's clock pin is reached 12 to 37 ps after the
  other slices' (`runs/top_signoff_5.rst`); release 1.0's layout read 63.0 ps
- the thinnest setup is on the credit legs from `sch_rx_data` into the
  top's credit registers, +2.4 ps at sign-off; the plan (Scheduler link)
  gives what a register at the pins would cost

`signoff/pending` is empty. The RTL was frozen at commit `13dcc5b` and has
changed since by review and failing runs (review rows L10, L11, D1 to D8,
and the runs named in `runs/`), last by four enable copies for the outer
clamps (top_route_9).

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
| `make top-final top-gds` | the top from RTL to routed database, ECO stage and GDS on the slice's views |
| `make top-flat-timing` | flat timing across both levels, every mode, slow and fast corner |
| `make top-scan-shift top-xcheck top-clamp` | scan shift, reset and clamp simulations on the final netlists |
| `make top-ir-sw-off`, `make slice-power slice-slvt top-slvt` | drop with VDD_SW off, idle power, SLVT share |
| `make top-clock-arrivals CLOCK_STAGE=final` | clock arrival spread and offset over the registers of both levels |
| `make top-bist` | memory BIST of all 152 macros in a simulation of the final netlists, through the AXI4-Lite port |
| `make top-upf-check top-isolation-check` | the power intent against the final netlist and placement, and the clamps by name |
| `make buffer-power` | power of the whole buffer by rail, full load and idle, and the idle ratio |
| `make top-ir-125 slice-ir-125` | drop of every rail at 1.25 times full load, both levels, with maps |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with IR maps, power tables and stand-alone SDC, after `make buffer-power slice-ir-125 top-ir-125` ([doc/handoff.rst](doc/handoff.rst)) |

Each check above has a bad-case target of the same name with `-bad`, which
must fail. `make signoff` runs all of them; the power, drop and top checks
run beside the top's sign-off.

Documents: [doc/plan.rst](doc/plan.rst) (specification, floorplan, clocking,
budgets), [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/design_review.rst](doc/design_review.rst), [doc/models.rst](doc/models.rst),
[doc/integration.rst](doc/integration.rst), [doc/handoff.rst](doc/handoff.rst),
[doc/power.upf](doc/power.upf).
