Clock tree across the hierarchy
===============================

Sign-off times the top with the lanes as Liberty views, so it never sees a
lane register, a lane's root gate or an SRAM clock pin next to a top
register. After both levels' sign-off runs, you run ``make clock-tree``. It
loads the flat design in ``sta`` as ``make flat-timing`` does (both final netlists, the top's SPEF and each lane's SPEF
by its instance path, the mode's SDC, propagated clocks) and runs
``flow/checks/clock_tree.tcl`` in mode func, one session at the slow corner
and one at the fast corner. The logs are
``build/checks/clock_tree_func_slow.log`` and ``..._fast.log``.

The script takes each register's clock arrival at its active edge, midway
between the early and the late arrival, and reports it by group: the top's
own registers, each lane's registers and the SRAM clock pins. The mean over
every clock pin of a clock is the flat mean. In a session loaded the same
way, the SDC's own mean arrival for ``clk`` at the slow corner gave the same
3.2445 ns. Port
registers are found by tracing enabled timing arcs. A register counts if a
path from an input port ends at one of its checked inputs (data, scan data or
reset) or if a path to an output port starts at its clock pin. These traces
cross into the lanes where a port path does, for example ``scan_out`` from a
lane's last chain flop. At each lane pin, the top registers on one side are
paired with the lane registers on the other. Each SRAM's clock pin is
compared with the registers whose inputs its data outputs reach. The script
fails where an SRAM is clocked later than its earliest read-data register,
where a port register is more than 500 ps from the flat mean (the limit that
sign-off's clock check gives a design with macros), and where any input is
missing: a file, a lane instance, one of the twelve SRAMs, registers of a
group, or parasitics on a loaded driver.

Inputs
------

The check ran at commit 412210c on the layouts that the two sign-off runs in
``build/signoff`` exported: the top's ECO database as exported at 22:32 by
the top's sign-off run, and the lane's ECO database (lane sign-off run,
exported at 21:57). The top's ECO database was rewritten at 22:49, after the
export, so these figures do not describe it. Of the 397 drivers that
``report_parasitic_annotation`` lists as unannotated, none has a load (the
tree's dummy loads, port B read data of the state macros, and
``reg_wdata[31:16]``).

Results
-------

All times are in ns. Insertion delay is given as min / mean / max over the
clock pins of the group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
   * - ``clk``, all 9,221 clock pins
     - 2.368 / 3.245 / 3.857
     - 0.946 / 1.311 / 1.569
   * - ``clk``, top's own 1,453 registers
     - 3.232 / 3.509 / 3.857
     - 1.308 / 1.423 / 1.569
   * - ``clk``, ``u_lane0`` (1,938)
     - 3.061 / 3.217 / 3.341
     - 1.235 / 1.299 / 1.361
   * - ``clk``, ``u_lane1``
     - 3.036 / 3.192 / 3.316
     - 1.227 / 1.291 / 1.352
   * - ``clk``, ``u_lane2``
     - 3.061 / 3.217 / 3.341
     - 1.230 / 1.294 / 1.356
   * - ``clk``, ``u_lane3``
     - 3.004 / 3.159 / 3.284
     - 1.215 / 1.279 / 1.340
   * - ``clk``, 16 SRAM clock pins
     - 2.368 / 2.608 / 2.826
     - 0.946 / 1.049 / 1.144
   * - ``reg_clk``, 61 registers (top only)
     - 1.059 / 1.116 / 1.148
     - 0.430 / 0.448 / 0.459
   * - ``clk`` port registers (654), offset from the flat mean
     - -0.103 to +0.611
     - -0.031 to +0.256
   * - ``clk`` port registers, spread
     - 0.714
     - 0.287
   * - ``clk`` worst port register
     - ``u_stream.skid0[3]`` (``m_axis_tready``) +0.611
     - same register, +0.256
   * - ``reg_clk`` port registers (56), offset and spread
     - -0.056 to +0.033, 0.089
     - -0.018 to +0.010, 0.029
   * - Lane boundary, largest lane minus top (at ``up_addr[8]`` of each lane)
     - -0.368, -0.393, -0.369, -0.426
     - -0.162, -0.170, -0.167, -0.182
   * - SRAM minus earliest read-data register, gain and pedestal macros
     - -0.712 and -0.698
     - -0.295 and -0.291
   * - SRAM minus earliest read-data register, state macros (worst)
     - -0.448
     - -0.182
   * - Verdict
     - FAIL (port register offset)
     - PASS

Every SRAM is clocked before its read-data registers at both corners. The
worst margin is that of the four state macros, whose port A clock comes
0.45 ns (slow) before their 16 read-data registers.

The slow corner fails on the output stream. Its port registers sit between
+0.538 and +0.611 ns from the flat mean (``m_axis_tdata``, ``m_axis_tuser``,
``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid`` and the 253 registers
that ``m_axis_tready`` reaches)::

    port clk     m_axis_tready   253 registers, offset +0.538 to +0.611 ns
    port clk     all             654 registers, offset -0.103 to +0.611 ns, spread 0.714 ns, mean 3.245 ns
    FAIL port clk: u_stream.skid0[3]$_DFFE_PP_/CLK is +0.611 ns from the mean, limit 0.500 ns
    CLOCK TREE FAIL func slow

The top's own sign-off run sees the lanes as Liberty views. It measures the
same registers against a mean clock arrival of 3.512 ns and reports a port
skew of 0.346 ns. The
7,752 lane flops arrive earlier than the top's registers, so they pull the
flat mean down by 0.26 ns. In a session loaded the same way, the clock path
to ``u_stream.skid0[3]`` passes eleven delay buffers (``delaybuf_45_clk`` to
``delaybuf_55_clk``) and four more ahead of the skid gate. No fix is made
here. The stream delay of ``flow/top/stream_skew.tcl`` puts those
registers 0.2 to 0.3 ns after the top's mean on purpose, so the miss came
from the gap between the lanes' and the top's registers.

After the lane alignment
------------------------

``flow/top/lane_skew.tcl`` now buffers each lane's clock pin until the
lane's mean register latency meets the top's (``runs/kinglet_cal_rebuild.rst``).
The check was run again at commit ef729dd on the layouts that sign-off
exported from the top's final ECO database
(``signoff run --only slack,electrical,clocks``) and from the lane's ECO
database. Both corners pass::

    insertion clk     top      1453 pins, min 3.262, mean 3.466, max 3.772 ns
    insertion clk     u_lane0  1938 pins, min 3.253, mean 3.409, max 3.533 ns
    port clk     all             654 registers, offset -0.168 to +0.340 ns, spread 0.509 ns, mean 3.432 ns
    sram worst -0.448 ns at u_lane0/u_memory.u_state.u_macro/A_CLK
    CLOCK TREE PASS func slow

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
   * - ``clk``, all 9,221 clock pins (min / mean / max)
     - 2.614 / 3.432 / 3.772
     - 1.038 / 1.390 / 1.528
   * - Top's own registers, mean
     - 3.466
     - 1.407
   * - Lane registers, mean of each lane
     - 3.409, 3.464, 3.406, 3.427
     - 1.379, 1.405, 1.372, 1.395
   * - ``clk`` port registers, offset from the flat mean
     - -0.168 to +0.340
     - -0.047 to +0.138
   * - Lane boundary, largest lane minus top
     - +0.237 to +0.295
     - -0.099 to +0.104
   * - SRAM minus earliest read-data register, worst
     - -0.448
     - -0.182
   * - Verdict
     - PASS
     - PASS

Fault run
---------

``make clock-tree-fault`` runs the slow corner with
``CLOCK_TREE_FAULT=sram_late``. The wire into ``A_CLK`` of
``u_lane0/u_memory.u_gain.u_macro`` then gets an assigned delay of 1.0 ns in
place of its extracted delay, in that session only. The target passes only
if the script exits non-zero and fails that macro::

    fault: wire u_lane0/clkbuf_leaf_6_root_clk/X -> u_lane0/u_memory.u_gain.u_macro/A_CLK set to 1.0 ns
    sram u_lane0/u_memory.u_gain.u_macro/A_CLK 3.414 ns, 64 read registers 3.137 to 3.156 ns, SRAM minus earliest +0.277 ns
    FAIL sram u_lane0/u_memory.u_gain.u_macro/A_CLK is clocked 0.277 ns after its earliest read-data register
    CLOCK TREE FAIL func slow

The macro's clock moved from 2.425 to 3.414 ns. Three further bad inputs
were run by hand and each ended in ``CLOCK TREE FAIL``: a missing lane SPEF,
the top's SPEF read as the lane's (66,232 loaded drivers unannotated), and
the top's netlist read in place of the lane's (no SRAM found). Each session
takes about 30 s with one thread. ``make clock-tree`` takes about 1 minute.

Not covered
-----------

- Only mode func was run. Modes shift and mbist and the typical corner were
  not measured.
- Arrivals are the midpoint of early and late with the SDC's 5% derates. No
  common-path credit is taken, and the SRAM comparison does not add the
  variation between the macro's branch and its registers' branches.
- A port register is a register reached from a port through enabled arcs.
  Clock gates that a port reaches (``u_input.u_data_gate`` from
  ``smp_valid``) are not registers and are not counted. Ports held by case analysis (``test_mode``, ``scan_en``,
  ``mbist_en``) reach nothing. Scan inputs and outputs are counted in mode
  func because their flops keep their scan-data checks. Every register that
  ``m_axis_tready`` reaches through an enable counts, not only the skid
  buffer's ready register.
- The lane boundary offset is reported and not judged against a limit. Lane
  pins without a register on both sides (``scan_out`` to its port, constant
  mode pins) give no pair.
- Only clock pins that the Liberty marks as register clocks are measured.
  The macros' ``A_BIST_CLK`` pins are not. Port B of each state macro has
  unloaded read data, so its write clock is measured but not compared.
