# Hachioji-VOQ

Hachioji-VOQ is the virtual-output-queue buffer of a fabric ingress chip, in
ASAP7 at 900 MHz. One instance serves eight 400GbE ports with eight slices.
Each slice stores 64-byte cells in per-flow linked lists in 19 memory macros
and sends them in weighted fair order, one cell in and one out per cycle, when
the top grants it a destination. The top turns credits from the distant
scheduler into grants, reports arrivals back, holds the AXI4-Lite registers
and sequences the switched supply of slices 4 to 7. The slice is hardened once
and placed eight times in the top.

<img src="runs/top_route_15.png" alt="routed top" width="900">

The routed top (1,323.088 x 268.92 um, run top_route_15): the eight slices in
two rows, the switched row north, the end regions west and east, and the
registered stages in the channel between the rows.

## Targets and results

The figures below come from one `make signoff` on a clean checkout of
commit `c50e15a`, which rebuilt both layouts (slice_route_13 and
top_route_15, byte for byte the working build's) and ran the sign-off
command at both levels (slice_signoff_12, top_signoff_12) with every
project check beside the top's sign-off. Later commits change records and
documents only. Figures that rest on the memories' typical-only views are
estimates. Both levels end in SIGNOFF PASS and every project check passes.

| Target | Limit | Slice | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS with OCV, every mode | 1.111 ns | +13.7 ps | +15.0 ps; flat across both levels +21.9 ps (func), +17.5 ps (func_sw_off), +406.8 ps (shift) | slice_signoff_12; top_signoff_12 |
| Hold at SS and FF, every mode | 0 | +4.5 ps | +6.3 ps; flat across both levels +7.8 ps at FF in every mode | slice_signoff_12; top_signoff_12 |
| Port budgets | ingress 450 ps, egress 500 ps, scheduler 550 ps, AXI4-Lite 1,000 ps | pass | pass at sign-off and flat | slice_signoff_12; top_signoff_12 |
| Skew at port registers | 5% of the period (55.6 ps) | pass | 31.3 ps at SS, 27.7 ps at TT, 23.6 ps at FF | slice_signoff_12; top_signoff_12 |
| Cells in and out per cycle, sustained | 1 a slice, 8 at the top | 1.000, 1.000 | 8.000, 8.000 | slice_signoff_12; top_signoff_12 |
| Back-to-back grants of one destination, 1,000 cycles | 1 cell a cycle | 1.000 | 1.000 | slice_signoff_12; top_signoff_12 |
| Grant to first egress word | 8 cycles | 6 cycles | | slice_signoff_12 |
| Static drop at 1.25 times full load, a rail, both levels | 3% (2.5% top, 0.5% slice) | 0.198% `VDD`, 0.212% `VSS` | `VDD` 2.01%, `VDD_SW` 2.40%, `VSS` 2.06%; sums 2.21%, 2.60%, 2.27% | top_signoff_12 |
| Static drop at full load, sign-off's own check | 2.0% top, 0.4% slice, a rail | 0.269% worst | `VDD` 1.61%, `VDD_SW` 1.92%, `VSS` 1.65% | slice_signoff_12; top_signoff_12 |
| Drop of VDD with VDD_SW off | 3% | | 2.01% at 1.25 times full load (sum 2.21%); 1.61% at the workload | top_signoff_12 |
| Idle standard-cell power, all slices on | 15% of full load | 11.31% (estimate) | 12.12% for the whole buffer (estimate) | slice_signoff_12; top_signoff_12 |
| Power at full load, whole buffer | reported | | 123.45 mW of cells, 510.32 mW of memories (estimate) | top_signoff_12 |
| SLVT share | 28% of cells | 0% | 1.72% (1,212 cells from the ECO stage) | slice_signoff_12; top_signoff_12 |
| Die, outline at RTL freeze | 37,003 um2 slice, 355,806 um2 top | 311.472 x 118.8 um | 1,323.088 x 268.92 um (355,806 um2) | slice_signoff_12; top_signoff_12 |
| Cells at synthesis | 1.5 x plan: 48,000 slice, 26,100 top | 28,069 | 25,134 | slice_signoff_12; top_signoff_12 |
| Memory BIST in simulation of the final netlist | every macro passes | 19 of 19 | 152 of 152, read through AXI4-Lite | slice_signoff_12; top_signoff_12 |
| Four-state clamp simulation of the final netlists | no unknown past a clamp; slices 4 to 7 pass again after power-up | | pass | top_signoff_12 |
| Power intent against the final netlist | every switched output through a named clamp in an always-on row | | 2,336 of 2,336 | top_signoff_12 |
| Clock arrival over both levels' registers | spread 100 ps, top less slices 30 ps | | 97.3 ps, -4.6 ps (SS); 73.1 ps, +5.2 ps (FF) | top_signoff_12 |

## Status

Closed: the slice (slice_signoff_12) and the top (top_signoff_12) each end
in SIGNOFF PASS on the layouts of commit `c50e15a`, and every project check
of that run passes, flat timing across both levels included. `make handoff`
writes the hand-off views from these layouts
([doc/handoff.rst](doc/handoff.rst)).

Open, in `signoff/pending` with their figures:

- `core_reset_order`: a core reset can put a slice in reset before its
  port's `ing<i>_ready` falls, so a cell taken on the reset's first edge
  can be lost; the ready fall comes up to 1,933.3 ps after the port and a
  slice's reset input from 198.5 ps at SS, a worst margin of -1,107.8 ps
  against the 450 ps ready budget (`make top-reset-order`)
- `reset_assertion`: each reset port's fall reaches its own domain's
  synchronous resets through the synchronizer's bypass without a clock or
  a bound (the control domain's from 155.1 to 889.9 ps after the port at
  SS), so a register can be half cleared at the first edge, and the AXI
  slave can take a half-cleared answer from the bridge under a core reset;
  sign-off's crossing check takes the entries that list these flops on
  their reasons

Weaknesses that stay:

- in the last cycle before `sts_ready` rises, the slice is ready inside:
  a grant then counts as a grant to an empty destination (`ERROR` bit 0,
  not bit 2), and a memory access is served; the interface says so
- the router's extraction reads long wires and the reference register's
  clock path faster than sign-off's (the ingress leg into slice 1 read
  28 ps worse at sign-off on the first route of this outline); the ECO
  stage's margins cover the gaps found on this layout, and the flat check
  and the slice's timing views use the router's extraction
