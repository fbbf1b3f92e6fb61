# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

<img src="runs/top_route_12.png" alt="routed top" width="900">

The routed top (1,323.088 x 268.92 um, run top_route_12): the eight slices in
two rows, the switched row north, the end regions west and east, and the
registered stages in the channel between the rows.

## Targets and results

The figures below come from one `make signoff` on a clean checkout of
commit `51192f5`, which rebuilt both layouts (slice_route_13,
top_route_12, byte for byte those of commit `cdfe8fd`'s run) and ran the
sign-off command at both levels (slice_signoff_10, top_signoff_9) with
every project check beside the top's sign-off. Later commits change
records, documents, the benches and the sign-off's job count only. Figures that rest on
the memories' typical-only views are estimates. Every project check of
that run passed, each bad case failing as it must, and the slice is signed
off. The top's sign-off ended in SIGNOFF FAIL (top_signoff_9): 26 checks
passed, DRC, LVS, slack and the drop check among them, and two failed on
top_route_12. The port registers' clock skew at SS is 62.1 ps against 55.6
ps in `func` and `func_sw_off` (6 of 192 port registers over, the earliest
`u_ingress0.arrival_valid` at 984.9 ps against a mean of 1,047 ps), and the
die covers 356,070 um2 against the outline at RTL freeze of 355,806 um2
(1,324.088 um wide, since the mended RTL widened the east end by one
micron). The top is not signed off.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV, every mode | 1.111 ns | +13.7 ps | +5.8 ps; flat across both levels +30.3 ps (func), +29.7 ps (func_sw_off), +408.8 ps (shift) | slice_signoff_10; top_signoff_9 |
| Hold at SS and FF, every mode | 0 | +4.5 ps | +3.0 ps; flat +2.9 ps (func), +0.6 ps (func_sw_off), +2.7 ps (shift) at FF | slice_signoff_10; top_signoff_9 |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | pass, at sign-off and flat | slice_signoff_10; top_signoff_9 |
| Cells in and out per cycle, sustained | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | slice_signoff_10; buffer_power_6 |
| Back-to-back grants of one destination, 1,000 cycles | 1 cell a cycle | 1.000 | 1.000 | slice_signoff_10; top_signoff_9 |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_10 |
| Static drop at 1.25 times full load, a rail, both levels | 3% (2.5% top, 0.5% slice) | 0.198% `VDD`, 0.212% `VSS` | `VDD` 2.01%, `VDD_SW` 2.18%, `VSS` 2.06%; sums 2.21%, 2.38%, 2.27% | ir_125_7 |
| Static drop at full load, sign-off's own check | 2.0% top, 0.4% slice, a rail | 0.269% worst | `VDD` 1.61%, `VDD_SW` 1.75%, `VSS` 1.65% | slice_signoff_10; top_signoff_9 |
| Drop of VDD with VDD_SW off | 3% | | 2.01% at 1.25 times full load (sum 2.21%); 1.61% at the workload | ir_125_7; top_signoff_9 |
| Idle standard-cell power, all slices on | 15% of full load | 11.31% (estimate) | 11.79% for the whole buffer (estimate) | slice_signoff_10; top_signoff_9 |
| Power at full load, whole buffer | reported | | 121.31 mW of cells, 510.32 mW of memories (estimate) | buffer_power_6 |
| SLVT share | 28% of cells | 0% | 0.74% (488 cells from the ECO stage) | slice_signoff_10; top_signoff_9 |
| Die, outline at RTL freeze | 37,003 um2 slice, 355,806 um2 top | 311.472 x 118.8 um | FAIL: 1,324.088 x 268.92 um (356,070 um2) | slice_signoff_10; top_signoff_9 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,069 | 25,142 | slice_signoff_10; top_signoff_9 |
| Memory BIST in simulation of the final netlist | every macro passes | 19 of 19 | 152 of 152, read through AXI4-Lite | slice_signoff_10; top_signoff_9 |
| Four-state clamp simulation of the final netlists | no unknown past a clamp; slices 4 to 7 pass again after power-up | | pass | top_signoff_9 |
| Power intent against the final netlist | every switched output through a named clamp in an always-on row | | 2,336 of 2,336 | top_signoff_9 |
| Clock arrival over both levels' registers | spread 100 ps, top less slices 30 ps | | 79.7 ps, +9.3 ps (SS); 65.9 ps, +15.2 ps (FF) | top_signoff_9 |

## Status

The RTL of release 1.0.1 (tag `v1.0.1`) failed five legal inputs, each now
mended at its cause and held by a testbench case that fails on release
1.0.1 and passes on this design:

- a BIST start decided in the cycle in which the port took a cell lost the
  cell (slice `bist_race`, top `top_bist_race`); the slice now holds
  `ing_ready` at 0 in the deciding cycle
- a FLOW_INCREMENT write was not used by the next re-insertion of a flow
  in a run of grants to its destination (slice `increment_run`)
- the 2-bit marker number, cleared by a control reset, came round again
  while an echo of an earlier marker with that number could still arrive,
  so credits for lost cells were counted (top `marker_ctrl_reset`,
  `marker_core_resets`); the number has 16 bits and survives a reset of
  either domain alone, with the bound it rests on in
  [doc/interface.rst](doc/interface.rst) (Scheduler link)
- a slice write taken by the AXI slave was lost when a control reset came
  in the next `clk_ctrl` cycle (top `ctrl_reset_write`)
- a cancellation debt above 4,096 credits was cut silently (top
  `top_debt`); the debt is held up to 32,768 credits, and the bound sets
  `ERROR` bit 0

The layouts were built again on this RTL (`runs/top_route_12.rst`), with
the ECO stage reaching further for super-low-threshold cells and for hold
on the input legs. One `make signoff` of commit `51192f5` from a clean
checkout signed off the slice (slice_signoff_10, SIGNOFF PASS) and passed
every project check; the top's sign-off in the same run (top_signoff_9)
passed 26 checks, DRC, LVS, equivalence, the benches, the drop check and
slack (+5.8 ps of setup, +3.0 ps of hold) among them, and failed two on
this layout: the port registers' clock skew (62.1 ps at SS, limit 55.6 ps)
and the die area (356,070 um2, limit 355,806 um2). Both need a new top
layout (the east end's density, and the clocks of the ingress port
registers), so the top is not signed off. `make handoff` passed on that
run's layouts and power results in the working checkout. The constraint
audit, one thread of about two hours a mode, waited for a free job until
LVS ended, so the top's sign-off took 5 h 19 min; `make signoff` now gives
it 11 jobs, so that no audit waits.

Open items, in `signoff/pending` with their figures (`make top-reset-order`):

- `core_reset_order`: a core reset can put a slice in reset before its
  port's `ing<i>_ready` falls, so a cell taken on the reset's first edge
  can be lost; the ready fall comes up to 1,819.7 ps after the port and
  a slice's reset input from 231.9 ps at SS, a worst margin of -1,193.2
  ps against the 450 ps ready budget
- `reset_assertion`: each reset port's fall reaches its own domain's
  synchronous resets through the synchronizer's bypass without a clock or
  a bound (the control domain's from 135.1 to 802.7 ps after the port at
  SS), so a register can be half cleared at the first edge, and the AXI
  slave can take a half-cleared answer from the bridge under a core reset;
  sign-off's crossing check takes the entries that list these flops on
  their reasons

Weaknesses that stay:

- in the last cycle before `sts_ready` rises, the slice is ready inside:
  a grant then counts as a grant to an empty destination (`ERROR` bit 0,
  not bit 2), and a memory access is served; the interface says so
- the router's extraction reads long wires faster than sign-off's (the
  reset tree's trunk-to-east-branch path +28.0 ps against -8.8 ps); the
  ECO stage's margins cover the gap found on this layout, and the flat
  check and the slice's timing views use the router's extraction
- the credit legs from `sch_rx_data` into the top's credit registers keep
  a few picoseconds of hold, since the flat check's reference comes 15 ps
  before the top's registers at FF on this layout
- the ECO stage's round of low-threshold twins also takes clock-tree cells;
  the clock arrival check passes with them
- sign-off's DRC of the top ran on 719 of the die's 3,591 windows
- five mutants of sign-off's draw survived the benches in that run
  (`runs/slice_signoff_10.rst`, `runs/top_signoff_9.rst`). The slice's
  `g0_port_valid` stuck at 0 in `probe_taken` is now caught by the slice
  case `grant_side_wait`, added after that run (grant-side reads whose
  `cfg_valid` meets grants),
  which fails with that mutant and passes on the design. Two appear
  equivalent, by reading the RTL and, for the first, a simulation with a
  monitor, not by a proof: the slice's `running` inverted where
  `u_bist.bist_sel` loads (it differs only in the cycle after a run ends,
  when no port of that memory is used), and the top's `request` inverted
  where the bridge loads `cfg_addr` (the slave's address is stable for at
  least two `clk_core` edges before `request` rises). Two have no test yet:
  a clock gate's `test_enable` stuck at 0 in the top (reached only in test
  mode, which the functional bench does not enter), and the lower-bound
  term of the top's `too_low` inverted, which only a debt above 24,576
  credits shows, 25 or more supply losses in one case
- the idle figure holds only while the upstream keeps the ingress buses
  still without valid ([doc/interface.rst](doc/interface.rst)); an upstream
  that changes them in every idle cycle raised it to 21.60% on top_route_8
  (`runs/buffer_power_2.rst`)

The RTL was frozen at commit `13dcc5b` and has changed since by review,
failing runs and the mends above.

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
| `make top-reset-order` | figures of the open reset items: each slice's ready fall against its reset input under a core reset, and each reset port's untimed fall over its domain |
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
