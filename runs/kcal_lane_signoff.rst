Lane sign-off run
=================

The ECO's database (``runs/kcal_lane_eco.rst``) was signed off with the
configuration of commit 900a9c6 and the power window over the full-load burst::

    signoff run signoff/kcal_lane.toml --early build/kcal_lane/results/ihp-sg13g2/kcal_lane/base/3_place.odb --out build/signoff/early_kcal_lane
    signoff run signoff/kcal_lane.toml --out build/signoff/kcal_lane --record -j 8

The early run passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL,
its best verdict). The full run took about 12 minutes, DRC most of it::

    SIGNOFF FAIL kcal_lane (not signed off): 27 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Every check of the layout, the decks and timing passed, in all three modes at
every corner. The one miss is the testbench's::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

It stands in ``signoff/pending``. The run wrote its figures to
``runs/signoff.csv``. A second run without ``--record``, on the same database
with the pending row and the recorded figures committed (059796d), ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN kcal_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and mbist slow (ns)
     - +0.309
   * - Setup slack, shift slow (ns)
     - +19.513
   * - Hold slack, every mode, fast (ns)
     - +0.050
   * - Hold slack, every mode, slow (ns)
     - +0.177
   * - Clock latency and skew (ns)
     - 2.126 and 0.323
   * - Port register skew (ns)
     - 0.181
   * - Clock slew at typical (ps)
     - 74.8
   * - Cell area (um2) and utilization
     - 268,589 and 57.3%
   * - Signal wire length (um) and vias
     - 815,068 and 113,666
   * - Router violations, DRC markers, LVS mismatches
     - 0, 0, 0
   * - Power over the burst (mW)
     - 36.53 (18.87 in the macros, 4.84 in the clock tree)
   * - Static IR drop (mV and % of the supply)
     - 0.528 and 0.044, against 0.3

The drop was taken with the lane fed over its 21 TopMetal1 pin shapes of each
net, as the ``ir`` check states::

    note: static, with ideal supplies: VSS over its 21 pin shapes on TopMetal1; VDD over its 21 pin shapes on TopMetal1

An earlier run with the same configuration but no power window read
0.710 mW over the whole workload run, reset and idle included, and 0.013% of
drop. The window over ``workload_start_ns`` to ``workload_end_ns`` gives the
full-load power that the drop limit refers to.

Not judged here
---------------

Flat timing with the top is not part of this run. The lane's reset needs no
crossing entry, because the top releases it from its own synchronizer and
the lane's single retiming flop is timed by recovery and removal against the
40% budget. The ``crossings`` check accepts a ``reset`` scheme only with two or
more stages.

Rebuild from the frozen RTL
---------------------------

The lane was rebuilt from the RTL of the freeze commit f39df42 with the
unchanged flow (``make lane-eco lane-views``, about 14 minutes on 8
threads). Its full sign-off run on the ECO database failed only on the
mutant draw, which the new RTL had also moved in the control group::

    fail control: 65 % (at least 70), 13 of 20 caught
    fail all: 83.333 % (at least 85), 25 of 30 caught

The lane configuration then simulated its SRAMs by the kit's model, while
the top used its own bench model, which spoils a two-port read that meets a
write of the same word (412210c). With that model, and the lane-level
testbench of the lane port contract as an extra bench (bbcb7a2), the run at
commit ef729dd with ``-j 4`` ended::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS kcal_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First session (900a9c6)
     - Frozen RTL (ef729dd)
   * - Setup slack, slow (ns)
     - +0.309
     - +0.238
   * - Hold slack, fast (ns)
     - +0.050
     - +0.050
   * - Cell area (um2)
     - 268,589
     - 268,790
   * - Power, workload (mW)
     - 36.53
     - 36.44
   * - Mutants, all and control
     - 25 of 30, not judged
     - 26 of 30 and 14 of 20 (pass)

The extra bench does not count at a release. On its own the top bench
catches 26 of 30 and 14 of 20 lane mutants with the bench SRAM model; the
lane bench alone also catches 26 of 30 and 14 of 20.

Mutants by the top-level bench
------------------------------

The extra bench does not count at a release, so the top-level bench alone
has to catch the lane mutants. You can measure that with a copy of the lane
configuration without its ``[[extra_bench]]`` table (the copy is not
committed), run from the project root with ``--only mutants -j 4``. On the
RTL of c1cf121 and the bench of c4d8c8a it caught exactly the bars. Seven of
the ten survivors changed only when a lane's macros are clocked or selected,
and the bench did not look at the macro pins.

The bench SRAM models now count, for each macro, the rising edges at its
clock pin and the edges on which it is selected, as the kit core sees its
pins. From these counts the bench asserts what the specification states
(sections Clock gating and Resets):

- While a lane reset is asserted, every macro clock has an edge in every
  cycle. Every gate in front of reset registers is open then, and the lane
  reset lasts from the fall of ``rst_n`` to the third edge after it rises
  (two synchronizer stages and the lane retiming stage). This is checked at
  every core reset of every run.
