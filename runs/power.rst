Workload power and static drop
==============================

The lane and the top were measured in the three workloads of the
specification's power targets (full load, idle and one-lane load) by
sign-off's ``power`` and ``ir`` checks. The databases are the routed layouts
of commit ef729dd, on which both levels passed their whole sign-off runs. Each
workload is a run of the top-level bench, and its power window lies between
that run's FIGURE lines:

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window (ns)
   * - Full load
     - ``+test=workload +seed=1``
     - 449,706 to 454,300
   * - Idle
     - ``+test=idle +seed=2``
     - 975 to 17,923
   * - One-lane load
     - ``+test=one_lane +seed=3``
     - 116,865 to 125,797

You repeat the measurement with ``make power-workloads``. For each level and
workload it runs::

    signoff run signoff/LEVEL.toml --only power,ir -D workload=W -D seed=S --out build/signoff/power_LEVEL_W -j 4

and then ``make power-table``, which reads the six reports and writes
``build/checks/power_workloads.txt``. The two variables of the sign-off
configurations (commit a94cf9a) fill the run and the window names. A first
trial with ``+test=$workload`` alone showed that they are substituted in all
three strings, and also that the bench then runs with its default seed 1, so
the seed became a second variable. The six runs took 13 min 16 s. They were
made from a clean export of commit c4d8c8a with those configuration lines, so
that the RTL and bench that give the activity are those of ef729dd. The lane's
full-load run was then made once more, alone, in 3 min 5 s, because a run
from the working checkout had overwritten its folder. The table was written
by the scripts of commit 781c6a0.

Every figure comes from mode ``func`` at the typical corner (typ_1p20V_25C,
1.2 V), which is sign-off's power corner. Sign-off writes the final netlist
from each level's database (``eco/6_final.odb``, the same hashes as in the
whole sign-off runs) and reads its typical parasitics. The activity covers
100% of the pins (55,061 in the lane, 32,182 at the top) and comes from a
simulation without cell delays, so glitch power is left out.

Power and drop
--------------

Cells are the standard cells of the level. Macros are the three SRAMs in the
lane and the four lanes at the top. Drops are static, in mV and in % of 1.2 V,
against the level's share of the drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Total (mW)
     - Cells (mW)
     - Macros (mW)
     - VDD drop
     - VSS drop
     - Share
   * - Lane
     - Full load
     - 36.435
     - 17.554
     - 18.881
     - 0.463 mV, 0.039%
     - 0.537 mV, 0.045%
     - 0.3%
   * - Lane
     - Idle
     - 0.424
     - 0.423
     - 0.001
     - 0.099 mV, 0.008%
     - 0.199 mV, 0.017%
     - 0.3%
   * - Lane
     - One-lane load
     - 0.424
     - 0.423
     - 0.001
     - 0.099 mV, 0.008%
     - 0.199 mV, 0.017%
     - 0.3%
   * - Top
     - Full load
     - 168.236
     - 22.496
     - 145.740
     - 15.400 mV, 1.283%
     - 14.500 mV, 1.205%
     - 1.3%
   * - Top
     - Idle
     - 148.382
     - 2.642
     - 145.740
     - 11.600 mV, 0.964%
     - 9.960 mV, 0.830%
     - 1.3%
   * - Top
     - One-lane load
     - 153.384
     - 7.644
     - 145.740
     - 12.100 mV, 1.006%
     - 10.500 mV, 0.873%
     - 1.3%

Every run passed both checks. The full-load figures equal those of the whole
sign-off runs. The lane's idle drop is 21% (VDD) and 37% (VSS) of its
full-load drop at 1.2% of the power, because two thirds of the idle power is
the clock tree's (0.288 of 0.424 mW), and the worst points lie at its buffers
in both cases (``clkbuf_2_1_0_clk_regs`` in idle, ``delaybuf_45_clk`` at full
load).

The drops of the two levels add, and static drop is linear in current. The
specification's limit is 2% at 1.25 times full-load power, so the full-load
rows give the figure that counts. The other rows give the same margin on
their own power.

.. list-table::
   :header-rows: 1

   * - Workload
     - Rail
     - Lane + top (%)
     - At 1.25 times (%)
     - Limit (%)
   * - Full load
     - VDD
     - 0.039 + 1.283 = 1.322
     - 1.653
     - 2.0
   * - Full load
     - VSS
     - 0.045 + 1.205 = 1.249
     - 1.562
     - 2.0
   * - Idle
     - VDD
     - 0.008 + 0.964 = 0.972
     - 1.215
     - 2.0
   * - Idle
     - VSS
     - 0.017 + 0.830 = 0.846
     - 1.058
     - 2.0
   * - One-lane load
     - VDD
     - 0.008 + 1.006 = 1.015
     - 1.268
     - 2.0
   * - One-lane load
     - VSS
     - 0.017 + 0.873 = 0.890
     - 1.112
     - 2.0

