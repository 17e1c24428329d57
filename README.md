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

![Routed top level of release 2.1 with its four compact lanes](runs/kinglet_cal_compact_route.png)

**Status.** Release 2.1 is release 2.0 with the register port mended. In
releases 1.0, 1.1 and 2.0 a core reset that falls just before the answering
`reg_clk` edge can split the register port's answer. The interface says
what the host then sees (Where requests meet, `rst_n` alone while a
register access is in progress), and the integration notes (Release 2.1)
give the host's wait for those releases. Those three releases keep this
fault (`runs/kinglet_cal_regport.rst`). Release 2.1 keeps release 2.0's
compact lanes and builds the top again from RTL to GDS in the same outline,
with the patch `eco/2.1/rtl.patch` on release 1.1's sources. Release 2.1 is
commit 7f3d00c, signed off by a clean-checkout release run
(`runs/release_2_1.rst`): `make signoff-compact SIGNOFF_FLAGS=--release` on
a clean clone with an empty build folder built both compact levels, gave
SIGNOFF PASS of `kcal_lane-compact` and `kinglet_cal-compact` with
`--release`, and passed every own check of the compact build, its fault
cases, the reset-race bench and hand-off views (`compact-checks: PASS`) in
119 minutes. It was first released as df0773d (129 minutes, databases of
the development build bit for bit); 7f3d00c differs from it in build inputs
only by the corrected reason for the core reset's crossing in the top's
sign-off configuration, and its release run gave the same databases and
sign-off figures (dates and digests of GDS and lane ODB files aside). The
records and documents that name it came in later commits, which change no
build input.

Release 2.0 is release 1.1's function in a compact outline,
built from RTL to GDS again: lanes of 1599.36 x 612.36 um (160 rows) and a
top of 3479.52 x 1515.78 um, 16% and 13% below release 1.0, with spare
cells at both levels (`doc/plan.rst`, Release 2.0). Release 2.0 is commit
5c2adc7 (from df0773d on, `make signoff-compact` builds release 2.1, so
rebuild 2.0 from its own commit), signed off by a clean-checkout release run (`runs/release_2_0.rst`):
`make signoff-compact SIGNOFF_FLAGS=--release` on a clean clone with an
empty build folder built both compact levels, gave SIGNOFF PASS of
`kcal_lane-compact` and `kinglet_cal-compact` with `--release`, and passed
every own check of 2.0, its fault cases and hand-off views
(`compact-checks: PASS`) in 121 minutes, with the databases of the
development build bit for bit (`runs/kcal_lane_compact.rst`,
`runs/kinglet_cal_compact.rst`). Release 1.0 is commit 3e8a5bd, signed off by a clean-checkout
release run (`runs/release_1_0.rst`). Release 1.1 adds the register
`BURST_COUNT` and the identification 0x4b434c02 as a functional ECO on the
released top (`make top-eco1`, `eco/`, `runs/kinglet_cal_eco1.rst`).
Release 1.1 is commit e3ceb1a, signed off by a clean-checkout release run
(`runs/release_1_1.rst`): `make signoff-eco1 SIGNOFF_FLAGS=--release` on a
clean clone with an empty build folder built the lane, release 1.0's top and
its ECO, and the ECO of 1.1, gave SIGNOFF PASS of `kcal_lane`,
`kinglet_cal` and `kinglet_cal-eco1` with `--release`, and passed every
own check of 1.1, its fault cases and hand-off views, in 229 minutes.
RTL freeze of release 1.0 is at f39df42, and
the one RTL change since (c1cf121) gives its failing test as the reason.

## Targets and results

The lane and release 1.0 columns are the sign-off runs of the release run of
3e8a5bd (their figures equal those of the development runs of a69c8e0's
layouts, which wrote `runs/signoff.csv`). The release 1.1 column is the
release run of e3ceb1a (SIGNOFF PASS of `kinglet_cal-eco1`, 32 checks, and
`make eco1-checks`), whose figures equal those of the development sign-off
of the same layout (e619703, `--record`) and of the development run of
`make eco1-checks`; the lanes of release 1.1 are those of 1.0. With the
installed sign-off (1.6d), release 1.0's top reads 17 of 20 control mutants
in the same run (mutant 103 is no longer set aside).

