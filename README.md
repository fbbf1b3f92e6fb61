# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

![routed slice](runs/slice_route_10.png)

The routed slice (311.472 x 118.8 um, run slice_route_10): the two clusters of
data macros at the ends, the row of register files along the inner edge and
the logic between them.

## Targets and results

Figures come from the runs named, on the RTL of commit `b0bc978` (slice) and
`2c68de5` (top) and the flow of commit `ecbfe35`; `runs/` holds each run's
record. The top's whole sign-off run (top_signoff_2) is on the routed layout
before its ECO stage (top_route_5); the ECO stage (top_eco_1) was judged by
the sign-off's slack and electrical checks and by flat timing, and its
other checks are named where they ran. Figures that rest on the memories'
typical-only views are estimates.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 1.111 ns | +50.5 ps | -102.6 ps before the ECO stage, +1.9 ps after; flat +5.6 ps (func), -14.1 ps (func_sw_off) | slice_signoff_3; top_signoff_2; top_eco_1 |
| Hold at SS and FF, every mode | 0 | +5.7 ps | -25.8 ps (shift, FF) before the ECO stage, +5.9 ps after; flat +5.7 ps | slice_signoff_3; top_signoff_2; top_eco_1 |
| Cells in, cells out per cycle | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | both benches, `+test=workload` |
| Back-to-back grants of one destination, 1,000 cycles | 1 cell a cycle | 1.000 | 1.000 | both benches, `back_to_back` |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_3 (bench figure) |
| Static IR drop at full load | 0.4% slice, 2.0% top, a rail | 0.37% | VDD 1.78%, VDD_SW 1.95%, VSS 1.98% | slice_signoff_2; top_signoff_2 |
| IR drop of VDD with VDD_SW off | 2.0% top | | 1.01% | top_route_4 (`make top-ir-sw-off`) |
| Idle standard-cell power | 15% of full load | 11.17% (estimate) | not measured | slice_signoff_3 (`make slice-power`) |
| SLVT share | 28% of cells | 0% | 0% | slice_signoff_3; top_route_4 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,516 | 24,270 | slice_signoff_3; top_signoff_2 |
| Memory BIST in gate-level simulation | every macro passes | 19 macros pass on the final netlist | | slice_signoff_3 (gatesim) |
| Four-state clamp simulation | no unknown past a clamp | | passes on the final netlists | top_route_4 (`make top-clamp`) |
| Clock arrival over both levels' registers | spread 100 ps, top less slices 30 ps | | 77.4 ps, -1.9 ps (SS); 48.3 ps, +2.6 ps (FF) | top_route_4 (`make top-clock-arrivals`) |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | pass after the ECO stage | slice_signoff_3; top_eco_1 |

## Status

The slice is signed off: its recorded whole run ends in SIGNOFF PASS
(slice_signoff_3), after the change of its deep threshold for the longer
request loop. The top is not signed off. Its die-crossing paths now pass a
registered stage in the channel (doc/plan.rst, Request-to-grant loop;
review rows L10 and D1 to D8), its clock is a placed trunk balanced to the
slices' registers (top_cts_1), its grid drops within 2.0% (top_ir_3) and
its gate-level runs pass from every start. Its recorded whole run
(top_signoff_2) ends in SIGNOFF FAIL: 21 checks pass, DRC, LVS, routing, gate-level runs and the drop among them; setup at the credit inputs and shift hold at the AXI4-Lite inputs miss before the ECO stage, the die is 268 um2 over the outline at RTL freeze, and the constraint audit was stopped. With the ECO stage on the routed
database, the sign-off's slack check passes every mode and corner
(top_eco_1).

The RTL was frozen at commit `13dcc5b` and has changed since by review and
failing runs: the registered stages on the die-crossing paths (review L10,
D1 to D8), the slices' reset copies cleared by the reset port (L11), and
the credit read's phase and the chain ends (top_route_4). The slice outline
is 311.472 x 118.8 um. The die at RTL freeze was 1,323.088 x 268.92 um; the
routed top is 1,324.088 um wide (top_route_5).

Closed:

- specification, plan with floorplan and budgets, review table
  ([doc/design_review.rst](doc/design_review.rst)), protocol models at the
  four-cycle request loop
- RTL of both levels at full size, with 32 destinations (doc/plan.rst,
  Destinations)
- both benches pass in Verilator and the four-state simulator, in twelve and
  ten runs, with the message model's counterexamples as top cases; top
  coverage 94.3% of lines and 91.4% of branches, mutants 29 of 30 and 19 of
  20 caught
- slice: routed database, GDS, LEF and a Liberty view per corner; whole
  sign-off passes; scan shift, reset check, SLVT share and idle power pass
- top: routed database and GDS; gate-level runs, LVS, routing, equivalence,
  crossings, coverage, mutants, drop of every rail and the project's scan
  shift (16 chains), reset, clamp, SLVT and clock arrival checks pass on the
  layout of top_route_5; the ECO stage closes setup and hold at sign-off

Open (each with its figure in `signoff/pending`):

- flat timing: setup -14.1 ps inside `u_credits` and `u_arbiter` in
  func_sw_off at SS, which the top's own sign-off passes (top_eco_1)
- the top's constraint audit (sdc, exceptions, clocks, constrained): the
  sign-off command searches each of 4,333 input bits on its own, about four
  hours a mode on the routed top, and the run was stopped; the same audit on
  the final netlist with ideal clocks passes, and the clock arrival check
  stands in for the clocks check (pending rows marked tool)
- the die: 1,324.088 x 268.92 um, 268 um2 over the outline at RTL freeze,
  since the east end grew by 1 um with the arbiter's longer window
  (top_signoff_2); a denser east end kept the outline but missed setup at
  the west end's sequencer counter by 121.6 ps (top_route_6)
- the layout after the ECO stage has passed the sign-off's slack,
  electrical, equivalence, gate-level, placement, power, grid, LVS, routing
  and drop checks, each run on its own (top_eco_1); its DRC and a whole run on it
  have not run
- a whole recorded run of `make signoff` from a clean checkout, and the idle
  power of the whole buffer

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

Documents: [doc/plan.rst](doc/plan.rst) (specification, floorplan, clocking,
budgets), [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/design_review.rst](doc/design_review.rst), [doc/models.rst](doc/models.rst),
[doc/integration.rst](doc/integration.rst), [doc/power.upf](doc/power.upf).