Ratios to full load
-------------------

The whole block is the top's own cells plus four lanes. In idle every lane
takes the lane's idle figure. The lane runs measure instance ``u_lane0``, but
the one-lane run loads lane 2, so the lane's one-lane figure is an off lane
(it equals idle to three digits). The block's one-lane figure therefore takes
three lanes at that figure and the loaded lane at its full-load power, which
is an estimate. The netlist column is the project's own netlist check
(``make netlist-power``), read from its last run and not run again here. That
run used the flow's final netlists of ef729dd with their parasitics and its
own workload simulations, also at the typical corner.

.. list-table::
   :header-rows: 1

   * - Ratio
     - Limit (%)
     - Lane (%)
     - Top's own cells (%)
     - Block (%)
     - Netlist check (%)
   * - Idle, cells
     - 15
     - 2.4
     - 11.7
     - 4.7
     - 4.8
   * - One-lane load, cells
     - 40
     - 2.4
     - 34.0
     - 28.5
     - 28.7
   * - One-lane load, total
     - 40
     - 1.2
     - not compared
     - 27.0
     - 26.9

The block's cells take 92.713 mW at full load, 4.335 mW in idle and
26.467 mW in one-lane load, with 168.236, 4.339 and 45.351 mW in total.
Both ways of counting meet every ratio and agree within 0.2 points.

What was not measured
---------------------

- No sign-off run measures the loaded lane of the one-lane run, which is
  taken at its full-load power in the block's figure.
- The top counts each lane at 36.44 mW, the power of the lane's whole
  sign-off run, in every workload. The top's total and its drop in idle and
  one-lane load therefore carry four full-load lanes and are upper bounds.
  Only the top's own cells are compared across workloads.
- Power was taken at the typical corner only, and the drop is static, with
  ideal supplies at the lane's TopMetal1 pins and at the top's five TopMetal2
  taps per net. Dynamic drop and current density were not judged.

On the layouts of a69c8e0
-------------------------

The grid, the lane pins and both layouts changed after ef729dd, so the six
runs were made again, by ``make power-workloads`` in the development build
of a69c8e0's layouts (the lane and the top that its sign-off runs read). Two
things changed in the method. The top's sign-off configuration names its
workload by the bench's plusargs, as the lane's does, because its own
one-lane bench run has seed 3 (lane 2), and seed 1 loads lane 0, the lane
that the lane's runs measure. Sign-off takes a lane's power at the top only
from a passing lane run, and the lane's power runs are partial, so every top
run now keeps the lane's full-load sign-off report and counts each lane at
36.85 mW. Before this change the top's runs counted each lane at 0 mW
(22.93 mW for the top at full load), which the table did not catch.

::

    level       workload      total    cells   macros   VDD mV    VDD %   VSS mV    VSS %
    kcal_lane   workload     36.847   17.977   18.870    0.837   0.0698    0.712   0.0593
    kcal_lane   idle          0.474    0.473    0.001    0.125   0.0104    0.149   0.0124
    kcal_lane   one_lane     38.503   18.329   20.174    0.866   0.0722    0.717   0.0597
    kinglet_cal workload    170.317   22.929  147.388    9.670   0.8059    8.620   0.7183
    kinglet_cal idle        150.560    3.172  147.388    6.250   0.5206    5.440   0.4534
    kinglet_cal one_lane    155.399    8.011  147.388    6.940   0.5787    5.830   0.4857

    workload  rail     lane %    top %    sum %   x1.25 %  result
    workload  VDD      0.0698   0.8059   0.8757    1.0946  met
    workload  VSS      0.0593   0.7183   0.7776    0.9720  met

    Whole block, top's own cells plus four lanes (mW)
    workload       cells     total
    workload      94.836   170.317
    idle           5.064     5.067
    one_lane      27.759    47.936

    ratio             limit     lane  top own    block  netlist  result
    idle cells           15      2.6     13.8      5.3      5.4  met
    one_lane cells       40    102.0     34.9     29.3     29.2  met
    one_lane total       40    104.5        -     28.1     27.2  met

The combined drop at 1.25 times full-load power is 1.09% on VDD and 0.97%
on VSS, against 2%. Because each top run carries the lanes at full load,
the top's idle and one-lane drops are upper bounds. The loaded lane of the
one-lane run draws a little more than a lane at full load (38.50 against
36.85 mW), since its 32 strips take every sample of the burst. The whole
block is composed from the top's own cells and the lane runs of the same
workload, with three lanes at their idle power in the one-lane load, and
meets both ratios, as the netlist check does.