The release 2.0 column is the release run of 5c2adc7 (SIGNOFF PASS of
`kcal_lane-compact`, 30 checks, and `kinglet_cal-compact`, 31 checks, and
`make compact-checks`), whose databases and figures equal those of the
development build that wrote `runs/signoff.csv`. The release 2.1 column is
the development build of df0773d's top in the compact outline on the lanes
of 2.0 (SIGNOFF PASS of `kinglet_cal-compact`, 30 checks, with `--record`,
and `make compact-checks: PASS` with the lane rebuilt beside it), whose
databases and figures the release runs of df0773d and 7f3d00c gave again.

| Target | Required | Lane (1.0 and 1.1) | Top, release 1.0 | Top, release 1.1 | Release 2.0 (lane / top) | Release 2.1 (top; lanes of 2.0) |
|---|---|---|---|---| --- | --- |
| Clocks: core at the slow corner (1.08 V, 125 C), register port (asynchronous), scan shift | 118, 20 and 25 MHz, 0.25 ns setup and 50 ps hold uncertainty | core and shift met | all three met | all three met | all three met at both levels | all three met |
| Modes signed off | functional, scan shift, memory BIST | all three | all three | all three | all three at both levels | all three |
| Port budgets: samples in, stream out, pass-through in and out, register port | 3.8, 4.2, 3.0 and 3.4, 20 ns | the lane's own budgets from the top's plan, met | met (setup and hold rows) | met | the lane's budgets, met / met | met |
| Setup slack, slow corner, every mode | >= 0 | +0.184 ns | +0.104 ns | +0.086 ns | +0.054 / +0.415 ns (goal +0.05) | +0.202 ns (goal +0.05) |
| Hold slack, fast corner, every mode | >= 0 | +0.049 ns | +0.055 ns | +0.068 ns | +0.099 / +0.066 ns (goal +0.03) | +0.072 ns (goal +0.03) |
| Static IR drop at full load | 0.3% lane, 1.3% top (1.17% aimed) | 0.070% | 0.81% VDD, 0.72% VSS | 0.81% VDD, 0.72% VSS | 0.049% / 0.83% VDD, 0.64% VSS | 0.84% VDD, 0.71% VSS |
| Combined drop at 1.25 times full load | 2% | | 1.09% VDD, 0.97% VSS, lane and top added (`make power-workloads`) | 1.10% VDD, 0.97% VSS, lane and top added (`make eco1-power-workloads`) | 1.10% VDD, 0.86% VSS (`make compact-checks`) | 1.11% VDD, 0.94% VSS (`make compact-checks`) |
| DRC (kit deck, no waiver), LVS | clean | clean | clean | clean | clean / clean | clean |
| Electrical (slew, capacitance, fanout) | Liberty's and the SDC's limits | met | met, worst 284.1 fF of 300 and 1.798 ns of 2.507 | met, worst 284.2 fF of 300 and 1.837 ns of 2.507 | met / met, worst 286.1 fF of 300 and 1.913 ns of 2.507 | met, worst 287.2 fF of 300 and 1.933 ns of 2.507 |
| Antennas | none | none | none | none | none / none | none |
| Layers | lanes to TopMetal1, top signals to TopMetal1, TopMetal2 power only | signals Metal2 to Metal5, TopMetal1 power | signals Metal2 to TopMetal1, TopMetal2 power only (TM2.bR on the GDS passes) | unchanged, TM2.bR on the GDS passes | as 1.0; TM2.bR on the GDS passes | as 2.0; TM2.bR on the GDS passes |
| Supply taps | five a rail on TopMetal2, three north and two south | | five a rail at the die edge (`make handoff-check`) | unchanged (`make eco1-handoff-check`) | five a rail, same x, north taps at y = 1509.54 um (`make compact-handoff-check`) | as 2.0 (`make compact-handoff-check`) |
| Outline (goal) | 1,167,000 and 6,090,000 um2 | 1,166,797 um2 | 6,089,647 um2 | 6,089,647 um2 (unchanged) | 979,384 / 5,274,187 um2 (goals 980,000 and 5,280,000); lanes 1599.36 x 612.36 um, top 3479.52 x 1515.78 um, aspect 2.30 | 5,274,187 um2, unchanged |
| Clock slew at typical | <= 150 ps | 87.0 ps | 112.5 ps | 115.7 ps | 79.4 / 116.4 ps | 122.0 ps |
| Port-register skew | 500 ps with macros | 343 ps | 446 ps | 466 ps | 225 / 322 ps | 452 ps |
| Burst of 2,048 samples | 512 cycles | 512 (`bench_burst_cycles`) | 512 | 512 | 512 | 512 |
| Same strip and cell four cycles later (single-cell mode, four-strip region) | state closes within 4 cycles | | `test=single_cell` passes (regions of 4 to 7 strips, 2,048 results checked) | passes | passes (release 1.1 bench) | passes (release 2.1 bench) |
| Input to output latency | <= 14 cycles | 11 | 11 | 11 | 11 | 11 |
| Line and branch coverage | >= 90% | 100% and 98.1% | 100% and 99.2% | 100% and 99.2% | 100% and 98.1% / 100% and 99.2% | 100% and 99.2% |
| Mutants caught, top bench alone (all, control) | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 at both levels | 29 of 30, 18 of 20 |
| Gate simulation from random starts | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 at both levels | 24 of 24 |
| Idle and one-lane power against full load | 15% and 40% | | 5.3% idle, 29.3% one-lane cells, 28.1% one-lane total, whole block (`make power-workloads`) | 5.4% idle, 29.3% one-lane cells, 28.2% one-lane total, whole block (`make eco1-power-workloads`) | 5.1% idle, 29.4% one-lane cells, 28.2% one-lane total, whole block | 5.2% idle, 29.5% one-lane cells, 28.3% one-lane total, whole block |
| Flops behind clock gates (netlist checks) | >= 90% | 98.7% | 98.6% (9,136 of 9,266) | 98.6% (9,153 of 9,284) | 98.6% (9,153 of 9,284) without spares, 97.6% (9,153 of 9,379) with the 95 spare flops | 98.6% (9,153 of 9,286) without spares, 97.6% (9,153 of 9,381) with them |
| No SRAM selected in idle, none off-lane in one-lane load (netlist simulation) | none | | none selected | none selected | none selected | none selected |
| Memory BIST on the final netlist | works | | passes, and finds a planted stuck bit | passes, reads ID 0x4b434c02, finds a planted stuck bit | passes, reads ID 0x4b434c02, finds a planted stuck bit | passes, reads ID 0x4b434c02, finds a planted stuck bit |
| Scan shift on the final netlist | works | every lane chain | all 15 chains at their traced lengths | all 15 chains at their traced lengths, chain 13 at 745 | all 15 chains, 12 x 646, 735, 736 and 61, spares left out by their tables | all 15 chains, 12 x 646, 735, 736 and 63 |
| ECO goals (cells added, removed, moved, resized; nets rerouted) | at most 400, 0, 0, 0; 1,060 | | | 190, 0, 0, 0; 699 | not an ECO release | not an ECO release |
| Cells (synthesized, placed) | | 14,392 and 16,613 | 6,308 and 11,159 | 6,379 and 11,362 | 14,392 and 17,133 / 6,379 and 11,564 | 6,388 and 11,456 |
| Full-load power (typical corner) | | 36.85 mW | 170.3 mW with four lanes | 170.4 mW with four lanes | 37.00 / 170.5 mW | 170.4 mW |
| Utilization, the floorplan check's measure | about 66% placed and 68% routed (2.0) | 57.4% routed | | | 66.9% placed and 69.3% routed / spine 30.0% placed and 35.0% routed | spine 29.9% placed |
| Flat timing with the lanes, every mode | +0.05 ns setup, +0.03 ns hold (2.0) | | +0.022 / +0.008 ns | +0.006 / +0.028 ns | +0.309 / +0.034 ns routed; +0.037 ns hold after the tree (`make compact-flat-timing-cts`) | +0.110 / +0.031 ns routed; +0.061 ns hold after the tree |
| Spare cells | about 1% of each level's cells, in a table | | | | 20 groups a lane (260 cells, 1.5%), 15 in the spine (195 cells, 1.7%), `runs/spares_*.tsv` | 15 in the spine (195 cells), the table of 2.0 |
| Antenna rounds routed twice | none | | none | none | none in the development ECO (five rounds) | none (five rounds) |

