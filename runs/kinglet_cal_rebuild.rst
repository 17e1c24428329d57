Rebuild from the frozen RTL
===========================

Both levels were rebuilt from the RTL of the freeze commit f39df42, whose
lane opens its clock gates while the lane reset is asserted. The lane flow
itself did not change. Its routed and ECO'd database gave the lane's full
sign-off run every layout, deck and timing item (setup +0.238 ns, hold
+0.050 ns, DRC and LVS clean) and failed only on mutants. The top was then
rebuilt on the new lane views, four times, each run fixing what the one
before had shown. This record follows those runs. Figures are from
``signoff run`` on each ECO database unless a line says otherwise.

TopMetal1 ring sides
--------------------

The first session's ring had one 57 um TopMetal1 strip a net on the west
and east sides, and the kit wants a slit in TopMetal1 wider than 30 um::

  fail rule/Slt.c.TM1: 4 markers

``flow/top/pdn.tcl`` now draws two rings. Each side has two strips a net,
26 um on TopMetal1 and 11 um on TopMetal2, 5 um apart and 0.74 um from the
die edge and the core. The taps moved to the outer strip of each net (north
VDD at y = 1743.90 um, VSS at 1727.90 um, south VDD at 6.24 um, VSS at
22.24 um). The placed estimate (``make top-ir``) read 1.067% on VDD against
1.027% on the single ring, and sign-off's ``ir`` and ``drc`` passed on the
rebuilt top. Both TM2.bR checks (on the floorplan database and on the GDS)
find the closest wide TopMetal2 pair exactly 5.00 um apart.

Stream ready paths
------------------

``m_axis_tready`` selects the next value of about 250 stream registers
spread over 1 mm of the spine's east end, and its 4.2 ns budget counts from
the mean clock arrival. The first session's tree clocked those registers
0.48 ns before the mean, and sign-off read -0.519 ns. ``flow/top/stream_skew.tcl``
now delays the stream's two clock gates after the tree and again in the
ECO, until their registers sit 0.2 ns or more after the mean (port
registers may sit 0.5 ns either side). The rebuilt top then read +0.187 ns.

A later run showed the other side of the same paths. The ECO's hold repair
put a 0.65 ns delay cell on the net behind the ready input buffer, to mend
the few short ready paths, and all 250 paths paid for it::

  fail setup/func/slow_1p08V_125C: -0.10759 ns (at least 0), m_axis_tready to u_stream.m_axis_tdata[37]$_DFFE_PP_/D

The ECO now holds the port net and that net out of hold repair, and keeps
setup repair from removing buffers. The next run read +0.609 ns.

Long wires
----------

``repair_design`` judges a driver by the slew at its own output, so a 1 mm
wire after a small buffer reached the packer at 2.93 ns against the kit's
2.51 ns, and a flop driving a 1 mm pass-through output wire kept 308 fF on
its 300 fF pin with 1.97 ns at the far end. The ECO repairs slew and
capacitance once more after the timing repairs, then puts a buffer halfway
between the driver and every load whose slew is over 1.8 ns.

Lane and top registers
----------------------

The flat clock-tree check (``runs/clock_tree.rst``) found the lanes'
registers 0.27 ns ahead of the top's on average at the slow corner, because
the tree builder lines the top up with each lane's latest register from its
view. Flat timing therefore counted the port budgets from a mean that the
top's own sign-off never sees, and the stream registers sat 0.61 ns after
that flat mean. The lane flow now writes its registers' mean clock latency
beside its views (1.819 ns slow, 1.146 ns typical, 0.767 ns fast), and
``flow/top/lane_skew.tcl`` adds buffers at each lane's clock pin, after the
tree and again in the ECO, until that mean meets the top's within 0.05 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup (slow)
     - Hold (fast)
     - Misses
   * - 567ad9f
     - ring strips, stream clock delay, sample hold margin
     - +0.187 ns
     - +0.094 ns
     - 3 slew pins
   * - e905e89
     - long-wire buffers in the ECO
     - +0.196 ns
     - +0.091 ns
     - none; flat clock check 0.61 ns
   * - b3edc5d
     - lane clock alignment
     - -0.108 ns
     - +0.080 ns
     - ready paths, 1 capacitance pin
   * - 56502ce
     - ready nets out of hold repair
     - +0.609 ns
     - +0.079 ns
     - 1 capacitance pin (310.8 fF)
   * - this commit
     - long-wire buffers from 1.8 ns
     - +0.354 ns
     - +0.080 ns
     - none

The last three rows come from ``signoff run --only slack,electrical,clocks``.
The full sign-off runs of the final databases are recorded in
``runs/signoff.csv`` and in the README.
