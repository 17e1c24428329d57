Kinglet-CAL integration notes
=============================

Kinglet-CAL (``kinglet_cal``) is delivered to the readout chip as one hard
block in IHP SG13G2. Its layout contains the four lane partitions
(``kcal_lane``) with their twelve SRAM macros, the spine logic between them
and its own supply ring, so you place one rectangle with signal pins on all
four edges and five TopMetal2 supply taps for each net. The function, the
ports and the register map are given in the *Kinglet-CAL specification* and
the *Kinglet-CAL interface*. These notes cover what you need to place, feed,
clock, reset and test the block.

Every figure names the run that made it in its table, and the last section
(*Runs behind the figures*) describes those runs. The figures are those of
release 1.0 (commit 3e8a5bd).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 3479.52 x 1750.14 um (6.09 mm2)
     - top layout
   * - Origin
     - lower-left corner at (0, 0)
     - top layout
   * - Orientation
     - as drawn (R0), with the register port and clocks north, the samples
       and pass-through input west, the stream and pass-through output east,
       and scan and BIST status south
     - top layout
   * - Size in sites and rows
     - 7,249 sites of 0.48 um wide, 463 rows of 3.78 um high
     - top layout
   * - Lanes
     - 1599.36 x 729.54 um each. ``u_lane0`` and ``u_lane1`` in the north
       row (R0), ``u_lane2`` and ``u_lane3`` in the south row (MX)
     - top layout
   * - Margins, spine and channels
     - 120.48 um west and east, 60.48 um north and south, a 170.1 um spine
       between the lane rows and a 39.84 um channel between the lanes of
       each row
     - top layout

The lanes' signal pins are inside the block, on each lane's spine edge. They
are fixed at the positions of the lane pin plan (*Kinglet-CAL
specification*, section "Floorplan"), so a netlist change cannot move them
under the top's wiring, and they need nothing from you.

The block's sign-off covers it only as drawn. Its abstract has no ``SYMMETRY``
statement, and every position in these notes is for R0. The block's Metal2
to Metal5 tracks start at its origin with a pitch of 0.48 um in x and
0.42 um in y. Place the origin on a multiple of those pitches if you want
every pin on your own tracks.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle that touches the outline.
Neighbouring pins alternate between the two layers of their edge, so each pin
has a free track of its own layer on either side. The layers of each edge are
given in the *Kinglet-CAL interface*, section "Top-level ports", and the
hand-off check reads them from there. Buses run in bit order from bit 0, upward
on the west and east edges and eastward on the north and south edges, and
even bits take the first layer of the pair. Positions are pin centres along
the edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, in order
     - Edge
     - Layers
     - Position (um)
     - Pins
   * - Sample input
     - ``smp_valid``, ``smp_strip``, ``smp_cell``, ``smp_data``
     - west
     - Metal3, Metal5
     - y 827.82 to 874.44
     - 112
   * - Pass-through input
     - ``pt_in_data``, ``pt_in_valid``
     - west
     - Metal3, Metal5
     - y 875.28 to 929.04
     - 129
   * - Pass-through output
     - ``pt_out_data``, ``pt_out_valid``
     - east
     - Metal3, Metal5
     - y 875.28 to 929.04
     - 129
   * - Output stream
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_ovf``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tdata``
     - east
     - Metal3, Metal5
     - y 816.06 to 874.44
     - 140
   * - Register port
     - ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_req``, ``reg_we``,
       ``reg_ack``, ``reg_rst_n``, ``reg_clk``
     - north
     - Metal2, Metal4
     - x 1698.72 to 1739.04
     - 85
   * - Core clock, reset and modes
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``mbist_en``
     - north
     - Metal4, Metal2
     - x 1739.52 to 1741.44
     - 5
   * - Scan and BIST status
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs from chain 0, then
       ``mbist_done``, ``mbist_fail``
     - south
     - Metal2, Metal4
     - x 1731.84 to 1746.72
     - 32

The pitch is one track, 0.42 um on the west and east edges and 0.48 um on
the north and south edges, which puts pins of one layer 0.84 um and 0.96 um
apart. Every ``scan_in`` pin is on Metal2 and every ``scan_out`` pin on
Metal4. The pass-through input and output use the same rows, so bit ``i``
of ``pt_in_data`` and of ``pt_out_data`` both sit at y = 875.28 + 0.42 i um
and the bus keeps its rows on both sides of the block. The north and south
groups sit above and below the channel between the west and east lanes
(x 1719.84 to 1759.68 um), with the clock pin near its centre.

Blockages
---------

The block uses every routing layer of the kit, and its abstract blocks
Metal1 to TopMetal1 over the whole outline and TopMetal2 everywhere but in a
channel from each supply tap to the outline. Chip wiring must not cross the
block on any layer, supply straps included, and reaches it only at the
signal pins and the supply taps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - Metal1
     - rails in the spine and in the lanes, standard cells
   * - Metal2 to Metal5
     - every routed signal of the top and of the lanes, SRAM pins, the
       lanes' Metal5 supply straps over the SRAMs
   * - TopMetal1
     - ring sides on the west and east edges (two 26 um strips a net),
       supply risers in the channels and the spine, an underlay under the
       TopMetal2 ring strips of the north and south edges, joined to them by
       TopVia2 arrays, and the lanes' supply pins (4 um straps at 75.6 um
       pitch)
   * - TopMetal2
     - supply only, with ring strips on the north and south edges (two 11 um
       strips a net), the VSS tap fingers through the outer VDD strip, 12 um
       spokes of both nets between the ring and the outermost straps, and
       12 um straps at 40 um pitch over the whole die (24 um of every 40 um
       in the two nets)