The limiting paths are, in the lane, `in_valid` to the enable of the first
stage's clock gate (`u_datapath.g_stage_gate[0]`, 5.0 ns of input budget
and six cells), and at the top `m_axis_tready` to the stream's skid
register (4.2 ns of input budget and eight cells, 2.82 ns), with hold
limited at the top by the core reset's removal at `u_core_reset.chain[1]`
(`make worst-paths`, tables in `runs/release_1_0.rst`). Flat timing with
each lane by its netlist gives setup +0.022 ns and hold +0.008 ns in the
worst mode, and the flat clock tree, the netlist checks (four-state reset,
scan shift through all 15 chains, BIST, clock gating, SRAM selects, idle and
one-lane power), TM2.bR on the GDS and the hand-off check pass in the
release run.

In release 1.1 (`make eco1-checks` in the release run of e3ceb1a, equal to
the development run on the layout of e619703) the top's worst setup path is `m_axis_tready` to the stream's
output register `u_stream.m_axis_tdata[14]` (+0.086 ns; the ready group
lost 0.018 ns against 1.0 from the load that the transfer gate adds to a
leaf of the ready tree, review E1), and the read-multiplexer group gained
0.018 ns (+0.760 ns, `u_upload.lane[0]` to `u_control.core_rdata[14]`,
review E2; `make eco1-worst-paths`). Flat timing gives setup +0.006 ns (the
same ready path, mode `func`, slow corner) and hold +0.028 ns
(`u_control.u_clear_drop_counter` to `u_control.u_overflow_counter`, fast
corner); the flat clock tree shows the port registers within -0.413 to
+0.430 ns of the flat mean at the slow corner. These margins are thin and
stand as measured.

