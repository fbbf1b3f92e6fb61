# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

<img src="runs/top_route_9.png" alt="routed top" width="900">

The routed top (1,323.088 x 268.92 um, run top_route_9): the eight slices in
two rows, the switched row north, the end regions west and east, and the
registered stages in the channel between the rows.

## Targets and results

Figures come from one `make signoff` on a clean checkout of commit `e4a58a5`
(runs slice_signoff_5 and top_signoff_4, and the layout top_route_9) unless a
row names another run. The power and drop targets run on their own
(about an hour) and ran on the same layouts, rebuilt byte for byte in a
working tree of the same commit. `runs/` holds each run's record. Figures
that rest on the memories' typical-only views are estimates.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV, every mode | 1.111 ns | +50.5 ps | +6.0 ps; flat across both levels +14.6 ps (func), +7.7 ps (func_sw_off), +411.7 ps (shift) | slice_signoff_5; top_signoff_4 |
| Hold at SS and FF, every mode | 0 | +5.7 ps | +2.1 ps; flat +3.6 ps (func), +2.4 ps (func_sw_off), +3.6 ps (shift) | slice_signoff_5; top_signoff_4 |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | pass, at sign-off and flat | slice_signoff_5; top_signoff_4 |
| Cells in and out per cycle, sustained | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | bench figures of both runs |
| Back-to-back grants of one destination, 1,000 cycles | 1 cell a cycle | 1.000 | 1.000 | bench figures of both runs |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_5 |
| Static drop at 1.25 times full load, a rail, both levels | 3% (2.5% top, 0.5% slice) | 0.32% | VDD 2.06%, VDD_SW 1.25%, VSS 1.26%; sums 2.38%, 1.56%, 1.55% | ir_125_3 |
| Static drop at the workload's power, sign-off's own check | 2.0% top, 0.4% slice, a rail | 0.37% | VDD 1.79%, VDD_SW 1.95%, VSS 1.97% | slice_signoff_5; top_signoff_4 |
| Drop of VDD with VDD_SW off | 3% | 0.32% | 2.06% at 1.25 times full load (sum 2.38%); 1.09% at the workload | ir_125_3; top_signoff_4 |
| Idle standard-cell power, all slices on | 15% of full load | 11.17% (estimate) | 11.85% for the whole buffer (estimate) | slice_signoff_5; buffer_power_3 |
| Power at full load, whole buffer | reported | | 121.93 mW of cells, 509.87 mW of memories (estimate) | buffer_power_3 |
| SLVT share | 28% of cells | 0% | 0% | slice_signoff_5; top_signoff_4 |
| Die, outline at RTL freeze | 37,003 um2 slice, 355,806 um2 top | 311.472 x 118.8 um | 1,323.088 x 268.92 um | slice_signoff_5; top_signoff_4 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,516 | 24,280 | slice_signoff_5; top_signoff_4 |
| Memory BIST in simulation of the final netlist | every macro passes | 19 of 19 | 152 of 152, read through AXI4-Lite | slice_signoff_5 (gatesim); top_signoff_4 (`make top-bist`) |
| Four-state clamp simulation of the final netlists | no unknown past a clamp; slices 4 to 7 pass again after power-up | | pass | top_signoff_4 (`make top-clamp`) |
| Power intent against the final netlist | every switched output through a named clamp in an always-on row | | 2,336 of 2,336 | top_signoff_4 (`make top-upf-check`) |
| Clock arrival over both levels' registers | spread 100 ps, top less slices 30 ps | | 63.0 ps, +4.2 ps (SS); 44.2 ps, +6.9 ps (FF) | top_signoff_4 (`make top-clock-arrivals`) |

## Status

Both levels are signed off. One `make signoff` from a clean checkout of
commit `e4a58a5` ended in SIGNOFF PASS for the slice (slice_signoff_5, 27
checks) and for the top (top_signoff_4, 28 checks, the constraint audit and
DRC among them), and every project check in that run passed with its bad
case failing: flat timing across both levels, scan shift through 16 chains,
the reset and clamp simulations, memory BIST of all 152 macros, the power
intent check, the clamps by name, the drop with VDD_SW off, the SLVT share,
the clock arrivals, the slice's idle ratio and the hand-off views.
`signoff/pending` is empty.

This commit is release 1.0. Its design, constraints, flow, scripts, benches
and sign-off configuration are those of `e4a58a5`; it adds the records of
that run, these figures and the emptied pending list. `make handoff` builds
the hand-off views from it ([doc/handoff.rst](doc/handoff.rst)).

Closed:

- specification, plan with floorplan, budgets and power, review table
  ([doc/design_review.rst](doc/design_review.rst)), protocol models at the
  four-cycle request loop
- RTL of both levels at full size; both benches pass in Verilator and the
  four-state simulator, with the models' counterexamples as top cases
- slice: whole sign-off, scan shift, reset check, SLVT share and idle ratio
- top: die at the outline at RTL freeze; whole sign-off with setup and hold
  in every mode and corner, DRC (0 in 719 windows), LVS, routing, drop at
  the workload's power, gate-level runs, equivalence, crossings, coverage,
  mutants and the constraint audit (top_signoff_4); flat timing, clock
  arrivals, scan shift through 16 chains and the reset check
- memory BIST of all 152 macros, the clamp simulation, the power intent
  check and the clamps by name on the final netlists of both levels
- power of the whole buffer, idle at 11.85% of full load (buffer_power_3,
  estimate), with the upstream holding the ingress buses without valid as
  [doc/interface.rst](doc/interface.rst) states; buses that change in every
  idle cycle cost 21.60% (buffer_power_2)
- drop at 1.25 times full load within 3% on every rail, VDD with VDD_SW off
  included (ir_125_3, maps in `runs/ir_125_3_*.png`)
- hand-off views of both levels (`make handoff`, [doc/handoff.rst](doc/handoff.rst))
  and integration notes ([doc/integration.rst](doc/integration.rst))

Open: nothing in `signoff/pending`. The thinnest margins are the credit legs
from `sch_rx_data` into the top's credit registers, +6.0 ps of setup and
+2.1 ps of hold at sign-off. The RTL was frozen at commit `13dcc5b` and has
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
| `make handoff` | the hand-off views of both levels in `build/handoff/` ([doc/handoff.rst](doc/handoff.rst)) |

Each check above has a bad-case target of the same name with `-bad`, which
must fail. `make signoff` runs all of them except the power and drop
targets, which take about an hour and run on their own.

Documents: [doc/plan.rst](doc/plan.rst) (specification, floorplan, clocking,
budgets), [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/design_review.rst](doc/design_review.rst), [doc/models.rst](doc/models.rst),
[doc/integration.rst](doc/integration.rst), [doc/handoff.rst](doc/handoff.rst),
[doc/power.upf](doc/power.upf).