The outer ring strips lie 0.74 um inside the north and south edges. The
kit's TM2.bR asks for 5 um between TopMetal2 lines that are wider than
5 um and run side by side for more than 50 um. A wide TopMetal2 line of
yours that runs along the north or south edge must therefore stay at least
4.26 um outside the outline.

Supply
------

The block's grid is a TopMetal1 and TopMetal2 ring in the margins with four
11 um TopMetal2 strips on the north and south edges (VDD, VSS, VDD, VSS from
the die edge inward), TopMetal1 under those strips wherever the other net's
risers leave room, TopMetal1 risers in the channels and the spine, and
TopMetal2 straps over the whole die that join the lanes' TopMetal1 supply
pins. The straps meet the ring in TopMetal2 along the north and south edges.
VSS spokes cross the gap from the innermost ring strip to the outermost
strap, which are both VSS, and VDD spokes run from the inner VDD strip to
the outermost VDD strap through gaps cut in that VSS strip and strap. The
*Kinglet-CAL specification*, section "Power grid", describes the grid and
its sizes.

Taps
~~~~

Each supply net is fed at five TopMetal2 taps at the die edge. The tap
places lie at 1/6, 1/2 and 5/6 of the die width on the north edge and at 1/3
and 2/3 on the south edge, and each place carries one VDD and one VSS tap,
10 to 15 um either side of it. A tap is an 11 x 11 um square whose outer side
lies 0.74 um inside the outline. The taps are the only supply pins of the
abstract, and sign-off feeds the grid at these squares and nowhere else. The
centres below are those of the *Kinglet-CAL specification*, section "Power
grid".

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Centre x, y (um)
     - Current at full load (mA)
     - At 1.25 times full load (mA)
   * - VDD
     - north
     - 569.92, 1743.90
     - 19.7
     - 24.7
   * - VDD
     - north
     - 1729.76, 1743.90
     - 31.1
     - 38.9
   * - VDD
     - north
     - 2909.60, 1743.90
     - 27.3
     - 34.1
   * - VDD
     - south
     - 1149.84, 6.24
     - 30.4
     - 38.0
   * - VDD
     - south
     - 2334.68, 6.24
     - 33.4
     - 41.8
   * - VSS
     - north
     - 589.92, 1743.90
     - 26.3
     - 32.8
   * - VSS
     - north
     - 1749.76, 1743.90
     - 30.4
     - 38.0
   * - VSS
     - north
     - 2889.60, 1743.90
     - 26.2
     - 32.7
   * - VSS
     - south
     - 1169.84, 6.24
     - 30.1
     - 37.6
   * - VSS
     - south
     - 2304.68, 6.24
     - 29.0
     - 36.3

The currents are read from the static solution of the top's sign-off run
(``ir`` check, full-load workload, typical corner). Each is the sum of the
branch currents that leave its tap square, so the five taps of a net add up
to the run's total power divided by 1.2 V. The last column is the first
scaled by 1.25, since a static solution is linear in the load current.

The outer ring strip is VDD on both edges, and each VDD tap is a square of
it. Each VSS tap is the end of a TopMetal2 finger that runs from the VSS
strip behind it through a gap in the VDD strip, 5 um clear of VDD on either
side. Both taps of a place therefore reach the die edge, and you join each
one with a TopMetal2 wire of its own net that comes in from outside the
outline at a right angle to the edge. Centre the wire on the tap and make it
no wider than the 11 um square, because the abstract blocks TopMetal2
everywhere else in the outline, and a wider VSS wire would reach into the
gap towards the VDD strip. The two taps of a place are 20 um apart, or 30 um
at the south place at x = 2319.68 um, so both wires can leave the edge side
by side at the full 11 um width with 9 um (19 um) between them, which meets
TM2.bR.

Static drop
~~~~~~~~~~~

The limit is 2% of the supply per rail at 1.25 times full-load power, which
is 1.6% at full load. The drops of the lane and the top add, so the lane has
0.3% and the top 1.3% of it. Both sign-off runs hold their feeds at one ideal
voltage (the top at its five taps a net, the lane at its 21 TopMetal1 pin
shapes a net), so the figures start at the taps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top drop
     - Lane drop
     - Sum at full load
     - Left at full load
     - Left at 1.25 times full load
   * - VDD
     - 0.806% (9.67 mV)
     - 0.070% (0.84 mV)
     - 0.876%
     - 0.724% (8.7 mV)
     - 0.905% (10.9 mV)
   * - VSS
     - 0.718% (8.62 mV)
     - 0.059% (0.71 mV)
     - 0.778%
     - 0.822% (9.9 mV)
     - 1.028% (12.3 mV)