### Power and drop by workload

From `make power-workloads` in the release run: sign-off's `power` and `ir`
checks in mode `func` at the typical corner (1.2 V), on each level's final
netlist with its extracted parasitics, with zero-delay activity from the
bench run named (lane 0 at the lane level). Drops are static from ideal
feeds. The top's runs count each lane at its full-load power, so its idle
and one-lane drops are upper bounds, and the whole block is composed from
the top's own cells and the lane runs of the same workload.

| Workload (bench run) | Level | Total (mW) | Cells (mW) | SRAMs or lanes (mW) | VDD drop | VSS drop |
|---|---|---|---|---|---|---|
| Full load (`+test=workload +seed=1`) | lane | 36.85 | 17.98 | 18.87 | 0.070% | 0.059% |
| | top | 170.32 | 22.93 | 147.39 | 0.806% | 0.718% |
| | block | 170.32 | 94.84 | 75.48 | | |
| Idle (`+test=idle +seed=2`) | lane | 0.474 | 0.473 | 0.001 | 0.010% | 0.012% |
| | top | 150.56 | 3.17 | 147.39 | 0.521% | 0.453% |
| | block | 5.07 | 5.06 | 0.003 | | |
| One-lane load (`+test=one_lane +seed=1`) | lane | 38.50 | 18.33 | 20.17 | 0.072% | 0.060% |
| | top | 155.40 | 8.01 | 147.39 | 0.579% | 0.486% |
| | block | 47.94 | 27.76 | 20.18 | | |

The combined lane and top drop at 1.25 times full-load power is 1.09% (VDD)
and 0.97% (VSS) against 2%. Idle standard-cell power is 5.3% of full load
(netlist check 5.4%, limit 15%), and one-lane load is 29.3% in cells and
28.1% in total (netlist check 29.2% and 27.2%, limit 40%). Record:
`runs/power.rst`.

