Release 1.0
===========

Release 1.0 is commit 3e8a5bd. A clean clone of it, with ``build/`` a link
to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release

from 13:02 to 15:12 (130 minutes, 8 threads for each flow). The run built
the lane from RTL to its ECO'd GDS and its views, then the lane's sign-off
beside the top's build and ECO, then the top's sign-off, every own check
with its fault case, the power and drop of the three workloads and the
hand-off views. ``make signoff`` passes only on SIGNOFF PASS at both levels.
Its log shows no failed recipe and ends with both verdict tests.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
   * - ``kcal_lane``
     - SIGNOFF PASS, ``--release``
     - 30
     - ``frozen``, ``rebuilt``, ``levels`` (no hardened block inside),
       ``faults`` (none listed)
   * - ``kinglet_cal``
     - SIGNOFF PASS, ``--release``
     - 31
     - ``frozen``, ``rebuilt``, ``faults`` (none listed)

Both runs passed ``record``: their figures lie within 2% of
``runs/signoff.csv``, which the development runs of a69c8e0's layouts wrote
with ``--record``. Every figure of both reports equals that of the
development run, apart from the simulation's run time, so the layouts of
the release are those that the README and the integration notes describe.
The lane's GDS and database differ from the development build's in their
digests only, since a stream carries its date.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, slow corner, worst mode
     - +0.184 ns
     - +0.104 ns
   * - Hold slack, fast corner, worst mode
     - +0.049 ns
     - +0.055 ns
   * - Static drop at full load, VDD and VSS
     - 0.070% and 0.059%
     - 0.81% and 0.72%
   * - Full-load power, typical corner
     - 36.85 mW
     - 170.3 mW with four lanes
   * - Clock slew at typical, port-register skew
     - 87.0 ps, 343 ps
     - 112.5 ps, 446 ps
   * - Outline
     - 1,166,797 um2
     - 6,089,647 um2
   * - Cells, synthesized and placed
     - 14,392 and 16,613
     - 6,308 and 11,159
   * - Coverage, lines and branches
     - 100% and 98.1%
     - 100% and 99.2%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Own checks
----------

Each own check ran on the layouts that the release built, and each fault
case failed as it must. Their figures equal those of the same checks on the
development build of a69c8e0's layouts, which the README and the
integration notes quote (the power table differs only in the databases'
digests).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release run
   * - ``make flat-timing``
     - FLAT TIMING PASS in every mode at slow and fast: setup +0.022 ns,
       hold +0.008 ns at worst
   * - ``make clock-tree``, ``clock-tree-fault``
     - CLOCK TREE PASS at slow and fast; the delayed SRAM clock fails
   * - ``make netlist-checks``, ``netlist-faults``
     - four-state reset, scan shift through all 15 chains, BIST, clock
       gating, SRAM selects and idle and one-lane power pass; every fault
       case fails, the broken scan chain now among them
   * - ``make top-tm2``, ``top-tm2-gds``, ``top-tm2-gds-fault``
     - no TopMetal2 pair under 5 um on the floorplan or the GDS; the fault
       GDS has its 5 places
   * - ``make check-floorplan-lane``, ``check-floorplan-fault``
     - FLOORPLAN PASS; the fault fails on its 6 items
   * - ``make worst-paths``, ``worst-paths-fault``
     - WORST PATHS PASS for every level, mode and corner; a missing SPEF
       fails
   * - ``make power-workloads``, ``power-table-fault``
     - POWER TABLE PASS: combined drop at 1.25 times full load 1.09% (VDD)
       and 0.97% (VSS), idle 5.3%, one-lane 29.3% (cells) and 28.1%
       (total) of full load; the damaged report fails
   * - ``make handoff-check``, ``handoff-fault``
     - VIEWS PASS: every view built, constraints equal to the project's in
       every mode and corner, model arcs within 0.0 ps (setup and hold) and
       11.2 ps (clock to output); the damaged copies fail on 6 items
   * - ``make top-ir-map``
     - worst VDD point 9.67 mV (0.806%) in the spine, VSS 8.69 mV (0.724%)

By the stamps of the build, the lane and its views took 18 minutes (13:02
to 13:20), the top's base flow 42 (to 14:03) with the lane's sign-off beside
it (done at 13:29), the top's ECO 30 (to 14:32, both electrical passes and
six antenna rounds, none stalled), the top's sign-off 8 (to 14:40), and the
own checks, the workloads and the hand-off views 32.

Worst paths
-----------

``make worst-paths`` lists the five worst setup paths at the slow corner and
the five worst hold paths at the fast corner for each level and mode, on the
netlists and parasitics of the two sign-off runs, with what limits each
path. Every worst slack equals sign-off's.