The top drop is from the top's sign-off run and the lane drop from the
lane's. Adding the two worst points is pessimistic, because they lie in
different places. If your supply budget for the block counts from your
pads, your grid may drop at most the remainder between the pads and the
taps. The five taps of a net are held at one voltage, and a grid that
feeds them unevenly moves current between them. That was not simulated.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes ``func`` and ``mbist``
     - Mode ``shift``
     - Relation
   * - ``clk``
     - 8.474 ns (118 MHz)
     - 40 ns (25 MHz)
     - core clock of the top and the lanes
   * - ``reg_clk``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``clk`` in every mode

Every register and SRAM is clocked on the rising edge. All crossings between
the two clocks are inside the block, synchronized and bounded, so
``reg_clk`` may have any phase to ``clk``.

Insertion delay
~~~~~~~~~~~~~~~

Times are from the clock edge at the source of the modelled pin driver to
the register clock pins, in ns. The top's figures count its own registers.
The flat figures count every register and SRAM clock pin of the top and the
lanes together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
     - Source
   * - ``clk``, mean over the top's registers
     - 3.890
     - 2.406
     - 1.589
     - top sign-off
   * - ``clk``, every register and SRAM clock pin, min / mean / max
     - 2.852 / 3.850 / 4.232
     - not run
     - 1.165 / 1.581 / 1.756
     - flat clock tree
   * - ``clk`` port registers, offset from the flat mean
     - -0.407 to +0.381
     - not run
     - -0.166 to +0.154
     - flat clock tree
   * - ``clk`` port skew at the top's port registers (limit 0.5)
     - 0.446
     - 0.271
     - 0.173
     - top sign-off
   * - ``reg_clk``, mean over the top's 61 registers
     - 1.204
     - 0.738
     - 0.476
     - top sign-off
   * - Transition at ``clk`` with an ``sg13g2_buf_2`` driver
     - 0.491
     - 0.290
     - 0.168
     - top sign-off
   * - Transition at ``reg_clk`` with an ``sg13g2_buf_2`` driver
     - 0.397
     - 0.236
     - 0.139
     - top sign-off
   * - Load of the ``clk`` pin net (fF)
     - 153.2
     - 139.6
     - 126.2
     - top sign-off
   * - Load of the ``reg_clk`` pin net (fF)
     - 123.4
     - 113.0
     - 102.9
     - top sign-off

The insertion delay includes the modelled driver's own delay into the pin.
Buffers at each lane clock pin bring the mean latency of the lane's registers
to no more than 0.05 ns ahead of the mean of the top's registers in the
flow's estimate (*Kinglet-CAL specification*, section "Clock tree"). The
flat clock tree check then gives each lane's mean and the flat mean at the
slow and fast corners. The worst clock slew in the top at the typical corner
is 112.5 ps, against a limit of 150 ps.

Port budgets
~~~~~~~~~~~~

Every input and output delay counts from the mean clock arrival at the top's
own registers, not from the clock pin. In the SDC this is an input or output
delay against the clock pin of the one register whose arrival lies nearest
that mean. A sample input with its 3.8 ns may therefore arrive at the pin up
to 3.8 ns after the clock edge reaches the block's registers. At the source
that is the mean insertion delay above plus 3.8 ns. Every minimum delay is 0
ns. The block was timed with an ``sg13g2_buf_2`` driving every input and 20
fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``smp_*``
     - ``clk``
     - 3.8
     -
   * - ``pt_in_*``
     - ``clk``
     - 3.0
     -
   * - ``pt_out_*``
     - ``clk``
     -
     - 3.4
   * - ``m_axis_tready``
     - ``clk``
     - 4.2
     -
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tkeep``,
       ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_ovf``
     - ``clk``
     -
     - 4.2
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 20
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 20
   * - ``rst_n``, ``mbist_en``, ``scan_in[0]`` to ``scan_in[13]``
     - ``clk``
     - 40% of the period
     -
   * - ``scan_out[0]`` to ``scan_out[13]``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     -
     - 40% of the period
   * - ``reg_rst_n``, ``scan_in[14]``
     - ``reg_clk``
     - 40% of the period
     -
   * - ``scan_out[14]``
     - ``reg_clk``
     -
     - 40% of the period
   * - ``test_mode``, ``scan_en``
     - both
     - 40% of each period
     -

The table holds in modes ``func`` and ``mbist``. In ``shift`` every port is
held to 40% of the 40 ns period (16 ns). In every mode the three mode pins
are held at their values of the mode table by case analysis, so their delays
time no path. The two sign-off runs and flat timing give the slack below
(ns) with these budgets.

.. list-table::
   :header-rows: 1

   * - Check
     - Setup, slow, every mode
     - Hold, fast, every mode
     - Source
   * - Top, lanes by their timing models
     - +0.104
     - +0.055
     - top sign-off
   * - Lane
     - +0.184
     - +0.049
     - lane sign-off
   * - Flat, each lane by its netlist and parasitics
     - +0.022
     - +0.008
     - flat timing

What you must provide
~~~~~~~~~~~~~~~~~~~~~

- Clock your registers that drive or capture the block's ports at the
  block's mean register arrival, not at its clock pin. Either deliver the
  clock to the ``clk`` pin earlier than to your own registers by the
  insertion delay above, or time the port paths with the hand-off timing
  model, which carries the pin-to-register delays. The block's SDC sets no
  source latency. Note that the insertion delay is much shorter at the fast
  corner than at the slow corner (table above), so a tree balanced at one
  corner leaves skew at the other.