Release 1.1 (`make eco1-power-workloads` in the release run of e3ceb1a,
equal to the development run; same bench runs and lane runs): the top draws 170.43 mW at full
load (23.04 mW in its own cells), 150.62 mW idle and 155.46 mW in one-lane
load, with drops of 0.807%/0.719%, 0.520%/0.454% and 0.579%/0.485% (VDD/VSS).
The whole block draws 170.43, 5.12 and 48.00 mW. The combined drop at 1.25
times full load is 1.10% (VDD) and 0.97% (VSS); idle cells are 5.4% of full
load (netlist check 5.5%) and one-lane load 29.3% in cells and 28.2% in
total (netlist check 29.2% and 27.2%).

Release 2.0 (`make compact-checks` in the release run of 5c2adc7, equal to
the development run): the compact lane
draws 37.00 mW at full load, 0.466 mW idle and 38.63 mW in one-lane load,
and the top 170.51, 151.00 and 156.09 mW with all four lanes at full load,
with top drops of 0.833%/0.639%, 0.503%/0.422% and 0.555%/0.468% (VDD/VSS).
The whole block draws 170.51, 4.87 and 48.13 mW, and the combined drop at
1.25 times full load is 1.10% (VDD) and 0.86% (VSS).

Release 2.1 (`make compact-checks` on the development build of df0773d,
same bench runs, lanes of 2.0): the top draws 170.41, 151.06 and 156.14 mW
with all four lanes at full load, with drops of 0.837%/0.705%,
0.523%/0.463% and 0.597%/0.522% (VDD/VSS). The whole block draws 170.41,
4.94 and 48.18 mW, and the combined drop at 1.25 times full load is 1.11%
(VDD) and 0.94% (VSS).

## Closed and open

Release 2.1, documents of the register-port fault, done:

- The interface's row for `rst_n` alone while a register access is in
  progress describes the split answer of releases 1.0, 1.1 and 2.0 in full,
  including that the access itself can be acknowledged with the previous
  access's `reg_rdata`; README, specification, integration notes and review
  row D1 point there.
- The integration notes' host workaround for those releases was wrong
  (`reg_req` low until the core is out of reset). They now give a wait
  derived from the stages of the repeated access's acknowledge: the fifth
  rising `reg_clk` edge that comes seven `clk` periods or more after `rst_n`
  rises, for register addresses; no wait holds for a table access while
  samples reach its lane. A probe on release 2.0's port
  (`runs/kinglet_cal_regport_wait.patch`, not a make target) lost the next
  request in 21 of 40 runs with three edges at 20 MHz and in none with four
  or five edges at 20, 10 and 4 MHz (`runs/kinglet_cal_regport.rst`, Host
  wait for releases 1.0, 1.1 and 2.0).
- The reason for the core reset's crossing in the 2.1 top's sign-off
  configuration now says that `core_running` can go metastable at the
  reset's release and why `reg_ack` never reads it then. Release 2.1 was
  released again as 7f3d00c with it (SIGNOFF PASS of both compact levels
  with `--release`, `compact-checks: PASS`, same databases), and `.ci/run`
  passed on a clean clone of 7f3d00c with an empty HOME (558 s).

Release 2.1, done:

- The register port's split answer is mended in the RTL patch of release
  2.1 (`eco/2.1/rtl.patch`): each register that takes a level which the
  core reset clears takes it alone, and the acknowledge reaches the request
  and the read data through `ack_seen`, which the core reset does not clear.
  The crossing configuration lists the acknowledge synchronizer with three
  stages and says what holds in the core reset's reason; the crossing check
  passes. Review row D1.
- `make regport-skew` runs the port and the core-side control with a
  modelled skew at the port's registers and sweeps `rst_n` across the
  answering edge: 2943 cases, 0 failing on release 2.1. Its fault case
  `make regport-skew-fault` fails on release 2.0's port (1377 of 3771
  cases: wrong read data, second acknowledges and lost requests), and
  `test=resets` sweeps the same race at the pins
  (`runs/kinglet_cal_regport.rst`).