- In the idle run no macro is selected at any edge, including during the
  ``CONFIG`` write that opens every lane clock. No macro clock has an edge in
  the 2,000-cycle idle window, because none of the root gate's enables
  (``in_valid``, ``clk_en``, the lane's activity flags) has a cause there.
- In the one-lane run the macros of the other three lanes have neither a
  clock edge nor a select during the burst and its drain. In the loaded
  lane the pedestal and gain macros are selected at most once a sample and
  the state macro at most twice (the read on port A and the write-back on
  port B).
- The bist run also resets the core in the checkerboard half of a run in
  which a pedestal macro fails. ``BIST`` must read 0 just after the reset,
  and the run that follows must pass and last at least the 10,240
  operations.

A run without the bench model in every macro now fails at its start, where
the bist run used to print a note and skip the fault injection.

.. list-table::
   :header-rows: 1

   * - Mutant run (``signoff run ... --only mutants -j 4``)
     - Bench
     - All
     - Control
   * - Lane, top bench alone
     - c4d8c8a (11 runs)
     - 26 of 30
     - 14 of 20
   * - Lane, top bench alone
     - 43aea6a (12 runs)
     - 29 of 30
     - 18 of 20
   * - Top, ``signoff/kinglet_cal.toml``
     - c4d8c8a (11 runs)
     - 29 of 30
     - 17 of 20
   * - Top, ``signoff/kinglet_cal.toml``
     - 43aea6a (12 runs)
     - 29 of 30
     - 18 of 20

All four runs used the RTL of c1cf121. The twelfth run, ``state_read``,
came with a28d1a9. Every mutant that moved to caught was first caught by the
idle run, as ``mutants.csv`` of both runs gives it. With the
bench of 43aea6a, ``--only lock,design,bench`` on the top passed (16 of 16
items, ``bench_burst_cycles`` 512). The lane run ended::

    PASS  mutants      2 of 2 items passed, 208 s
            note: survivor 1 (all): rtl/kcal_lane_bist.sv:57: u_bist.operation_checker is never reset
            note: survivor 101 (control): rtl/kcal_lane_memory.sv:190: '~rst_n' stuck at 1, in the logic of u_memory.u_gain_gate.enable
            note: survivor 103 (control): rtl/kcal_lane_datapath.sv:112: u_datapath.g_stage_gate[4].u_gate.enable stuck at 1

Each new assertion was seen to fail on a bad input. The mutant numbers are
those of the two runs with the bench of 43aea6a.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bad input
     - Failing run
   * - Macro clock edge while ``rst_n`` is low
     - top mutant 19, lane 2 reset synchronizer inverted
     - ``test=idle,seed=2``
   * - Macro clock edge on the third edge after ``rst_n`` rises
     - lane mutant 4, lane retiming stage bypassed
     - ``test=idle,seed=2``
   * - No select during the ``CONFIG`` write
     - lane mutant 7, state port A select stuck at 1
     - ``test=idle,seed=2``
   * - No macro clock edge in the idle window
     - lane mutants 10, 93, 95, 102 and 108, root gate enable held high
     - ``test=idle,seed=2``
   * - No select in the idle window and in the register reads after it
     - top mutant 104, lane 0 ``upload_pedestal`` inverted
     - ``test=idle,seed=2``
   * - Other lanes' macro clocks stopped in one-lane load
     - lane mutant 10, run alone from the lane run's bench build with
       ``+test=one_lane +seed=3 +signoff_mutant=10``
     - ``test=one_lane,seed=3`` (lane 0 pedestal clock ran for 1,054 edges)
   * - Selects in the loaded lane at most once a sample and port
     - lane mutant 2, state clear sweep never ends
     - ``test=one_lane,seed=3`` (2,058 state selects for 1,024 samples)
   * - ``BIST`` reads 0 after ``rst_n`` in mid-run, and no ``mbist_fail``
       in the run after it
     - top mutant 110, lane BIST operation gate enable inverted
     - ``test=bist,seed=8``
   * - The run after ``rst_n`` lasts at least 10,240 operations
     - top mutant 23, March element ends at address 0
     - ``test=bist,seed=8`` (6,188 cycles)
   * - The run after ``rst_n`` passes
     - top mutant 27, lane 2 gain BIST data bit 34 stuck at 0
     - ``test=bist,seed=8`` (``BIST`` 0x300c0)
   * - ``mbist_done`` rises after ``rst_n`` in mid-run
     - a one-off bench build that lowers ``mbist_en`` before that reset
     - ``test=bist,seed=8``
   * - Every macro has the bench model
     - a one-off bench build with the kit's SRAM models
     - ``test=idle,seed=2`` (0 of 12)

Three lane mutants survive. The specification gives no behaviour at a port
or a macro pin that any of them changes.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no specified behaviour shows it
   * - 1, ``rtl/kcal_lane_bist.sv:57``, ``operation_checker`` never reset
     - The operation registers load on every edge that brings
       ``bist_valid``, the same edge that sets ``operation_valid``, so a
       checkerboard bit left from before a reset reaches only the BIST data
       pins of macros that are not selected. A reset in the checkerboard
       half of a run leaves the next run's results unchanged, as the bist
       run with this mutant shows.
   * - 101, ``rtl/kcal_lane_memory.sv:190``, gain read-data gate open
       whenever the lane clock runs
     - The gain read-data register then also loads on edges without a read.
       The macro output changes only on a read, and every reader of that
       register (L2, the upload read-back, the BIST compare) uses it only
       after the load that follows a read. The register's own clock reaches
       no port or macro pin.
   * - 103, ``rtl/kcal_lane_datapath.sv:112``, the M1 stage gate open
       whenever the lane clock runs
     - M1 then also loads while L2 holds no valid sample. M2 takes M1 only
       on the edge after M1 loaded a valid sample, so the extra loads never
       reach a result, and the stage clock reaches no port or macro pin.

The top's own draw still keeps mutant 14 (``clk_en`` lost from lane 0's
``recent_activity``, the flag that holds the root gate open one cycle past
its work, whose extra cycles the specification does not count), 92 (a
lane command that the top never sends) and 94 (``exec_state`` of the control
unit never reset). No test was written for them here. The gatesim check was
not run with the bench of 43aea6a, so its new assertions have not yet been
judged on the netlists by sign-off.
