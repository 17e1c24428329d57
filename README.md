# Kinglet-CAL

Kinglet-CAL is the burst-mode storage-cell calibration engine of a 128-strip
XFEL readout chip, in IHP SG13G2 at 118 MHz. Each digitized storage-cell
sample has its pedestal subtracted and its gain applied, and the charge
retained from the cell's previous write and the ghost leakage of the strip's
earlier results are taken off. The result is written back as the cell's new
state and sent out on a 64-bit AXI4-Stream. Four hardened lane partitions
(`kcal_lane`, three SRAMs each) do the arithmetic at one sample per cycle, and
the top level (`kinglet_cal`) carries the input distribution, the stream
packer, the 128-bit pass-through bus, the register port, table upload, memory
BIST, resets and clock gating.

![Routed top level with its four lanes](runs/kinglet_cal_route.png)

**Status.** The lane partition gives SIGNOFF PASS under the release bars
(`signoff run signoff/kcal_lane.toml --release`, development run of commit
d761486, whose lane inputs equal those of HEAD). The top is not signed off
on its final layout. It was rebuilt with fixed lane pins and a new supply
grid, and its full sign-off run on that layout (development run of 71ab990)
passed DRC, LVS, routing, IR (0.85% and 0.74%) and timing but failed
`electrical` on 5 slew and 29 capacitance pins. The ECO then gained a stage
that repairs slew and capacitance on the routed wires, and its antenna
rounds each route in a session of their own after the router hung twice.
The ECO of d96102a ran to its end in the release clone (46 minutes), and a
sign-off run of parasitics, corners, electrical, slack and antenna on it
failed three checks, which stand in `signoff/pending`: two capacitance pins
at 324 fF, setup -0.560 ns on two endpoints (`u_upload.lane[0]` to
`u_control.core_rdata[14]`, hold +0.025 ns) and one net over the antenna
ratio. The clean-checkout `make signoff SIGNOFF_FLAGS="--release --record"`
of 84fd851 was stopped in the top's ECO. Release 1.0 is therefore not
named. RTL freeze is at f39df42, and the one RTL change since (c1cf121)
gives its failing test as the reason.

## Targets and results

The lane column is the development sign-off run at d761486 (`--release`,
SIGNOFF PASS, 30 checks passed). The top column names its run in each row.

| Target | Required | Lane | Top |
|---|---|---|---|
| Setup slack, slow corner, every mode | >= 0 | +0.184 ns | -0.560 ns, 2 endpoints (d96102a); passed at 71ab990 |
| Hold slack, fast corner, every mode | >= 0 | +0.049 ns | +0.025 ns (d96102a) |
| Static IR drop at full load | 0.3% lane, 1.3% top (1.17% aimed) | 0.070% | 0.85% VDD, 0.74% VSS (sign-off `ir`, development run of 71ab990) |
| DRC (kit deck, no waiver), LVS | clean | clean | clean (development run of 71ab990) |
| Electrical (slew, capacitance, fanout) | Liberty's and the SDC's limits | met | 2 capacitance pins at 324 fF (d96102a); 5 slew and 29 capacitance pins at 71ab990 |
| Outline (goal) | 1,167,000 and 6,090,000 um2 | 1,166,797 um2 | 6,089,647 um2 |
| Clock slew at typical | <= 150 ps | 87.0 ps | not run on the final layout |
| Port-register skew | 500 ps with macros | 343 ps | not run on the final layout |
| Burst of 2,048 samples | 512 cycles | 512 (`bench_burst_cycles`) | 512 |
| Input to output latency | <= 14 cycles | 11 | 11 |
| Line and branch coverage | >= 90% | 100% and 98.1% | pass (71ab990) |
| Mutants caught, top bench alone (all, control) | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 (`--only mutants` at 43aea6a) |
| Gate simulation from random starts | every run passes | 24 of 24 | 24 of 24 (71ab990) |
| Cells (synthesized, planned) | | 14,392 (plan 14,400) | 6,308 (plan 6,300) |
| Full-load power (typical corner) | | 36.85 mW | 170 mW (71ab990) |

Flat timing, the flat clock tree, the netlist checks (four-state reset, scan
shift, BIST, clock gating, SRAM selects, idle and one-lane power), TM2.bR on
the GDS, the workload power and IR table, the worst paths and the hand-off
views are made by the same `make signoff` run and are not yet measured on
this layout.

## Closed and open

Closed in this round (commits after ef729dd):

- A state read that met a write-back of its word returned undefined data.
  Bench run `test=state_read` fails on the frozen RTL, the lane now waits for
  a cycle without a write-back, and the interface gives the outcome (design
  review K5, `runs/state_read.rst`).
- Lane pins are fixed at positions computed from their interface group and
  bit index, and the floorplan check holds each to its place (K7,
  `runs/kcal_lane_pins.rst`).
- The top bench alone catches 29 of 30 and 18 of 20 lane mutants; the three
  survivors change nothing at a port or macro pin (`runs/kcal_lane_signoff.rst`).
- The top grid: taps of both nets at the die edge (the VSS taps were
  unreachable, K6), a TopMetal1 underlay under the ring edges and TopMetal2
  spokes to the straps bring the top's drop from 1.28% to 0.85%
  (`runs/kinglet_cal_ir_routed.rst`).
- Planned size per level as sign-off counts it (specification, Planned size),
  worst paths per level and mode (`make worst-paths`), power and IR of the
  three workloads (`make power-workloads`, `runs/power.rst`), hand-off views
  (`make handoff`), and integration notes (`doc/integration.rst`).