- The compact top built again on the 2.1 sources with the lanes of 2.0:
  SIGNOFF PASS of `kinglet_cal-compact` and `make compact-checks: PASS`.
  The lane, rebuilt beside it, gave release 2.0's figures and spare table.
- `flow/top/hold_branch.tcl` compares each move of a hold cell with the
  register's setup and hold before it and puts back a move that leaves
  either worse (hold only when also below the flow's margin). A probe on a
  copy of the tree database exercised both the keep and the put-back path;
  in the 2.1 top's own run no hold cell sat at a D pin, so nothing moved.
- CI (`make test`) now runs the bench, mutants and coverage of the delivered
  sources (release 2.1), the reset-race bench and its fault case, and
  `signoff run --early` on the placed compact lane and on a stand-in
  netlist of the compact top, besides the checks of 1.0 and 1.1. `.ci/run`
  passed with an empty HOME on clean clones of c053d52 (563 s) and ccce4ce
  (698 s), each beside a layout run.
- The specification and the interface state thirteen cases that a reader
  had to guess, in the sentences where they are looked up.

Release 2.0, done:

- The lock's compact limits, the plan section on release 2.0 (outline
  derived from the row count and aspect, both floorplans, taps, spares,
  margins, build folders) and review rows C1 to C5 with their tests
  (`doc/plan.rst`, `doc/design_review.rst`).
- Own build folders and configurations (C4): `flow/lane/compact.mk`,
  `flow/top/compact.mk` and `flow/top/compact_eco.mk` on the 1.0 hook
  scripts, `signoff/kcal_lane_compact.toml` and
  `signoff/kinglet_cal_compact.toml`. Stage digests are now refreshed while
  make reads the rules, so `make -q` of a stage target answers. After the
  2.0 build in the development folder, `make -q` of `lane-eco`,
  `lane-views`, `top-eco`, `eco1-source` and `top-eco1` found nothing to
  redo and the 180 databases, views and sources of 1.0 and 1.1 kept their
  digests (`runs/release_2_0.rst`).
- The compact lane judged at placement and global route before the top
  (C1, C2): 66.9% of the core, no overflow (`runs/kcal_lane_compact.rst`,
  congestion map and placement picture). SIGNOFF PASS of
  `kcal_lane-compact`.
- The compact top on the lane's views, drop 0.68% on the first placement at
  170.4 mW, the ready-path hold delays moved off the setup paths and the
  port inputs' hold raised after the tree (C5), the two-pass ECO with its
  own configuration, SIGNOFF PASS of `kinglet_cal-compact`
  (`runs/kinglet_cal_compact.rst`).
- Spare cells at both levels with their committed tables and checks, and a
  fault case for a spare missing from the table and for an untied input
  (C3, `flow/spares/spares.tcl`, `make compact-netlist-spares-fault`).
- The antenna rounds (`runs/kinglet_cal_antenna_rounds.rst`): no round of
  any release run was ever routed twice; the count of nine stalls was a
  misreading of the watch's first line. The watch stays.
- Every own check of 2.0 on its files (`compact-checks: PASS`),
  including a stale fault in which the 2.0 hand-off check handed release
  1.1's configuration fails on the north taps.
- The release run of 5c2adc7 (`runs/release_2_0.rst`): from an empty build
  folder in 121 minutes, SIGNOFF PASS of both compact levels with
  `--release`, every 2.0 check passing, no antenna round routed twice.


Closed since ef729dd:

- Release 1.0 (3e8a5bd): the clean-checkout release run with SIGNOFF PASS
  at both levels, every own check and the hand-off views
  (`runs/release_1_0.rst`).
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
  spokes to the straps bring the top's drop from 1.28% to 0.81%
  (`runs/kinglet_cal_ir_routed.rst`).
- The top's ECO repairs slew and capacitance on extracted routed wires in
  two passes and routes only the nets it changes, with antenna rounds in
  sessions of their own and a watch that routes a stalled round again with
  the next seed (`runs/kinglet_cal_eco_stages.rst`).