``kcal_lane``::

    == func slow_1p08V_125C setup: worst 0.183642 ns, sign-off 0.183642 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.1836 setup      in_valid                                                     u_datapath.g_stage_gate[0].u_gate.u_cell/GATE                input budget 5.00 ns, logic 6 cells 1.72 ns
       +0.3259 setup      in_valid                                                     u_root_gate.u_cell/GATE                                      input budget 5.00 ns, clock skew -1.79 ns
       +0.6766 setup      bist_valid                                                   u_bist.u_operation_gate.u_cell/GATE                          input budget 5.00 ns, logic 3 cells 1.43 ns
       +0.9097 setup      up_valid                                                     u_upload.u_command_gate.u_cell/GATE                          input budget 5.00 ns, logic 4 cells 1.36 ns
       +0.9407 setup      bist_valid                                                   recent_activity$_DFF_PN0_/D                                  input budget 5.00 ns, logic 7 cells 1.98 ns

    == func fast_1p32V_m40C hold: worst 0.049489 ns, sign-off 0.049489 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.0495 hold       scan_in[2]                                                   u_datapath.u_history.g_strip[20].taps[10]$_DFF_PN0_/SCD      clock skew +0.08 ns, 0 hold buffers, 1 cells
       +0.0597 hold       u_datapath.u_history.g_strip[29].taps[26]$_DFF_PN0_/Q        u_datapath.u_history.g_strip[13].taps[30]$_DFF_PN0_/SCD      clock skew +0.15 ns, 0 hold buffers, 0 cells
       +0.0605 hold       u_bist.operation_address[5]$_DFF_PN0_/Q                      u_memory.u_state.u_macro/A_BIST_ADDR[5]                      SRAM hold 0.29 ns, 0 hold buffers, 1 cells
       +0.0606 hold       u_bist.operation_address[5]$_DFF_PN0_/Q                      u_memory.u_state.u_macro/B_BIST_ADDR[5]                      SRAM hold 0.29 ns, 0 hold buffers, 1 cells
       +0.0625 hold       scan_in[0]                                                   u_datapath.u_history.g_strip[25].taps[0]$_DFF_PN0_/SCD       clock skew +0.09 ns, 0 hold buffers, 1 cells

    == shift slow_1p08V_125C setup: worst 19.737076 ns, sign-off 19.737076 ns
    slack (ns) check      start                                                        end                                                          limit
      +19.7371 setup      rst_n                                                        u_root_gate.u_cell/GATE                                      input budget 16.00 ns, logic 9 cells 1.89 ns
      +19.7413 setup      rst_n                                                        u_memory.u_pedestal_gate.u_cell/GATE                         input budget 16.00 ns, logic 10 cells 2.42 ns
      +19.8278 setup      rst_n                                                        u_datapath.g_stage_gate[2].u_gate.u_cell/GATE                input budget 16.00 ns, logic 10 cells 2.62 ns
      +19.8989 setup      rst_n                                                        u_datapath.g_stage_gate[1].u_gate.u_cell/GATE                input budget 16.00 ns, logic 10 cells 2.58 ns
      +19.9109 setup      rst_n                                                        u_datapath.g_stage_gate[0].u_gate.u_cell/GATE                input budget 16.00 ns, logic 10 cells 2.67 ns

    == shift fast_1p32V_m40C hold: worst 0.049489 ns, sign-off 0.049489 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.0495 hold       scan_in[2]                                                   u_datapath.u_history.g_strip[20].taps[10]$_DFF_PN0_/SCD      clock skew +0.08 ns, 0 hold buffers, 1 cells
       +0.0597 hold       u_datapath.u_history.g_strip[29].taps[26]$_DFF_PN0_/Q        u_datapath.u_history.g_strip[13].taps[30]$_DFF_PN0_/SCD      clock skew +0.15 ns, 0 hold buffers, 0 cells
       +0.0625 hold       scan_in[0]                                                   u_datapath.u_history.g_strip[25].taps[0]$_DFF_PN0_/SCD       clock skew +0.09 ns, 0 hold buffers, 1 cells
       +0.0625 hold       scan_in[1]                                                   u_datapath.u_history.g_strip[19].taps[8]$_DFF_PN0_/SCD       clock skew +0.07 ns, 0 hold buffers, 1 cells
       +0.0628 hold       in_data[6]                                                   u_datapath.l0_code[6]$_DFF_PN0_/D                            clock skew +0.08 ns, 0 hold buffers, 1 cells

    == mbist slow_1p08V_125C setup: worst 0.183642 ns, sign-off 0.183642 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.1836 setup      in_valid                                                     u_datapath.g_stage_gate[0].u_gate.u_cell/GATE                input budget 5.00 ns, logic 6 cells 1.72 ns
       +0.3259 setup      in_valid                                                     u_root_gate.u_cell/GATE                                      input budget 5.00 ns, clock skew -1.79 ns
       +0.6766 setup      bist_valid                                                   u_bist.u_operation_gate.u_cell/GATE                          input budget 5.00 ns, logic 3 cells 1.43 ns
       +0.9097 setup      up_valid                                                     u_upload.u_command_gate.u_cell/GATE                          input budget 5.00 ns, logic 4 cells 1.36 ns
       +0.9407 setup      bist_valid                                                   recent_activity$_DFF_PN0_/D                                  input budget 5.00 ns, logic 7 cells 1.98 ns

    == mbist fast_1p32V_m40C hold: worst 0.049489 ns, sign-off 0.049489 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.0495 hold       scan_in[2]                                                   u_datapath.u_history.g_strip[20].taps[10]$_DFF_PN0_/SCD      clock skew +0.08 ns, 0 hold buffers, 1 cells
       +0.0597 hold       u_datapath.u_history.g_strip[29].taps[26]$_DFF_PN0_/Q        u_datapath.u_history.g_strip[13].taps[30]$_DFF_PN0_/SCD      clock skew +0.15 ns, 0 hold buffers, 0 cells
       +0.0605 hold       u_bist.operation_address[5]$_DFF_PN0_/Q                      u_memory.u_state.u_macro/A_BIST_ADDR[5]                      SRAM hold 0.29 ns, 0 hold buffers, 1 cells
       +0.0606 hold       u_bist.operation_address[5]$_DFF_PN0_/Q                      u_memory.u_state.u_macro/B_BIST_ADDR[5]                      SRAM hold 0.29 ns, 0 hold buffers, 1 cells
       +0.0625 hold       scan_in[0]                                                   u_datapath.u_history.g_strip[25].taps[0]$_DFF_PN0_/SCD       clock skew +0.09 ns, 0 hold buffers, 1 cells