Open:

- The top's sign-off on its final layout. The ECO changed three times in
  this round: the antenna diodes are routed in new sessions after a router
  worker ran alone for over 20 minutes twice, and slew and capacitance are
  repaired on the routed wires after sign-off's electrical check failed on
  output and scan nets. A development run of that repair (one pass, on an ECO
  variant that was later reverted) left two capacitance pins over 300 fF, at
  303.6 and 328.2 fF, with setup +0.137 ns and hold +0.066 ns. The ECO of
  d96102a, with a second repair pass, left 2 pins at 324 fF, setup
  -0.560 ns and one antenna net (`signoff/pending`).
- The release run's clone built the lane and the top's stages before the ECO
  at commit 71ab990 and followed the ECO changes after them; the lane's
  inputs and those of the top's earlier stages are equal in all of these
  commits, so make did not rebuild them.
- Flat timing, the flat clock tree, the netlist checks, TM2.bR on the GDS,
  the workload power table, the worst paths and the hand-off views have not
  been run on the final layout. Their figures in the run records and the
  integration notes are from ef729dd or are marked `(release run)`.
- The lane's own drop and the top's drop are added at their worst points,
  and the chip grid between the pads and the taps is not simulated.
- The integration notes carry `(release run)` where a figure of the release
  run is still to be filled in.

## Hand-off views

`make handoff` builds every view from the signed-off databases into
`build/handoff/` (nothing of it is committed), and `make handoff-check`
reads the top's abstract and timing models back against the netlist, the
interface and the top's own timing (`make handoff-fault` shows it fail on
damaged copies). The notes for the chip team are in `doc/integration.rst`
and the views are described in `doc/handoff.rst`.

| View | Files in `build/handoff/` | Built by |
|---|---|---|
| GDS of both levels | `kinglet_cal.gds`, `kcal_lane.gds` | `make handoff` (copies of the ECO'd streams) |
| Netlists, without and with supply pins | `kinglet_cal.v`, `kinglet_cal.pg.v`, `kcal_lane.v`, `kcal_lane.pg.v` | `make handoff` |
| SPEF at slow, typical and fast | `kinglet_cal_{slow,typ,fast}.spef`, `kcal_lane_{slow,typ,fast}.spef` | `make handoff` (the sign-off extractions) |
| SDC by mode and corner | `kinglet_cal_{func,shift,mbist}_{slow,typ,fast}.sdc` | `make handoff` |
| LEF abstracts | `kinglet_cal.lef` (taps as supply pins), `kcal_lane.lef` | `make handoff` |
| Liberty models at slow, typical and fast | `kinglet_cal_{slow,typ,fast}.lib`, the lane's `kcal_lane_*.lib` | `make handoff`, one session a corner |
| Power and IR of the three workloads | `build/checks/power_workloads.txt` | `make power-workloads` (record `runs/power.rst`) |

## Building

You need the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, ngspice and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link
to a folder outside the checkout first, since the flows write several
gigabytes.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: bench, mutants and coverage on the RTL, the lane flow through placement with its floorplan, pin, scan and constraint checks, and the top's constraint check |
| `make bench` | The self-checking testbench (twelve runs) through `signoff --only lock,design,bench` |
| `make lane-eco lane-views` | The lane from RTL to its ECO'd GDS and its LEF and Liberty views |
| `make top-eco` | The top on the lane views, to its ECO'd GDS |
| `make signoff` | Both levels from a clean checkout, `signoff run` on each (`SIGNOFF_FLAGS`, default `--record`; a release gives `--release` alone, which compares the figures with `runs/signoff.csv`), every own check and its fault case, the three workloads' power and the hand-off views; passes only on SIGNOFF PASS at both levels |
| `make netlist-checks` | Four-state reset, scan shift, memory BIST, clock gating, SRAM selects and power ratios on the final netlists |
| `make flat-timing` | Flat timing of the top with each lane by its instance path, every mode at the slow and fast corners |
| `make clock-tree` | Flat clock insertion delay, port-register offsets and SRAM clock order (`make clock-tree-fault` shows it fail) |
| `make worst-paths` | Five worst setup and hold paths per level and mode, with what limits each |
| `make power-workloads` | Power and static drop of full load, idle and one-lane load at both levels, and the combined drop at 1.25 times full-load power |
| `make top-ir-map` | The top's drop by region from its sign-off run |
| `make top-tm2-gds` | TM2.bR on the top GDS (`make top-tm2-gds-fault` shows it fail) |
| `make check-floorplan-lane` | Floorplan, pin plan and scan targets of the placed lane (`make check-floorplan-fault` shows it fail) |
| `make handoff handoff-check` | The hand-off views and their check |

Stages rerun when the content of their inputs changes, not their dates.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `model/` | Bit-exact reference model |
| `tb/` | Top-level testbench, lane-level testbench and SRAM models |
| `constraints/` | SDC per level and mode |
| `flow/lane/`, `flow/top/` | ORFS configurations, hook scripts and make rules |
| `flow/handoff/` | Hand-off views |
| `flow/checks/` | Floorplan and pin check, flat timing, flat clock tree, worst paths, workload power table, views check, TM2.bR on the GDS |
| `tests/netlist/` | Netlist checks and their deliberate faults (in `tests/cases/`) |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, hand-off views, design review |
| `runs/` | Table of runs, run records, pictures |
