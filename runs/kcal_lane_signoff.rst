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