``kinglet_cal``::

    == func slow_1p08V_125C setup: worst 0.104150 ns, sign-off 0.104150 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.1041 setup      m_axis_tready                                                u_stream.skid0[2]$_DFFE_PP_/D                                input budget 4.20 ns, logic 8 cells 2.82 ns
       +0.1079 setup      m_axis_tready                                                u_stream.m_axis_tdata[14]$_DFFE_PP_/D                        input budget 4.20 ns, logic 10 cells 2.91 ns
       +0.1257 setup      m_axis_tready                                                u_stream.m_axis_tdata[7]$_DFFE_PP_/D                         input budget 4.20 ns, logic 10 cells 2.89 ns
       +0.1274 setup      m_axis_tready                                                u_stream.m_axis_tdata[38]$_DFFE_PP_/D                        input budget 4.20 ns, logic 12 cells 2.91 ns
       +0.1302 setup      m_axis_tready                                                u_stream.m_axis_tuser[20]$_DFFE_PP_/D                        input budget 4.20 ns, logic 11 cells 2.89 ns

    == func fast_1p32V_m40C hold: worst 0.054750 ns, sign-off 0.054750 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.0547 removal    rst_n                                                        u_core_reset.chain[1]$_DFF_PN0_/RESET_B                      clock skew +0.23 ns, 0 hold buffers, 2 cells
       +0.0744 removal    rst_n                                                        u_core_reset.chain[0]$_DFF_PN0_/RESET_B                      clock skew +0.21 ns, 0 hold buffers, 2 cells
       +0.0873 hold       u_upload.rdata_lane[1].lane_rdata[0]$_DFF_P_/Q               u_packer.word_record[40]$_DFF_P_/SCD                         clock skew +0.16 ns, 0 hold buffers, 0 cells
       +0.0898 hold       pt_in_data[88]                                               u_pass.stage1_data[88]$_DFF_P_/D                             clock skew +0.16 ns, 0 hold buffers, 1 cells
       +0.0917 hold       u_control.u_clear_drop_counter.value[12]$_DFF_PN0_/Q         u_control.u_overflow_counter.value[9]$_DFF_PN0_/SCD          clock skew +0.16 ns, 0 hold buffers, 0 cells

    == shift slow_1p08V_125C setup: worst 17.157738 ns, sign-off 17.157738 ns
    slack (ns) check      start                                                        end                                                          limit
      +17.1577 recovery   rst_n                                                        u_regport.u_idle_sync.stage1$_DFF_PN0_/RESET_B               input budget 16.00 ns, logic 8 cells 2.04 ns
      +17.1578 recovery   rst_n                                                        u_regport.u_ack_sync.stage1$_DFF_PN0_/RESET_B                input budget 16.00 ns, logic 8 cells 2.04 ns
      +17.1583 recovery   rst_n                                                        u_regport.u_idle_sync.data_out$_DFF_PN0_/RESET_B             input budget 16.00 ns, logic 8 cells 2.04 ns
      +17.1618 recovery   rst_n                                                        u_regport.u_ack_sync.data_out$_DFF_PN0_/RESET_B              input budget 16.00 ns, logic 8 cells 2.04 ns
      +17.7087 setup      rst_n                                                        u_lane3/rst_n                                                input budget 16.00 ns, clock skew -2.21 ns

    == shift fast_1p32V_m40C hold: worst 0.054750 ns, sign-off 0.054750 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.0547 removal    rst_n                                                        u_core_reset.chain[1]$_DFF_PN0_/RESET_B                      clock skew +0.23 ns, 0 hold buffers, 2 cells
       +0.0744 removal    rst_n                                                        u_core_reset.chain[0]$_DFF_PN0_/RESET_B                      clock skew +0.21 ns, 0 hold buffers, 2 cells
       +0.0873 hold       u_upload.rdata_lane[1].lane_rdata[0]$_DFF_P_/Q               u_packer.word_record[40]$_DFF_P_/SCD                         clock skew +0.16 ns, 0 hold buffers, 0 cells
       +0.0898 hold       pt_in_data[88]                                               u_pass.stage1_data[88]$_DFF_P_/D                             clock skew +0.16 ns, 0 hold buffers, 1 cells
       +0.0917 hold       u_control.u_clear_drop_counter.value[12]$_DFF_PN0_/Q         u_control.u_overflow_counter.value[9]$_DFF_PN0_/SCD          clock skew +0.16 ns, 0 hold buffers, 0 cells

    == mbist slow_1p08V_125C setup: worst 0.104150 ns, sign-off 0.104150 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.1041 setup      m_axis_tready                                                u_stream.skid0[2]$_DFFE_PP_/D                                input budget 4.20 ns, logic 8 cells 2.82 ns
       +0.1079 setup      m_axis_tready                                                u_stream.m_axis_tdata[14]$_DFFE_PP_/D                        input budget 4.20 ns, logic 10 cells 2.91 ns
       +0.1257 setup      m_axis_tready                                                u_stream.m_axis_tdata[7]$_DFFE_PP_/D                         input budget 4.20 ns, logic 10 cells 2.89 ns
       +0.1274 setup      m_axis_tready                                                u_stream.m_axis_tdata[38]$_DFFE_PP_/D                        input budget 4.20 ns, logic 12 cells 2.91 ns
       +0.1302 setup      m_axis_tready                                                u_stream.m_axis_tuser[20]$_DFFE_PP_/D                        input budget 4.20 ns, logic 11 cells 2.89 ns

    == mbist fast_1p32V_m40C hold: worst 0.054750 ns, sign-off 0.054750 ns
    slack (ns) check      start                                                        end                                                          limit
       +0.0547 removal    rst_n                                                        u_core_reset.chain[1]$_DFF_PN0_/RESET_B                      clock skew +0.23 ns, 0 hold buffers, 2 cells
       +0.0744 removal    rst_n                                                        u_core_reset.chain[0]$_DFF_PN0_/RESET_B                      clock skew +0.21 ns, 0 hold buffers, 2 cells
       +0.0873 hold       u_upload.rdata_lane[1].lane_rdata[0]$_DFF_P_/Q               u_packer.word_record[40]$_DFF_P_/SCD                         clock skew +0.16 ns, 0 hold buffers, 0 cells
       +0.0898 hold       pt_in_data[88]                                               u_pass.stage1_data[88]$_DFF_P_/D                             clock skew +0.16 ns, 0 hold buffers, 1 cells
       +0.0917 hold       u_control.u_clear_drop_counter.value[12]$_DFF_PN0_/Q         u_control.u_overflow_counter.value[9]$_DFF_PN0_/SCD          clock skew +0.16 ns, 0 hold buffers, 0 cells

Not run or not judged
---------------------

- The record was written by development runs of the same layouts, since
  sign-off refuses ``--record`` in a release run.
- The chip grid, dynamic drop and electromigration were not analysed, and
  no router was run against the hand-off abstract (integration notes, *What
  was not run*).
- The top's idle and one-lane drops count every lane at its full-load power
  and are upper bounds.