- Planned size per level as sign-off counts it (specification, Planned size),
  worst paths per level and mode (`make worst-paths`), power and IR of the
  three workloads (`make power-workloads`, `runs/power.rst`), hand-off views
  (`make handoff`, constraints one file a mode and corner), and integration
  notes (`doc/integration.rst`).

Release 1.1, done:

- The patched RTL, model and bench (`eco/`): twelve runs in about 30 s,
  coverage 100% and 99.2%, mutants 29 of 30 and 17 of 20 with the top bench
  alone; review rows E1 to E5 stand with their tests (`doc/design_review.rst`).
  The four survivors (14, 92, 94, 103) change no behaviour that the
  specification states at a port or macro pin, as a logged simulation of
  each showed, so no test was added for them (`runs/kinglet_cal_eco1.rst`,
  Surviving mutants).
- The ECO as scripted stages on the released top (`make top-eco1`), with
  its own sign-off configuration (`signoff/kinglet_cal_eco1.toml`, a
  `[frozen]` table and goals), and own-check targets on the ECO's files
  (`make eco1-checks`, `make eco1-stale-fault` for review E3).
- `make eco1-checks` on the signed-off development layout of e619703
  (scripts of db067be): flat timing in every mode, the flat clock tree, the
  netlist checks (four-state reset, scan through all 15 chains with chain 13
  at 745, BIST reading 0x4b434c02, gating 98.6%, SRAM selects, idle 5.5% and
  one-lane 29.2% / 27.2% of full load), worst paths before and after,
  workload power and drop, the IR map, TM2.bR on the GDS, the 1.1 hand-off
  views with their check, and every fault case, E3's included, passed.
- The release run of e3ceb1a (`runs/release_1_1.rst`): from an empty build
  folder, SIGNOFF PASS of `kcal_lane`, `kinglet_cal` and `kinglet_cal-eco1`
  with `--release`, and every own check of 1.1 with the same figures.
  Release 1.0's top ECO rebuilt bit for bit in it, and so did the ECO of
  1.1 against the development layout. An earlier clean run of db067be
  stopped at a check that the release target did not run; 86fe124 fixed
  the target. The ECO's new cells are drawn over the released placement in
  `runs/kinglet_cal_eco1.png`.

Open:

- Releases 1.0, 1.1 and 2.0 keep the register port's split answer. Their
  sources, builds and sign-off are unchanged.
- Release 2.1 margins that pass their floors by little: flat hold +0.031 ns
  after routing (floor +0.03, `pt_in_data[127]` into
  `u_pass.stage1_data[127]`, +0.061 ns after the tree), the lane's setup
  +0.054 ns (goal +0.05, the root-gate enable from `in_valid`), and the
  top's port-register skew 452 ps of 500 (`u_input.slot_strip[8]` early,
  release 2.0: 322 ps). Flat setup is +0.110 ns (2.0: +0.309) and the top's
  setup +0.202 ns (2.0: +0.415); the hold-branch step found no hold cell at
  a D pin this time. Delaying the lanes' output hold paths by the branch
  rule raised release 2.0's flat hold after the tree from +0.037 to
  +0.065 ns on a copy of the database, but is not in the flow.
- The spares of 2.0 and 2.1 are 1.5% (lane) and 1.7% (top) of the placed cells
  with their ties, above the plan's about 1%, since the review sized them
  at 20 and 15 flops.
- Margins are thin in places: release 1.0 flat hold +0.008 ns (a reset
  removal path) and flat setup +0.022 ns; release 1.1 flat setup +0.006 ns
  (the ready path) and flat hold +0.028 ns; port-register skew 446 ps (1.0)
  and 466 ps (1.1) of 500 ps at the top.
- The 1.1 edit copies the core reset multiplexer that patched synthesis
  folded into the counter's clock-gate enable (five cells) and feeds it
  from `rst_n`'s input buffer, a `sg13g2_buf_1` that now drives a wire to
  the counter: `rst_n` recovery at the core reset synchronizer +2.74 ns
  (1.0: +3.44 ns), and the reset's removal path left the worst hold paths.
  The enable could have been driven from the existing multiplexer. This is
  left as it is in the signed-off layout (`runs/kinglet_cal_eco1.rst`,
  Reset input after the ECO).
