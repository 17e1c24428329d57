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

**Status: both levels give SIGNOFF PASS** on the layouts rebuilt from the
frozen RTL (commit ef729dd, runs in `runs/signoff.csv`), and the project's
own checks pass on them. RTL freeze is declared at commit f39df42, the first
whose RTL passes the bench, gate simulation from random starts, coverage and
mutants at the top. From there an RTL change needs a reason from a report, a
review or a failing test, written in its commit. No RTL has changed since.
`make signoff` on a clean clone of ef729dd rebuilt both levels from RTL to
their ECO'd GDS, gave SIGNOFF PASS at both levels with `--record` (the
figures in `runs/signoff.csv` are from that run), and passed every own check
and its fault case, in 86 minutes on this machine. Its figures equal those
of the development runs below.

## Targets and results

The lane figures are from its full sign-off run on its ECO database at
commit ef729dd (`signoff run signoff/kcal_lane.toml -j 4`, SIGNOFF PASS).
The top figures are from its full run with `--record` on its ECO database of
the same commit (SIGNOFF PASS). The run record of the rebuild is
`runs/kinglet_cal_rebuild.rst`.

| Target | Required | Lane | Top |
|---|---|---|---|
| Setup slack, slow corner, every mode | >= 0 | +0.238 ns | +0.354 ns |
| Hold slack, fast corner, every mode | >= 0 | +0.050 ns | +0.080 ns |
| Static IR drop at full load | 0.3% lane, 1.3% top | 0.045% | 1.28% (15.40 mV at 168.2 mW) |
| DRC (kit deck, no waiver), LVS, equivalence, crossings | clean | clean | clean |
| Antenna, routing, grid, placement | pass | pass | pass |
| Clock slew at typical | <= 150 ps | 69.7 ps | 97.1 ps |
| Port-register skew (level's own mean) | 500 ps with macros | 156 ps | 305 ps |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met | met |
| Burst of 2,048 samples | 512 cycles | | 512 (`bench_burst_cycles`) |
| Input to output latency | <= 14 cycles | | 11 at full load, 14 at most in any run |
| Line and branch coverage | >= 90% | 100% and 99.0% | 100% and 99.2% |
| Mutants caught (all, control) | 85%, 70% | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 |
| Gate simulation from random starts | every run passes | 22 of 22 | 22 of 22 |
| Flat timing, every mode, slow and fast | >= 0 | | setup +0.156 ns, hold +0.033 ns |
| Flat clock tree: port registers from the flat mean, SRAMs before their read registers | 500 ps, <= 0 | | +0.340 ns, -0.182 ns (pass) |
| TopMetal2 wide-line spacing (TM2.bR) | >= 5 um | | 5.00 um, 0 pairs under (floorplan database and GDS) |
| Flops behind clock gates | >= 90% | 98.7% | 98.3% of the top's own, 98.6% overall |
| Idle standard-cell power | <= 15% of full load | | 4.8% |
| One-lane load | <= 40% of full load | | 28.7% cells, 26.9% total |
| SRAMs selected in idle, off-lane in one-lane load | none | | none |
| Scan shift through all 15 chains, four-state reset, BIST on the netlist | pass | pass | pass (BIST done after 10,264 cycles, no fail) |
| Cells (synthesized, planned 16,000 and 11,000) | | 14,272 | 6,308 |
| Full-load power (typical corner, workload run) | | 36.4 mW | 168.2 mW, 145.7 mW of it in the four lanes |

The lane's mutant figures count its lane-level bench (`tb/kcal_lane_tb.sv`),
an extra bench of its sign-off, which does not count at a release. The top
bench alone catches the same 26 of 30 and 14 of 20 lane mutants (see
`runs/kcal_lane_signoff.rst`). Flat timing (`make flat-timing`) and the flat
clock tree (`make clock-tree`, `runs/clock_tree.rst`) read both levels'
final netlists and sign-off extractions, each lane by its instance path. The
power ratios, clock-gate share, SRAM selects, scan shift, four-state reset
and BIST rows are the project's netlist checks (`make netlist-checks`) on
the final ECO netlists at the typical corner. Each own check was also seen
to fail on its deliberate fault (`make netlist-faults`, `make
clock-tree-fault`, `make top-tm2-gds-fault`) on the same databases.

## Open items

- The lane's extra bench does not count at a release. Without it the lane's
  mutant figures rest on the top bench alone, which also reaches 26 of 30
  and 14 of 20 with the bench SRAM model.
- Survivors left in the lane draw (reset of the BIST checker register, the
  tap product's reset retiming, the state read select, the lane root-gate
  enable terms, the gain and M1 read gates) change only power or nothing
  at the lane's ports under the stated modes.
- A state table read can meet a write-back of the same word on one edge in
  a lane (a read waits for a free port A only), although the interface says
  that a read and a write never meet at one address on the same edge. No
  test reaches it, the specification does not state the result, and the RTL
  is unchanged.
- The top IR drop is 1.28% against its 1.3% share, with the taps on the
  outer of the two ring strips of each net.

## Building

You need the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a
folder outside the checkout first, since the flows write several gigabytes.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: bench, mutants and coverage on the RTL, the lane flow through placement with its floorplan, scan and constraint checks, and the top's constraint check |
| `make bench` | The self-checking testbench (eleven runs) through `signoff --only lock,design,bench` |
| `make lane-eco lane-views` | The lane from RTL to its ECO'd GDS and its LEF and Liberty views |
| `make top-eco` | The top on the lane views, to its ECO'd GDS |
| `make signoff` | Every level from a clean checkout, then `signoff run --record` on both levels and the own checks; passes only on SIGNOFF PASS at both levels |
| `make netlist-checks` | Four-state reset, scan shift, memory BIST, clock gating, SRAM selects and power ratios on the final netlists |
| `make flat-timing` | Flat timing of the top with each lane by its instance path, every mode at the slow and fast corners |
| `make clock-tree` | Flat clock insertion delay, port-register offsets and SRAM clock order (`make clock-tree-fault` shows it fail) |
| `make top-tm2-gds` | TM2.bR on the top GDS (`make top-tm2-gds-fault` shows it fail) |

Stages rerun when the content of their inputs changes, not their dates.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `model/` | Bit-exact reference model |
| `tb/` | Top-level testbench, lane-level testbench and SRAM models |
| `constraints/` | SDC per level and mode |
| `flow/lane/`, `flow/top/` | ORFS configurations, hook scripts and make rules |
| `flow/checks/` | Floorplan and scan check, flat timing, flat clock tree, TM2.bR on the GDS |
| `tests/netlist/` | Netlist checks and their deliberate faults (in `tests/cases/`) |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs, run records, pictures |