- Keep the jitter at the pins and your skew to the block's mean within the
  0.25 ns setup and 0.05 ns hold uncertainty that the block reserved on
  every path, port paths included. If yours is larger, time the ports with
  the hand-off views and your own figure.
- Drive ``clk``, ``reg_clk`` and every input at least as strongly as an
  ``sg13g2_buf_2`` (the transitions in the table above), and load no output
  with more than 20 fF. Outside those figures the port timing must be
  checked again with the hand-off views.

Resets
------

Both resets are active low. They are asserted asynchronously and released
through a two-stage synchronizer in their own domain, and each lane adds one
retiming stage to the core reset, so you may release them at any time
relative to the clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the whole core domain, with the BIST controller and any state clear.
       The SRAM tables keep their contents.
   * - ``reg_rst_n``
     - 2 cycles of ``reg_clk``
     - the register-port side. ``reg_ack`` and ``reg_rdata`` are 0.

You can apply either reset alone and in either order, with the clocks
running. The register port accepts no request while either domain is in
reset and holds one that arrives until both are out. After ``rst_n`` rises,
samples and pass-through beats at the first and second rising edges of
``clk`` are ignored, those at the third may fall either way, and those from
the fourth edge on are processed. The
full list of what each reset clears, and what happens when a reset meets a
register access, is in the *Kinglet-CAL specification*, section "Resets",
and the *Kinglet-CAL interface*, section "Where requests meet".

While ``test_mode`` is high, every internal reset follows its pin directly
and bypasses its synchronizer, so a low reset pin clears the flops in the
scan chains at once.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1

The mode pins are static in each mode. Change them only while the block is
idle (no valid sample, no pass-through beat, no register access), and reset
the core after each change. Every other combination is outside the signed-off
modes.

Scan chains
~~~~~~~~~~~

The chains use mux-D flops and never mix clocks. Chain ``3 l + i`` is chain
``i`` of lane ``l``. Chains 0 to 13 shift on ``clk`` and chain 14 on
``reg_clk``, and data moves on the rising edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Part
     - Clock
     - Flops each
     - Source
   * - 0 to 11
     - three a lane
     - ``clk``
     - 646
     - netlist checks
   * - 12
     - top, west half of the spine
     - ``clk``
     - 726
     - netlist checks
   * - 13
     - top, east half of the spine
     - ``clk``
     - 727
     - netlist checks
   * - 14
     - top, register-port domain
     - ``reg_clk``
     - 61
     - netlist checks

The 15 chains hold all 9,266 flops of the block. To shift:

1. Stop all traffic so that the block is idle.
2. Hold ``rst_n`` and ``reg_rst_n`` high.
3. Raise ``test_mode`` and ``scan_en`` with ``mbist_en`` low. ``test_mode``
   opens every clock gate and forces the SRAM selects off, so scan neither
   reads nor writes the tables.
4. Run ``clk`` and ``reg_clk`` at up to 25 MHz. 727 cycles fill the longest
   chain.
5. To leave, lower ``scan_en`` and ``test_mode``, reset both domains, and
   load the configuration, the tap coefficients and the tables again and
   clear the state (register ``CLEAR``), because scan leaves them undefined.

The scan shift simulation on the ECO netlists of release 1.0 shifted 791 cycles
through all 15 chains, watching every internal reset and SRAM select, and
found each chain intact at its traced length (netlist checks).

Memory BIST
~~~~~~~~~~~

One March C- controller tests all twelve SRAMs at once at the core clock,
with a solid and a checkerboard background (2 x 10 x 512 = 10,240
operations). To run it:

1. Stop all traffic, with ``test_mode`` and ``scan_en`` low.
2. Raise ``mbist_en``.
3. Hold ``rst_n`` low for at least 4 ``clk`` cycles and release it. The run
   starts in the first cycle after the core reset ends, and runs once per
   core reset.
4. Wait for ``mbist_done``. It rises 32 cycles after the last operation.
5. Read ``mbist_fail``, or read register ``BIST`` (address ``0x0009``) for
   the fail bit of each macro in bits 11 to 0, done in bit 16 and fail in
   bit 17.
6. Lower ``mbist_en``, reset the core, load the tables and tap coefficients
   again and clear the state. A BIST run destroys the tables.

While ``mbist_en`` is high, samples are ignored, table accesses are
acknowledged without effect and read 0, and ``CLEAR`` writes are ignored.
In the BIST simulation on the ECO netlists of release 1.0 ``mbist_done`` rose
10,264 cycles of ``clk`` after both resets had been released (87.1 us after
``rst_n``), with ``mbist_fail`` low and register ``BIST`` reading
``0x00010000`` (netlist checks). The same check with one stuck read bit in a
macro model sets that macro's fail bit.

Power
-----