- The top's idle and one-lane drops count every lane at its full-load
  power, since sign-off takes a lane's power only from a passing lane run,
  so they are upper bounds.
- The lane's own drop and the top's drop are added at their worst points,
  and the chip grid between the pads and the taps is not simulated.
- No router was run against the hand-off abstract, and no chip wire was
  drawn to a tap.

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
| `make test` | The test command, as CI runs it: the benches of releases 1.0 and 1.1, the bench, mutants and coverage of release 2.1's sources, the register port's reset race and its fault case, the 1.0 lane through placement with its floorplan, pin, scan and constraint checks and the 1.0 top's constraint check, the compact lane through placement with its floorplan and early checks, and the compact top's early checks on a stand-in netlist |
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
| `make eco1-bench` | The bench of release 1.1 on the patched copy of the sources (`build/eco1/src`) |
| `make top-eco1` | The ECO of release 1.1 on the released top, to its GDS |
| `make eco1-checks` | Every own check of release 1.1 on the ECO's files, its fault cases and hand-off views |
| `make signoff-eco1` | Release 1.0 from a clean checkout, the ECO, sign-off of the lane and both tops, the 1.0 workloads and every 1.1 check; passes only on SIGNOFF PASS of the lane and both tops (`SIGNOFF_FLAGS=--release` for a release) |
| `make compact-source` | Release 2.1's sources: release 1.1's patched copy with `eco/2.1/` applied, in `build/compact/src` |
| `make compact-bench compact-mutants compact-coverage` | Bench, mutants and coverage of release 2.1's sources |
| `make regport-skew` | The register port with a modelled skew at its registers, `rst_n` swept across the answering edge (`make regport-skew-fault` shows release 2.0's port fail) |
| `make compact-early-lane compact-early-top` | `signoff run --early` on the placed compact lane and on a stand-in netlist of the compact top |
| `make compact-lane-views` | The compact lane of releases 2.0 and 2.1 from RTL to its ECO'd GDS and views, in `build/kcal_lane_compact` (any lane stage as `make compact-lane-STAGE`) |
| `make compact-top-eco` | The compact top of release 2.1 on the compact lane's views, to its ECO'd GDS, in `build/kinglet_cal_compact` (any top stage as `make compact-top-STAGE`) |
| `make signoff-lane-compact signoff-top-compact` | Sign-off of `kcal_lane-compact` and `kinglet_cal-compact` |
| `make compact-checks` | Every own check of the compact build on its files, with its fault cases, the reset-race bench and hand-off views |
| `make compact-top-ir` | Static drop of the compact top's first placement at release 1.1's power |
| `make compact-pictures` | Placement, congestion and layout pictures of both compact levels |
| `make signoff-compact` | Release 2.1 from a clean checkout: both compact levels, their sign-off and every check of the compact build; passes only on SIGNOFF PASS of both (`SIGNOFF_FLAGS=--release` for a release) |

Stages rerun when the content of their inputs changes, not their dates.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `model/` | Bit-exact reference model |
| `tb/` | Top-level testbench, lane-level testbench and SRAM models |
| `constraints/` | SDC per level and mode |
| `flow/lane/`, `flow/top/` | ORFS configurations (the compact outline's in `compact.mk` and `compact_eco.mk`), hook scripts and make rules |
| `flow/compact/` | Make rules and own checks of the compact outline (releases 2.0 and 2.1) |
| `flow/spares/` | Spare-cell placement |
| `flow/handoff/` | Hand-off views |
| `flow/checks/` | Floorplan and pin check, flat timing, flat clock tree, worst paths, workload power table, views check, TM2.bR on the GDS |
| `tests/netlist/` | Netlist checks and their deliberate faults (in `tests/cases/`) |
| `tests/regport/` | The register port's reset-race bench with its modelled skew |
| `eco/` | RTL, model and bench patches of release 1.1, and of release 2.1 in `eco/2.1/` |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, hand-off views, design review |
| `runs/` | Table of runs, run records, pictures |
