Release 2.1
===========

Release 2.1 is commit 7f3d00c. It is release 2.0 with the register port's
answer mended (``eco/2.1/rtl.patch``, record ``runs/kinglet_cal_regport.rst``):
the lanes of 2.0 and a top built again from RTL to GDS in the compact
outline, signed off as ``kcal_lane-compact`` and ``kinglet_cal-compact``.
Release 2.1 was first released as commit df0773d. The build inputs of
7f3d00c differ from those of df0773d only in the reason that the top's
sign-off configuration gives for the core reset's crossing, which was
corrected (``runs/kinglet_cal_regport.rst``, Core reset crossing reason),
so 7f3d00c was released again (Release run of 7f3d00c, below).

How it was built
----------------

A clean clone of df0773d, with ``build/`` a link to an empty folder, ran::

    make signoff-compact SIGNOFF_FLAGS=--release

on 2026-12-28 from 01:46 to 03:55 (129 minutes, 8 threads
for each flow) and exited 0. It built the compact lane to its ECO'd GDS and
views, signed the lane off beside the top's flow (``kcal_lane-compact``
SIGNOFF PASS, 30 checks), built the top to its ECO'd GDS and signed it off
(``kinglet_cal-compact`` SIGNOFF PASS, 31 checks, at 03:19). It then ran
every own check of the compact build with its fault cases, the reset-race
bench and hand-off views, and printed ``compact-checks: PASS`` (03:55). Both
sign-offs ran with ``--release``, so their figures were held to the
development record in ``runs/signoff.csv`` and passed. Part of the run
shared the machine with a CI run (``.ci/run`` on a clone of ccce4ce, passed
in 698 s).

No antenna round was routed twice: the log holds five ``route_watch: exit
status 0`` lines and no ``stopping process group`` or ``routed again``
line.

The databases equal those of the development build bit for bit: the lane's
``6_final.v`` and ``6_final.def`` of its ECO, the top's ``3_place.odb``,
``4_cts.odb``, ``6_final.v`` and ``6_final.def`` of its base flow, its
ECO's ``6_eco_routed.odb``, ``6_eco_electrical_0.odb``, ``6_1_fill.odb``,
``6_final.odb``, ``6_final.v`` and ``6_final.def``, and both spare tables
against ``runs/``. The flat timing logs, both clock-tree logs, both
worst-path tables, both floorplan logs and the workload table (digests
aside) are equal to those of the development run of ``make
compact-checks``. The GDS files and the lane's ODB differ in their digests
only, as in the earlier release runs, and the top's synthesized netlist
differs only in the build folder named in its source attributes.

The development build ran the top's tree stage with the hold-branch script
of 9965c3c, before its put-back found the moved cell by the branch pin
(c053d52). No hold cell sat at a D pin in that stage, so neither version
moved a cell, and the release run's ``4_cts.odb`` equals the development
one.

Release run of 7f3d00c
----------------------

A clean clone of 7f3d00c, with ``build/`` a link to an empty folder, ran
``make signoff-compact SIGNOFF_FLAGS=--release`` on 2026-12-28 from 06:51
to 08:50 (119 minutes, 8 threads for each flow) and exited 0 (log
``/var/cache/kcal_logs/s10_rel21b.log`` on the build machine, not kept in
the repository)::

    SIGNOFF PASS kcal_lane-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kinglet_cal-compact: 31 passed; not applicable: frozen, rebuilt, faults
    regport: 2943 cases, 0 failing
    compact-checks: PASS

Part of it shared the machine with a CI run (``.ci/run`` with an empty HOME
on a clone of 7f3d00c, passed in 558 s). The log holds five ``route_watch:
exit status 0`` lines and no ``stopping process group`` or ``routed again``
line. Against the release run of df0773d, every file of both levels'
``results`` folders is equal except these: the lane's ODB files and GDS,
which differ in their digests while its ``6_final.v`` and ``6_final.def``
are equal, as before; the SPEF files, which differ in their date line; both
GDS files of the hand-off, which are equal with the date fields of their
library and structure records set to zero; and the top's synthesized
netlist, which differs in the build folder named in its source attributes.
Every figure in both sign-off reports is equal, except the seconds that
the RTL simulation took.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Top setup, slow corner, every mode (goal +0.05 ns)
     - +0.415 ns
     - +0.202 ns, ``m_axis_tready`` to ``u_stream.m_axis_tdata[55]``
   * - Top hold, fast corner, every mode (goal +0.03 ns)
     - +0.066 ns
     - +0.072 ns, ``u_upload.up_wdata[13]`` to the scan input of
       ``u_pass.pt_out_data[108]``
   * - Flat timing with the four lanes, every mode (floors +0.05 and
       +0.03 ns)
     - +0.309 and +0.034 ns; hold +0.037 ns after the tree
     - +0.110 and +0.031 ns; hold +0.061 ns after the tree
   * - Port-register skew of ``clk``, slow (limit 500 ps)
     - 322 ps
     - 452 ps
   * - Clock slew at typical
     - 116.4 ps
     - 122.0 ps
   * - Full-load power, top
     - 170.51 mW
     - 170.41 mW
   * - Static drop, and combined at 1.25 times full load
     - 0.83% VDD, 0.64% VSS; 1.10% and 0.86%
     - 0.84% VDD, 0.71% VSS; 1.11% and 0.94%
   * - Cells, synthesized and placed
     - 6,379 and 11,564
     - 6,388 and 11,456
   * - Gating, without and with spares
     - 98.6% and 97.6%
     - 98.6% (9,153 of 9,286) and 97.6% (9,153 of 9,381)
   * - Scan chains
     - 12 x 646, 735, 736, 61
     - 12 x 646, 735, 736, 63
   * - Lane
     - +0.054 / +0.099 ns, 37.00 mW
     - the same build, same figures

The flat hold passes its floor of +0.03 ns by 1 ps, on ``pt_in_data[127]``
into ``u_pass.stage1_data[127]`` (the top alone gives this path
+0.101 ns). The top's setup fell from +0.415 to +0.202 ns and flat setup
from +0.309 to +0.110 ns. In this build the worst ``m_axis_tready`` paths
have 11 to 12 cells and 2.79 to 2.93 ns of logic against the 4.2 ns budget
(``make compact-worst-paths``), and the hold-branch step found no hold
cell at a D pin, so it moved none. No run compared the two placements path
by path. The port-register skew rose
from 322 to 452 ps, with ``u_input.slot_strip[8]`` 0.452 ns before the
mean. All stand as measured, within their limits.

Not run
-------

- The pictures of the compact top (placement, congestion, route) were drawn
  from the development build, which the release run equals.
- No run of release 2.0's or earlier releases' layouts was made in this
  work. Their builds are not in this machine's folders.