Full load is all four lanes at one sample per cycle with retention and all
taps on, random charge and the pass-through toggling every cycle. Idle has
the clocks running and no valid input. One-lane load is a 32-strip region
of interest in one lane, with the pass-through quiet. Idle standard-cell
power must be at most 15% of full-load standard-cell power, and one-lane
load at most 40% of full load in both standard-cell and total power.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Total (mW)
     - Standard cells (mW)
     - SRAMs (mW)
     - Supply current (mA)
     - Top drop, VDD and VSS
     - Source
   * - Full load
     - ``test=workload``, seed 1
     - 170.3
     - 94.8
     - 75.5
     - 141.9
     - 0.81%, 0.72%
     - top and lane sign-off
   * - Idle
     - ``test=idle``, seed 2
     - 5.1
     - 5.1
     - 0.003
     - 4.2
     - 0.52%, 0.45% (upper bound)
     - power workloads
   * - One-lane load
     - ``+test=one_lane +seed=1``
     - 47.9
     - 27.8
     - 20.2
     - 39.9
     - 0.58%, 0.49% (upper bound)
     - power workloads

All power is at the typical corner over the window of the workload that the
bench marks. ``make power-workloads`` runs sign-off's ``power`` and ``ir``
checks at both levels for each workload and writes a table of the split. The
lane's runs measure lane 0 (``u_lane0``). The bench picks the loaded lane of
the one-lane run from its seed, and seed 1 loads lane 0, so the one-lane runs
give the bench its plusargs (the top's own one-lane bench run has seed 3).
The standard-cell column is the top's own cells plus four lanes' cells, and
the SRAM column is four lanes' SRAMs, each lane taken from its run of the
same workload. For one-lane load that is the loaded lane and three lanes at
their idle power. The supply current is the total at 1.2 V.

Sign-off takes a lane's power only from a passing lane run, so every top run
counts each lane at the 36.85 mW of the lane's full-load sign-off run. The
top's drops for idle and one-lane load are therefore upper bounds, and the
full-load drop is the figure that the requirement judges. The combined lane
and top drop at 1.25 times full-load power is 1.09% (VDD) and 0.97% (VSS)
against the 2% limit. Idle standard-cell power is 5.3% of full load, and
one-lane load is 29.3% in standard cells and 28.1% in total, against 15% and
40% (the netlist check gives 5.4%, 29.2% and 27.2%).

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` with a manifest of
their sizes and digests, from the two ECO databases that sign-off read and
the lane views that the top was built on. ``make handoff-check`` compares
the top's abstract, timing models and constraints with its netlist, layout
and interface description. Among other things it holds every tap to the
sign-off feed positions and checks that each lies on a TopMetal2 wire of its
own net that reaches the die edge. ``make handoff-fault`` shows that check
fail on damaged copies (a pin dropped, a tap moved, a setup arc shifted, an
uncertainty raised). The *Kinglet-CAL hand-off* describes each view, how it
is written and what the check compares. The results are in the output of
those targets and are not repeated here.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
     - Checked by
   * - Layout
     - ``kinglet_cal.gds`` (complete, with the lanes and SRAMs),
       ``kcal_lane.gds``
     - the ECO GDS of each level
     - sign-off ``drc`` (the kit's deck, no waiver) and ``lvs`` of the same
       GDS at each level
   * - Abstract
     - ``kinglet_cal.lef``, ``kcal_lane.lef``
     - the top's ECO database with its taps as the only supply pins, and the
       lane's abstract
     - ``make handoff-check`` (top), taps included
   * - Timing model
     - ``kinglet_cal_slow.lib``, ``_typ.lib``, ``_fast.lib`` and the lane's
     - the top's netlist and parasitics with the lane models, one corner a
       session
     - ``make handoff-check`` (top)
   * - Constraints
     - ``kinglet_cal_func_slow.sdc`` and the other modes and corners, nine
       files
     - the project's constraints of each mode, with the reference register
       of each clock that sign-off picks at that corner
     - ``make handoff-check``
   * - Netlist
     - ``kinglet_cal.v``, ``kinglet_cal.pg.v``, ``kcal_lane.v``,
       ``kcal_lane.pg.v``
     - the ECO databases, with the lane as a cell at the top
     - sign-off ``equiv`` and ``lvs`` checked the same databases. The files
       themselves are not compared.
   * - Parasitics
     - ``kinglet_cal_slow.spef`` and the other corners, the lane's likewise
     - a copy of the sign-off extraction where that run read the same
       database, else an extraction of its own, as the manifest states
     - sign-off ``parasitics`` (every loaded net annotated) for the copies

Abstracts
~~~~~~~~~

The top's abstract has every signal pin of the *Pins* section at its edge,
layer and position, and the ten taps of the *Supply* section, each an 11 um
square, as its only VDD and VSS pins. Every layer from Metal1 to TopMetal1
is blocked over the whole outline. TopMetal2 is blocked too, except for a
channel from each tap to the outline, since the ring keeps 0.74 um inside
it. The abstract carries no antenna figures.
The lane's views are included for analysis below the top level. The top's
layout already contains the lanes, so you need no lane view to place the
block.

Release 1.1
-----------

Release 1.1 is the same block with one register more. It is a functional
ECO on the routed top of release 1.0, so the outline, the pins and their
order, the taps, the lanes and their views, the clock inputs and every
port budget are those of release 1.0, and the abstract is unchanged. What
changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` (``0x0000``)
     - ``0x4b434c01``
     - ``0x4b434c02``
   * - ``BURST_COUNT`` (``0x000a``)
     - reads 0
     - last words transferred on the stream, 16 bits, stops at ``0xffff``,
       cleared by any write (*Kinglet-CAL interface*, Registers)
   * - Scan chain 13
     - 727 flops
     - 745 flops, the 18 new flops at its end
   * - Flops of the block
     - 9,266
     - 9,284
   * - Shift cycles to fill the longest chain
     - 727
     - 745
   * - Views
     - ``make handoff`` into ``build/handoff/``
     - ``make eco1-handoff`` into ``build/eco1/handoff/``, checked by
       ``make eco1-handoff-check`` (which also fails on a netlist whose
       ``ID`` or chain 13 is that of release 1.0)

Firmware that reads ``ID`` can tell the two releases apart. A write to
``BURST_COUNT`` meets a last-word transfer in a window one edge later than
the other counters' (*Kinglet-CAL interface*, Where requests meet).

The development sign-off of release 1.1 (layout of e619703, SIGNOFF PASS)
gave setup +0.086 ns and hold +0.068 ns at the top, port-register skew
466 ps, static drop 0.81% (VDD) and 0.72% (VSS), 170.4 mW at full load, 190
cells added and none of the released cells removed, moved or resized, and
699 nets rerouted. The ready paths lost about 0.02 ns against release 1.0
from the one load that the transfer gate adds to the inverted ready copy.

The own checks of release 1.1 (``make eco1-checks``, development run on the
same layout with the scripts of db067be) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Release 1.1 (development run)
   * - Flat setup, slow corner, worst mode
     - +0.022 ns
     - +0.006 ns, ``m_axis_tready`` to ``u_stream.m_axis_tdata[14]``
   * - Flat hold, fast corner, worst mode
     - +0.008 ns
     - +0.028 ns, between two register-file counters
   * - ``rst_n`` recovery at the core reset synchronizer, slow
     - +3.44 ns
     - +2.74 ns; the ECO adds a load on ``rst_n``'s input buffer
       (*Release 1.1 ECO on the released top*, section "Reset input after
       the ECO")
   * - Port registers of ``clk`` against the flat mean, slow
     - -0.407 to +0.381 ns
     - -0.413 to +0.430 ns
   * - Full-load, idle and one-lane power, whole block
     - 170.32, 5.07 and 47.94 mW
     - 170.43, 5.12 and 48.00 mW
   * - Combined drop at 1.25 times full load, VDD and VSS
     - 1.09% and 0.97%
     - 1.10% and 0.97%
   * - Idle and one-lane cells against full load (netlist check)
     - 5.4% and 29.2%
     - 5.5% and 29.2%

The 1.1 views were built by ``make eco1-handoff`` and passed
``make eco1-handoff-check`` in that run. The release run of e3ceb1a
(``make signoff-eco1 SIGNOFF_FLAGS=--release``, ``runs/release_1_1.rst``)
gave SIGNOFF PASS of ``kinglet_cal-eco1`` and the same figures in every
sign-off and own check. Take the 1.1 views from ``build/eco1/handoff/`` of
such a run.

Release 2.0
-----------

Release 2.0 has the function of release 1.1 (``ID`` ``0x4b434c02``,
``BURST_COUNT``) in a lower outline. It is a new layout built from RTL, so
every figure below is its own, and the register map, the port list and the
port budgets are those of release 1.1. The lanes have 160 rows instead of
191, and the block keeps its width.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 and 1.1
     - Release 2.0
   * - Die
     - 3479.52 x 1750.14 um (6.09 mm2)
     - 3479.52 x 1515.78 um (5.27 mm2)
   * - Lanes
     - 1599.36 x 729.54 um
     - 1599.36 x 612.36 um, at the same x
   * - Rows of the top's core
     - 431 rows in the spine, 170.1 um
     - 369 rows of 3.78 um in the core, the spine still 170.1 um
   * - North pins (register port, clocks, modes)
     - y = 1749.78 um
     - same x and layers, 234.36 um lower (y = 1515.42 um)
   * - West pins (samples, pass-through input)
     - y = 827.82 to 929.04 um
     - same order, pitch and layers, 117.18 um lower (y = 710.64 to 811.86 um)
   * - East pins (stream, pass-through output)
     - y = 816.06 to 929.04 um
     - same order, pitch and layers, 117.18 um lower (y = 698.88 to 811.86 um)
   * - South pins (scan and BIST status)
     - y = 0.36 um
     - unchanged
   * - North taps (VDD, VSS)
     - y = 1743.90 um
     - same x, y = 1509.54 um
   * - South taps
     - y = 6.24 um
     - unchanged
   * - Scan chains 12, 13 and 14
     - 726, 727 and 61 flops (1.1: 726, 745 and 61)
     - 735, 736 and 61 flops; the lane chains stay at 646
   * - Shift cycles to fill the longest chain
     - 727 (1.1: 745)
     - 736
   * - Spare cells
     - none
     - 20 groups in each lane and 15 in the spine, listed in
       ``runs/spares_kcal_lane.tsv`` and ``runs/spares_kinglet_cal.tsv``
   * - Views
     - ``make handoff`` (1.1: ``make eco1-handoff``)
     - ``make compact-handoff`` into ``build/compact/handoff/``, checked by
       ``make compact-handoff-check``

The tap places stay at 1/6, 1/2 and 5/6 of the width on the north edge and
at 1/3 and 2/3 on the south edge, so only the north taps move, with the
edge. Each spare group holds a two-input NAND and NOR, an AND-OR, two
inverters, two buffers, a multiplexer and a scan flop, all with their
inputs tied and outputs open. They are there for a metal-only fix and
join no scan chain, so leave them out of any test pattern count.

Release 2.0 is commit 5c2adc7. Its release run (``make signoff-compact
SIGNOFF_FLAGS=--release`` on a clean clone, SIGNOFF PASS of both compact
levels and ``compact-checks: PASS``) gave the same databases and figures as
the development build, which gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup, slow corner, top alone
     - +0.086 ns
     - +0.415 ns, ``m_axis_tready`` to ``u_stream.m_axis_tdata[3]``
   * - Hold, fast corner, top alone
     - +0.068 ns
     - +0.066 ns, ``u_packer.held_record[31]`` to ``u_packer.word_valid``
   * - Flat setup and hold, worst mode
     - +0.006 and +0.028 ns
     - +0.309 and +0.034 ns (hold: ``pt_in_data[104]`` into
       ``u_pass.stage1_data[104]``)
   * - Port registers of ``clk`` against the top's mean, slow
     - 466 ps
     - 322 ps
   * - Flat clock insertion of ``clk``, slow
     - 
     - 3.213 to 4.439 ns over 9,239 pins, mean 4.110 ns
   * - Static drop at full load, VDD and VSS
     - 0.81% and 0.72%
     - 0.83% and 0.64%
   * - Combined drop at 1.25 times full load, VDD and VSS
     - 1.10% and 0.97%
     - 1.10% and 0.86%
   * - Full-load, idle and one-lane power, whole block
     - 170.43, 5.12 and 48.00 mW
     - 170.51, 4.87 and 48.13 mW
   * - Flops behind clock gates
     - 98.6% (9,153 of 9,284)
     - 98.6% without the spares, 97.6% (9,153 of 9,379) with them

The block's port budgets, the ``reg_clk`` figures and the clock inputs are
those of release 1.1. Take the 2.0 views from ``build/compact/handoff/``
of the release run of 2.0 (``make signoff-compact``).

Release 2.1
-----------

Release 2.1 mends the register port's answer when ``rst_n`` falls just
before it (specification, Release 2.1). Releases 1.0, 1.1 and 2.0 keep the
split answer that the interface describes (Where requests meet, ``rst_n``
alone while a register access is in progress). If you keep one of those
releases, do this whenever ``rst_n`` falls while ``reg_req`` is high:

- Take no read data from that access, since it can be acknowledged with the
  previous access's ``reg_rdata``. Read the register again after the wait.
- Ignore a ``reg_ack`` that rises while ``reg_req`` is low.
- Raise the next request only after the fifth rising ``reg_clk`` edge that
  comes seven ``clk`` periods (59.3 ns at 118 MHz) or more after ``rst_n``
  rises.

The wait follows the second acknowledge through its stages. From ``rst_n``
rising to the core's acknowledge of the repeated access there are up to
seven ``clk`` edges: two for the core reset synchronizer and one more if the
first edge after ``rst_n`` rises meets its removal window, two for the
request synchronizer, one to execute and one to acknowledge. The port then needs up to five ``reg_clk``
edges: one that may miss the acknowledge, two synchronizer stages, the edge
that raises ``reg_ack`` and the edge that lowers it again. A request raised
after that is forwarded once the core is idle. The wait holds for register
addresses (``0x0000`` to ``0x7fff``) only. A table access that ``rst_n`` met
is repeated like any table access and waits for its lane (interface, Where
requests meet), so no wait counted from ``rst_n`` holds while samples keep
reaching that lane, and these releases have no host-side workaround for it.

Release 2.1 keeps the lanes, the outline, the pins, the taps and the
register map of release 2.0, and its top is a new layout of the same
floorplan. What changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ``reg_ack`` after the core's acknowledge
     - two ``reg_clk`` synchronizer stages
     - one ``reg_clk`` cycle later (``ack_seen``)
   * - ``rst_n`` meeting an answer
     - can split it (interface, Where requests meet)
     - the access runs again and is acknowledged once; ``reg_rdata`` may
       change without ``reg_ack``
   * - Scan chain 14 (``reg_clk``)
     - 61 flops
     - 63 flops; chains 12 and 13 stay at 735 and 736
   * - Setup and hold, top alone
     - +0.415 and +0.066 ns
     - +0.202 ns (``m_axis_tready`` to ``u_stream.m_axis_tdata[55]``) and
       +0.072 ns (``u_upload.up_wdata[13]`` to the scan input of
       ``u_pass.pt_out_data[108]``)
   * - Flat setup and hold, worst mode
     - +0.309 and +0.034 ns
     - +0.110 and +0.031 ns (hold: ``pt_in_data[127]`` into
       ``u_pass.stage1_data[127]``)
   * - Port registers of ``clk`` against the top's mean, slow
     - 322 ps
     - 452 ps (``u_input.slot_strip[8]`` early)
   * - Flat clock insertion of ``clk``, slow
     - 3.213 to 4.439 ns, mean 4.110 ns
     - 3.103 to 4.433 ns over 9,239 pins, mean 4.017 ns
   * - Static drop at full load, VDD and VSS
     - 0.83% and 0.64%
     - 0.84% and 0.71%
   * - Combined drop at 1.25 times full load, VDD and VSS
     - 1.10% and 0.86%
     - 1.11% and 0.94%
   * - Full-load, idle and one-lane power, whole block
     - 170.51, 4.87 and 48.13 mW
     - 170.41, 4.94 and 48.18 mW
   * - Flops behind clock gates
     - 98.6% (9,153 of 9,284)
     - 98.6% (9,153 of 9,286) without the spares, 97.6% with them

The figures are those of the development build of commit df0773d
(``make compact-top-eco``, ``make signoff-top-compact`` and ``make
compact-checks``). Take the 2.1 views from ``build/compact/handoff/`` of
the release run of 2.1 (``make signoff-compact``).

What was not run
----------------

- No silicon exists. Every figure is from tools.
- No chip wire was drawn to a tap, and no DRC was run across the block edge
  with one. The abstract leaves TopMetal2 open between each tap and the
  outline, and ``make handoff-check`` holds the openings to exactly those
  channels, but no router was run against the abstract.
- No chip grid was simulated. The drop is static with ideal, equal taps.
  The top's idle and one-lane runs count all four lanes at their full-load
  power, and no run measures the top's grid with one loaded and three idle
  lanes.
  Dynamic drop was not analysed, and the tap and strap currents were not
  judged against electromigration limits.
- Timing at the slow corner used 1.08 V at every cell with no drop applied.
  If your supply at the taps can fall to 1.08 V, the block's own drop comes
  on top of it and was not timed.
- Power is at the typical corner only, from zero-delay activity, so glitch
  power is left out. The netlist simulations (scan, BIST, four-state reset,
  power ratios) ran without delay annotation.
- The top was timed with the lanes as timing models and abstracts. The lanes
  were checked flat only by flat timing (every mode, slow and fast) and by
  the flat clock tree (mode ``func``, slow and fast). The typical corner was
  not run flat.
- The kit provides Liberty views of both SRAMs at slow (1.08 V, 125 C),
  typical (1.20 V, 25 C) and fast (1.32 V, -55 C). The fast corner therefore
  pairs SRAM views at -55 C with standard cells at -40 C. The SRAMs are black
  boxes in DRC and LVS, and their power is the kit's typical view.
- Extraction uses the kit's nominal rules, with the slow and fast corners at
  1.12 and 0.88 times its capacitance.
- DRC did not check density at either level. Antenna rules were not checked
  at the lane inputs from the top, since the lane abstract has no antenna
  figures, and the top places a diode beside each lane input instead. The
  top's abstract has no antenna figures either, so your router cannot check
  the nets that end at the block's inputs.
- Scan capture (``test_mode`` high, ``scan_en`` low) is not a signed-off
  mode. No constraints were written for it and no test patterns were made.
  Equivalence was proved with ``scan_en`` at 0 only.
- Two crossings stand in the sign-off configuration with a written reason,
  and the crossing check did not prove them. They are the core reset that
  clears the register port's acknowledge and idle synchronizers (and, in
  release 2.1, ``core_running``), and the static mode pins. Sign-off does
  not judge reset-domain crossings. Release 2.1's register port is tested
  with a modelled skew at its registers (``make regport-skew``), and
  releases 1.0, 1.1 and 2.0 keep the split answer that this test finds in
  them (interface, Where requests meet).

Runs behind the figures
-----------------------

The figures come from the release run of commit 3e8a5bd, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone. It builds both levels to GDS
with their ECOs, runs each level's sign-off with ``--release`` on its ECO
database and runs the checks below. They were first read from development
runs of the layouts that commit a69c8e0 builds, and the release run gave the
same figures in every sign-off report and own check.

.. list-table::
   :header-rows: 1

   * - Name
     - Run
     - Result
   * - top sign-off
     - ``signoff run signoff/kinglet_cal.toml --release`` on the top's ECO
       database. The tap currents are read from the branch currents of its
       ``ir`` check.
     - SIGNOFF PASS, 31 checks
   * - lane sign-off
     - ``signoff run signoff/kcal_lane.toml --release`` on the lane's ECO
       database
     - SIGNOFF PASS, 30 checks
   * - top layout
     - the top's ECO database from ``make top-eco``, which the top's
       sign-off read and exported, for the outline, the lane positions and
       the signal pins
     -
   * - flat clock tree
     - ``make clock-tree`` on the layouts that the two sign-off runs
       exported
     - CLOCK TREE PASS, slow and fast
   * - flat timing
     - ``make flat-timing`` on the same layouts
     - FLAT TIMING PASS, every mode, slow and fast
   * - power workloads
     - ``make power-workloads``, sign-off's ``power`` and ``ir`` checks at
       both levels for full load (seed 1), idle (seed 2) and one-lane load
       (seed 1), and the table of the split
     - POWER TABLE PASS
   * - netlist checks
     - ``make netlist-checks`` on the ECO netlists (scan shift, BIST)
     - scan and BIST PASS
   * - hand-off views
     - ``make handoff``, ``make handoff-check`` and ``make handoff-fault``
     - VIEWS PASS, and the damaged copies fail
