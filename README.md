# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

<img src="runs/top_route_11.png" alt="routed top" width="900">

The routed top (1,323.088 x 268.92 um, run top_route_11): the eight slices in
two rows, the switched row north, the end regions west and east, and the
registered stages in the channel between the rows.

## Targets and results

The figures below come from one `make signoff` on a clean checkout of
commit `8180533` (release 1.0.1, tag `v1.0.1`), which rebuilt both layouts
(slice_route_12, top_route_11), ran the sign-off command at both levels
(slice_signoff_8, top_signoff_7) and every project check with its bad case,
the whole buffer's power (buffer_power_5) and the drop at 1.25 times full
load (ir_125_6) beside the top's sign-off, and wrote the hand-off views, in
1 h 40 min (release 1.0: 4 h 26 min). Later commits change records only.
Figures that rest on the memories' typical-only views are estimates.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV, every mode | 1.111 ns | +39.3 ps | +8.4 ps; flat across both levels +4.9 ps (func), +2.5 ps (func_sw_off), +404.6 ps (shift) | slice_signoff_8; top_signoff_7 |
| Hold at SS and FF, every mode | 0 | +5.0 ps | +2.6 ps; flat +6.6 ps at FF in every mode | slice_signoff_8; top_signoff_7 |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | pass, at sign-off and flat | slice_signoff_8; top_signoff_7 |
| Cells in and out per cycle, sustained | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | slice_signoff_8; buffer_power_5 |
| Back-to-back grants of one destination, 1,000 cycles | 1 cell a cycle | 1.000 | 1.000 | slice_signoff_8; top_signoff_7 |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_8 |
| Static drop at 1.25 times full load, a rail, both levels | 3% (2.5% top, 0.5% slice) | 0.23% `VDD`, 0.27% `VSS` | `VDD` 2.15%, `VDD_SW` 2.18%, `VSS` 2.06%; sums 2.38%, 2.41%, 2.33% | ir_125_6 |
| Static drop at full load, sign-off's own check | 2.0% top, 0.4% slice, a rail | 0.256% `VDD`, 0.269% `VSS` | 1.70% `VDD`, 1.75% `VDD_SW`, 1.65% `VSS` | slice_signoff_8; top_signoff_7 |
| Drop of VDD with VDD_SW off | 3% | | 2.15% at 1.25 times full load (sum 2.38%); 1.60% at the workload | ir_125_6 |
| Idle standard-cell power, all slices on | 15% of full load | 12.00% (estimate) | 12.58% for the whole buffer (estimate) | top_signoff_7; buffer_power_5 |
| Power at full load, whole buffer | reported | | 123.58 mW of cells, 510.17 mW of memories (estimate) | buffer_power_5 |
| SLVT share | 28% of cells | 0% | 0.39% (272 cells from the ECO stage) | top_signoff_7 |
| Die, outline at RTL freeze | 37,003 um2 slice, 355,806 um2 top | 311.472 x 118.8 um | 1,323.088 x 268.92 um | slice_signoff_8; top_signoff_7 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,516 | 24,135 | slice_signoff_8; top_signoff_7 |
| Memory BIST in simulation of the final netlist | every macro passes | 19 of 19 | 152 of 152, read through AXI4-Lite | slice_signoff_8; top_signoff_7 |
| Four-state clamp simulation of the final netlists | no unknown past a clamp; slices 4 to 7 pass again after power-up | | pass | top_signoff_7 |
| Power intent against the final netlist | every switched output through a named clamp in an always-on row | | 2,336 of 2,336 | top_signoff_7 |
| Clock arrival over both levels' registers | spread 100 ps, top less slices 30 ps | | 80.2 ps, -17.5 ps (SS); 46.0 ps, +1.6 ps (FF) | top_signoff_7 |

## Status

Release 1.0.1 (tag `v1.0.1`, commit `8180533`) is signed off at both levels.
One `make signoff` from a clean checkout ended in SIGNOFF PASS for
`voq_slice` and `voq_top`, with every project check passing and each bad
case failing as it must, the whole buffer's power and the drop at 1.25 times
full load with their maps among them, and `make handoff` wrote every view
(`runs/top_signoff_7.rst`). Against release 1.0 it takes power and drop at
sustained full load at both levels, runs the project's drop checks in the
solver and load model of sign-off's drop check, puts the slice's register
files under M5 straps at half the core's pitch, adds a centre-line M7 pair
over each slice at the top, holds the top's clock-tree branch cells in place,
copies shared inverters that the placement pulled away from their drivers,
gives the credit legs super-low-threshold cells and pads 74 scan inputs in
the ECO stage, runs the power and drop checks inside `make signoff`, and
hands over IR maps, power tables and SDC that stand alone
(`runs/ir_125_4.rst`, `runs/top_route_11.rst`, [doc/handoff.rst](doc/handoff.rst)).

Weaknesses that stay:

- the credit legs from `sch_rx_data` into the top's credit registers keep a
  few picoseconds: +2.6 ps of hold at sign-off and +2.5 ps of setup in the
  flat check, whose reference comes 16 ps later, since the clock tree
  balances the top's registers to a slice insertion of 262 ps where this
  slice takes 272 ps (top's registers 17.5 ps before the slices' at SS); the
  plan (Scheduler link) gives what a register at the pins would cost
- the ECO stage's round of low-threshold twins also takes clock-tree cells
  (15 clock buffers of the final netlist); the clock arrival check passes
  with them
- sign-off's DRC of the top ran on 719 of the die's 3,591 windows
- the idle figure holds only while the upstream keeps the ingress buses
  still without valid ([doc/interface.rst](doc/interface.rst)); an upstream
  that changes them in every idle cycle raised it to 21.60% on top_route_8
  (`runs/buffer_power_2.rst`), which the next release takes on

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