- the lane compare from `sch_rx_data` into `u_sch_rx.waiting` keeps
  +6.3 ps of hold at sign-off, the design's worst
- `VDD_SW` keeps 0.10% of the top's 2.5% share at 1.25 times full load
  (2.40% at slice 7), and sign-off's own drop check 0.08% of its 2.0%
- sign-off's DRC ran on 719 of the top's 3,591 windows and 77 of the
  slice's 384
- four mutants of sign-off's draw survived the benches in that run
  (`runs/slice_signoff_12.rst`, `runs/top_signoff_12.rst`). Two appear
  equivalent, by reading the RTL and, for the first, a simulation with a
  monitor, not by a proof: the slice's `running` inverted where
  `u_bist.bist_sel` loads (it differs only in the cycle after a run ends,
  when no port of that memory is used), and the top's `request` inverted
  where the bridge loads `cfg_addr` (the slave's address is stable for at
  least two `clk_core` edges before `request` rises). A clock gate's
  `test_enable` stuck at 0 in the top has no test (it is reached only in
  test mode, which the functional bench does not enter). The lower-bound
  term of the top's `too_low` inverted (`voq_top_credits.sv` line 95)
  survived sign-off's draw although the top case `top_debt_bound` fails
  with the same inversion made in the source; why the draw's mutant passes
  that case has not been found
- the idle figure holds only while the upstream keeps the ingress buses
  still without valid ([doc/interface.rst](doc/interface.rst)); an upstream
  that changes them in every idle cycle raised it to 21.60% on top_route_8
  (`runs/buffer_power_2.rst`)

The RTL was frozen at commit `13dcc5b`; the commit log holds every later
change.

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
