Release 1.1 ECO on the released top
===================================

Release 1.1 (``BURST_COUNT`` and ``ID`` 0x4b434c02) is a functional ECO on
the final database of release 1.0's top, which make rebuilds from the locked
sources (``make top-eco1``). This record covers the development runs of the
ECO in the working build of this session, from the database of the release
run of 3e8a5bd (the same database, bit for bit, as a rebuild with this
session's scripts, see below).

Edit
----

``flow/eco1/edit.tcl`` finds every object by query and checks its own work
before placement:

- New registers are those of the patched synthesis (``1_synth.odb`` of flow
  variant ``eco1``, read as a second database) that the released top lacks:
  the 17 registers and the clock gate of ``u_control.u_burst_counter`` and
  ``u_stream.burst_sent``. No released register is missing from the patched
  synthesis.
- The transfer gate takes ready from ``_1271_``, the inverted copy of
  ``m_axis_tready`` that the inverter beside the stream drives, two levels
  below the port (the port net and the net behind the input buffer
  ``input1273`` are the only levels above it). ``nor2b(_1271_, valid and
  last)`` gives the transfer.
- The counter is copied cell by cell from the patched synthesis with the
  fan-in of its data and enable pins, back to released registers (their
  nearest short copy), to the core reset's tree and to the mode pins' trees
  below their input buffers. Synthesis buffers are left out. 136 cells:
  17 scan flops, 1 clock gate, 36 ``inv_1``, 8 ``inv_2``, 32 ``nor2``,
  17 ``a21oi``, 17 ``nand2`` and 8 others.
- The register branch of each ``core_rdata`` bit is the net nearest its
  register whose fan-in holds that bit of the collision counter and neither
  ``access_table`` nor the lanes' read data. Its polarity comes from the
  cells' Liberty functions with address 0x0003 selected and the counter bit
  at 1 and 0: bits 9, 12 and 15 are inverted products, where synthesis joined
  the branch to the select, the others ORs. An OR takes ``a21o(burst_select,
  count, branch)``, a product ``and2(branch, nand2(burst_select, count))``.
  Bit 0 takes ``nor2b`` of the ``ID`` select first, bit 1 ``or2``.
- The edit then evaluates the ``core_rdata`` data pins by the same
  functions and stops unless they read 0x4c02 at 0x0000, 0xa5c3 at 0x000a
  (counter loaded so) and 0x3c5a at 0x0003::

    eco1: read of 0x0000 gives 0x4c02 at core_rdata, 0x4c02 expected
    eco1: read of 0x000a gives 0xa5c3 at core_rdata, 0xa5c3 expected
    eco1: read of 0x0003 gives 0x3c5a at core_rdata, 0x3c5a expected

- Clocks: the counter's gate on ``delaynet_50_clk`` (the branch of the
  hazard and overflow counters' gates), one root and three leaf
  ``buf_8``; the transfer flop on ``net5760``, an ungated leaf of the
  register tree 77 um away. Reset and scan enable come from the nearest
  copies of the released counters' nets, through three new buffers each for
  the counter.
- Scan: chain 13 takes the 18 flops at its end, transfer flop first, and
  its output buffer's two antenna diodes move with the buffer's input.

Sign-off's ``equiv`` and ``rtl`` passed on the edit's database
(``-D final_odb=.../6_eco1_edit.odb``) before any repair, and ``frozen``
passed with the clock-tree exceptions (23 cells: the gate, its 4 buffers,
17 counter registers and the transfer flop).

Placement and routing
---------------------

The first edit placed every counter cell at the centroid of the register
file's counters and let the legalizer spread them into the free sites. That
put up to 22 new cells into 400 um2. The ECO's route of 250 nets then
went::

    iteration          0      1      2      3
    violations      9795   4653   4287   ~4200 (stopped)
    elapsed (min)     17     15     ~8    >10

against 5474, 1107, 1051 and 19 in four iterations of release 1.0's ECO
route (503 nets, 1.5 minutes for the first). A session that routed the
edit's database alone read 646 and 156 violations, but it had not marked
the new nets for the global router, so it did not route them, and it is no
comparison.

New cells are then placed in 20 um bins, each giving new cells at most 30%
of the row area that released cells leave free (``place_near``). The
densest 20 um bin held 9 new cells, and the route went 7051, 2580, 2200,
1518, 1046, 980, 864, 744 and 744 in nine iterations before it was stopped.
A share of 15% in 30 um bins doubled the new wire (22.9 mm) and started
worse (7720).

The violation report of the first iteration (a session that stops there)
showed where the trouble was::

    window (um, 100 x 50)   violations
    1700, 850               2126
    1700, 900                907
    1600, 850                580
    1600, 900                526
    1800, 850                490

of 7465, most of them shorts on Metal2 and Metal3 among released nets, in
the register file, where the released counters sit in the densest part of
the spine. The new counter now sits east of them, 40% of the way to the
transfer flop (around 2147, 866 um); the decodes and the read terms stay
with the register file. The route then went 3992, 810, 719, 45, 23, 1, 1
and 0, like release 1.0's ECO route, though one worker held the fourth
iteration for 17 minutes. A shift of 60% (around 2337 um) started at 1070
and 194 and was stopped.

The first electrical pass on that route stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_5182_/Y' and net '_1271_' ... found route to 1 pins, expected 5

Its margin of 0.2 ns took in the released ready paths (+0.08 to +0.12 ns
in that session's estimate), and it resized two released cells on changed
nets before it stopped. A later ECO now repairs setup there without
margin, since the released paths belong to release 1.0 and their slack is
judged by sign-off. The passes were run again from the same routed
database.

First sign-off
--------------

``signoff run signoff/kinglet_cal_eco1.toml --record`` on that layout
(development, scripts of 8258c3c)::

    SIGNOFF FAIL kinglet_cal-eco1 (not signed off): 29 passed; failed: antenna, clocks
    fail port_skew/func/slow_1p08V_125C/clk: 0.66918 ns (at most 0.5),
        u_stream.burst_sent$_DFF_PN0_/CLK at 3.244, mean 3.914
    fail nets: 1 nets break an antenna rule: net5183 on Metal3 at
        u_pass.pt_out_data[19]$_DFF_P_/D (ratio 217.00, at most 200.00)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First 1.1 layout
   * - Setup (worst mode, slow)
     - +0.104 ns
     - +0.084 ns
   * - Hold (worst mode, fast)
     - +0.055 ns
     - +0.071 ns
   * - Placed cells, cell area
     - 11,159, 192,390 um2
     - 11,362, 195,050 um2
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 186, 0, 0, 0; 677
   * - Static drop VDD, VSS
     - 0.806%, 0.718%
     - 0.807%, 0.719%
   * - Full-load power
     - 170.3 mW
     - 170.4 mW
   * - Clock slew, port skew
     - 112.5 ps, 446 ps
     - 117.7 ps, 669 ps
   * - Mutants (all, control), coverage
     - 29/30, 18/20; 100%, 99.2%
     - 29/30, 17/20; 100%, 99.2%

Equivalence with the patched synthesis, ``rtl``, ``frozen`` (every keep
item, 23 clock-tree exceptions), DRC, LVS, electrical, crossings, gate
simulation and the goals passed. The netlist checks on the same layout
passed: four-state reset, scan through all 15 chains with chain 13 at 745
flops (9,284 flops), BIST with ``ID`` read as 0x4b434c02, 98.6% of flops
behind clock gates (9,153 of 9,284) and no SRAM selected in idle or off-lane.

The transfer flop is a port register, since it takes ready, and its
ungated leaf runs ahead of the stream's registers, whose gates release 1.0
delayed behind the mean. e619703 adds buffers at its clock pin in the ECO
session until it is no more than 0.2 ns before the mean (four ``buf_4``,
-0.687 to -0.199 ns in the session's estimate). The antenna net is a
released pass-through net that the router moved around the ECO's wires;
the four antenna rounds of each pass left it. The antenna net did not recur
on the next layout.

Sign-off of the layout of e619703
-----------------------------------

``make top-eco1`` at e619703 (8 threads): the edit put four ``buf_4`` at
the transfer flop's clock pin (-0.687 to -0.199 ns), the route went 3847,
852, 718 and on to 0, both electrical passes changed nothing, and the
antenna rounds closed. ``signoff run signoff/kinglet_cal_eco1.toml
--record`` (development)::

    SIGNOFF PASS kinglet_cal-eco1: 31 passed; not applicable: rebuilt, faults, record

Setup +0.086 ns, hold +0.068 ns, port skew 466 ps, clock slew 115.7 ps,
drop 0.807% and 0.719%, 170.4 mW, worst capacitance 284.2 fF of 300,
cells added 190, removed, resized and moved 0, nets rerouted 699, DRC, LVS
and antennas clean. ``runs/signoff.csv`` holds these figures. A run before
it that still listed the two pending rows failed only on those rows, since
nothing failed under them any more.

Own checks on the signed-off layout
-----------------------------------

``make eco1-checks`` on that layout and sign-off folder (development run
with the scripts of db067be, 40 minutes) ended ``eco1-checks: PASS``:

- Flat timing, both netlists with their SPEF, every mode: setup +0.006 ns
  at the slow corner (``m_axis_tready`` to ``u_stream.m_axis_tdata[14]``,
  against +0.022 ns in release 1.0), hold +0.028 ns at the fast corner
  (``u_control.u_clear_drop_counter.value[12]`` to
  ``u_control.u_overflow_counter.value[9]``; release 1.0's worst, the core
  reset's removal at ``u_core_reset.chain[1]`` at +0.008 ns, is no longer
  among the worst paths; cause below, under "Reset input after the ECO").
- Flat clock tree, slow and fast: pass; port registers of ``clk`` at -0.413
  to +0.430 ns (slow) and -0.168 to +0.169 ns (fast) of the flat mean,
  every SRAM clocked before its read registers; its fault case fails as it
  must.
- Worst paths before and after (review E1, E2), mode ``func``:

  ======  =====  ===========  ===========  ========
  Group   Check  Release 1.0  Release 1.1  Change
  ======  =====  ===========  ===========  ========
  ready   setup  +0.1041 ns   +0.0864 ns   -0.0177
  ready   hold   +0.1773 ns   +0.1858 ns   +0.0085
  rdata   setup  +0.7422 ns   +0.7598 ns   +0.0176
  rdata   hold   +0.1497 ns   +0.1476 ns   -0.0021
  ======  =====  ===========  ===========  ========

  The ready group has 254 endpoints (253 in 1.0, the transfer flop added);
  its worst setup endpoint moved from ``u_stream.skid0[2]`` to
  ``u_stream.m_axis_tdata[14]``. The read-multiplexer group keeps its 19
  endpoints and its worst path (``u_upload.lane[0]`` to
  ``u_control.core_rdata[14]``).
- Netlist checks on the ECO's netlist: four-state reset, scan through all 15
  chains (9,284 of 9,284 flops, chain 13 at 745), BIST (reads
  ``ID`` 0x4b434c02, finds the planted stuck bit), gating 98.6% (9,153 of
  9,284), no SRAM selected in idle or off-lane, idle 5.5% and one-lane
  29.2% (cells) and 27.2% (total) of full load; each fault case fails as it
  must.
- Workloads (sign-off ``power`` and ``ir``, typical corner): top 170.43,
  150.62 and 155.46 mW (full, idle, one-lane; each lane counted at its
  full-load 36.85 mW), drops 0.807%/0.719%, 0.520%/0.454%,
  0.579%/0.485%; combined lane and top drop at 1.25 times full load 1.10%
  (VDD) and 0.97% (VSS); whole block 170.43, 5.12 and 48.00 mW.
- TM2.bR on the GDS, the IR map, the 1.1 hand-off views with
  ``eco1-handoff-check`` and its fault case, and ``eco1-stale-fault`` (E3:
  the scan, ``ID`` and power checks each fail on a release 1.0 file).

The release run of 86fe124 (``runs/release_1_1.rst``) rebuilt this layout
bit for bit and repeated every figure above.

Reset input after the ECO
-------------------------

Read from the flat timing logs of release 1.0's ECO and of this layout
(``build/checks/flat_func_*.log`` and ``build/eco1/checks/flat_func_*.log``
of the development runs above) and from both final netlists. Patched
synthesis folded the core reset multiplexer (``rst_n`` in test mode, the
synchronizer's ``u_core_reset.chain[1]`` otherwise) into the burst
counter's clock-gate enable. The edit copies that enable cone cell by cell,
so five of the 190 added cells (``eco1__7329_`` to ``eco1__7332_`` and
the inverter ``eco1__7334_``) are a second copy of that multiplexer, and it
takes ``rst_n`` from the net below
its input buffer (edit log: ``rst_n taken from net1438``). That net is the
output of the released ``input1439`` (``sg13g2_buf_1``). In 1.0 it drove
only ``place5629``. Now it also runs to the counter east of the register
file:

===========================================  ==============  ==============
Figure (flat timing, mode ``func``)          Release 1.0     Release 1.1
===========================================  ==============  ==============
``input1439`` load, slow corner              0.02 pF         0.14 pF
``input1439`` output slew, slow corner       0.16 ns         0.90 ns
``input1439`` delay, slow / fast             0.32 / 0.10 ns  0.83 / 0.24 ns
``place5629`` delay, slow / fast             0.17 / 0.06 ns  0.36 / 0.12 ns
Removal at ``u_core_reset.chain[1]``, fast   +0.01 ns        +0.19 ns
Recovery at ``u_core_reset.chain[0]``, slow  +3.44 ns        +2.74 ns
===========================================  ==============  ==============

The core reset's removal path therefore left the list of worst hold paths.
The slew stays under its library limit; sign-off's ``electrical`` passed,
and its worst slew pin is ``_9129_/A2`` at 1.84 of 2.51 ns. A smaller edit
would have driven the enable from the existing multiplexer's output
instead of copying it. This is listed as a weakness of the edit script, not
changed: the layout is signed off and the release run rebuilds it.

Layout of the ECO
-----------------

.. image:: kinglet_cal_eco1.png

The spine of the ECO'd top with the placed cells by unit (as in
``kinglet_cal_place.png``) and, in black and drawn at least 5 pixels wide,
the 203 cells that release 1.0's final database does not hold, fill
excluded: the 190 cells that sign-off counts as added and 13 antenna
diodes. The counter sits east of the register file (green), the transfer
flop and its clock buffers beside the stream's output register (cyan), and
the read-multiplexer terms and ``ID`` bits in the register file. Made by
``make runs/kinglet_cal_eco1.png`` from the development layout, which
equals the release run's.

Surviving mutants
-----------------

Sign-off's draw on the patched design catches 29 of 30 mutants and 17 of
20 in the control group with the top bench alone (development run of
e619703's layout, and ``signoff run signoff/kinglet_cal_eco1.toml --only
lock,design,bench,mutants,coverage`` on db067be, which gave the same draw,
the same four survivors and coverage of 100% of lines and 99.2% of
branches). No test was added for the survivors, because no behaviour that
the specification states at a port or a macro pin changes with any of
them. In sign-off's mutated netlist a register that is never reset keeps
loading its data input while reset is asserted, and ``rst_n`` is held for
at least four clock cycles. A simulation of the mutated netlist that logged
every top output on each edge of ``clk`` and ``reg_clk``, and every macro
pin on each macro clock edge, in all twelve bench runs (a one-off bench
copy, not kept in the project) gave:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no specified behaviour shows it
     - Logged difference from the unmutated netlist
   * - 103, lane 2 ``u_datapath.h_valid`` never reset
     - Its input (``l6_valid``) is 0 while reset is asserted, so it clears
       on the first edge inside reset. Until then it reaches only the
       activity flag and the history write, which goes to registers held in
       reset or is masked by ``h_legal``, already 0.
     - none (the bench asserts ``rst_n`` 11 times while it is 1)
   * - 94, ``u_control.exec_state`` never reset
     - Its input (``take``) is 0 in reset, so it clears on the first edge.
       On that edge ``core_rdata`` (not reset) may load a register value,
       but ``reg_rdata`` loads only on a new acknowledge and ``core_ack`` is
       reset, so no stray acknowledge, read data or access reaches the
       register port (*Kinglet-CAL interface*, Where requests meet).
     - none (the bench asserts ``rst_n`` three times while it is 1)
   * - 14, ``clk_en`` missing from lane 0's ``recent_activity``
     - Lane 0's root gate closes one cycle early after each upload clock
       enable, so each lane 0 macro misses one clock edge while it is not
       selected. The specification does not say when the top drops the
       upload clock enable, so no count of those edges can be derived from
       it.
     - only missing edges at unselected lane 0 macros (3 in the idle run,
       1,893 in the upload run)
   * - 92, lane 2 state quarter other than 0 not taken as a local command
     - The top answers state-table accesses to quarters 1 to 3 itself and
       sends no lane command for them (*Kinglet-CAL interface*, Table
       space), so no lane receives one. The upload run makes such accesses.
     - none

The simulation covers the bench's own stimulus and is no proof. Sign-off's
equivalence proofs of these mutants reached no verdict in its time limit.
Mutant 103 was set aside in release 1.0's draw; 14, 92 and 94 survived
there too.

Release 1.0 from this session's scripts
---------------------------------------

The ECO stages of release 1.0 now share ``eco_passes.sh`` and the SPEF
scaling and hold procedures with release 1.1. ``make top-eco`` with these
scripts (commit 273bb38, 8 threads) rebuilt the released top's ECO from its
base flow, and its ``6_eco_routed.odb``, both electrical passes' databases,
``6_1_fill.odb``, ``6_final.def`` and ``6_final.v`` equal those of the
release run of 3e8a5bd bit for bit (the SPEF differs in its header). Later
changes to the shared scripts act only when a later ECO sets
``TOP_ECO_HELD``.

The own checks of release 1.0 (the list that ``make signoff`` runs, from
flat timing to ``top-ir-map``) ran again with the scripts of db067be on the
release 1.0 layouts of the development build and passed, every fault case
included, with the figures of the release run (flat setup +0.022 ns, flat
hold +0.008 ns).
