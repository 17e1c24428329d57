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

Every figure below comes from the layouts of commit ef729dd. The run that
made it is named in its table and described in the last section (*Runs
behind the figures*). The tables are refreshed at the release.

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

The block was signed off only as drawn. Its abstract has no ``SYMMETRY``
statement, and every position in these notes is for R0. The block's Metal2
to Metal5 tracks start at its origin with a pitch of 0.48 um in x and
0.42 um in y. Place the origin on a multiple of those pitches if you want
every pin on your own tracks.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle that touches the outline.
Neighbouring pins alternate between two layers, so each pin has a free track
of its own layer on either side. Buses run in bit order from bit 0, upward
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
Metal1 to TopMetal2 over the whole outline. Chip wiring must not cross the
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
       supply risers in the channels and the spine, the lanes' supply pins
       (4 um straps at 75.6 um pitch)
   * - TopMetal2
     - supply only, with ring strips on the north and south edges (two 11 um
       strips a net), 12 um straps at 40 um pitch over the whole die, which
       cover 60% of its area

The outer ring strips lie 0.74 um inside the north and south edges. The
kit's TM2.bR asks for 5 um between TopMetal2 lines that are wider than
5 um and run side by side for more than 50 um. A wide TopMetal2 line of
yours that runs along the north or south edge must therefore stay at least
4.26 um outside the outline.

Supply
------

Taps
~~~~

Each supply net is fed at five taps on the outer TopMetal2 ring strip of
that net, three on the north edge at 1/6, 1/2 and 5/6 of the die width and
two on the south edge at 1/3 and 2/3. A tap is an 11 x 11 um square, the
full width of its strip. The taps are the only supply pins of the abstract,
and sign-off fed the grid at these squares and nowhere else.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Centre x, y (um)
     - Current at full load (mA)
     - At 1.25 times full load (mA)
   * - VDD
     - north
     - 579.92, 1743.90
     - 21.7
     - 27.2
   * - VDD
     - north
     - 1739.76, 1743.90
     - 40.6
     - 50.8
   * - VDD
     - north
     - 2899.60, 1743.90
     - 21.5
     - 26.9
   * - VDD
     - south
     - 1159.84, 6.24
     - 28.1
     - 35.1
   * - VDD
     - south
     - 2319.68, 6.24
     - 28.3
     - 35.3
   * - VSS
     - north
     - 579.92, 1727.90
     - 20.1
     - 25.1
   * - VSS
     - north
     - 1739.76, 1727.90
     - 47.7
     - 59.7
   * - VSS
     - north
     - 2899.60, 1727.90
     - 19.9
     - 24.9
   * - VSS
     - south
     - 1159.84, 22.24
     - 26.2
     - 32.8
   * - VSS
     - south
     - 2319.68, 22.24
     - 26.2
     - 32.7

The currents were read from the static solution of the top's sign-off run
(``ir`` check, full-load workload, typical corner). Each is the sum of the
branch currents that leave its tap square, and the five taps of each net add
up to 140.2 mA, which is the run's 168.2 mW at 1.2 V. The middle north taps
carry the most because the channel risers below them feed both lane rows.
The last column is the first scaled by 1.25, since a static solution is
linear in the load current.

Note that the outer VDD strip is the outermost TopMetal2 shape on both edges and
runs the whole width (x 0.74 to 3478.78 um), and every VSS tap lies 5 um
inside it at the same x as a VDD tap. TopMetal2 is the top layer of the kit,
so a chip strap cannot reach a VSS tap from outside the outline without
crossing VDD. As drawn, the VSS taps can be fed only after the block's ring
changes, for example by a break in the VDD outer strip at each VSS tap or by
moving the two nets' taps apart. No such layout has been built or signed
off, and the tap currents above would move with it.

Static drop
~~~~~~~~~~~

The limit is 2% of the supply per rail at 1.25 times full-load power, which
is 1.6% at full load. The drops of the lane and the top add, so the lane has 0.3%
and the top 1.3% of it. Both sign-off runs held their feeds at one ideal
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
     - 1.283% (15.40 mV)
     - 0.039% (0.46 mV)
     - 1.322%
     - 0.278% (3.3 mV)
     - 0.348% (4.2 mV)
   * - VSS
     - 1.205% (14.46 mV)
     - 0.045% (0.54 mV)
     - 1.249%
     - 0.351% (4.2 mV)
     - 0.438% (5.3 mV)

The top drop is from the top's sign-off run and the lane drop from the
lane's. Adding the two worst points is pessimistic, because they lie in
different places. If your supply budget for the block counts from your
pads, your grid may drop at most the remainder between the pads and the
taps. The five taps of a net were held at one voltage, and a grid that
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
     - 3.468
     - 2.140
     - 1.408
     - top sign-off
   * - ``clk``, all 9,221 clock pins, min / mean / max
     - 2.614 / 3.432 / 3.772
     - not run
     - 1.038 / 1.390 / 1.528
     - flat clock tree
   * - ``clk`` port registers, offset from the flat mean
     - -0.168 to +0.340
     - not run
     - -0.047 to +0.138
     - flat clock tree
   * - ``clk`` port skew at the top's port registers (limit 0.5)
     - 0.305
     - 0.187
     - 0.121
     - top sign-off
   * - ``reg_clk``, mean over the top's 61 registers
     - 1.100
     - 0.675
     - 0.437
     - top sign-off
   * - Transition at ``clk`` with an ``sg13g2_buf_2`` driver
     - 0.453
     - 0.269
     - 0.157
     - top sign-off
   * - Transition at ``reg_clk`` with an ``sg13g2_buf_2`` driver
     - 0.315
     - 0.189
     - 0.112
     - top sign-off
   * - Load of the ``clk`` pin net (fF)
     - 141.5
     - 129.2
     - 117.1
     - top sign-off
   * - Load of the ``reg_clk`` pin net (fF)
     - 97.8
     - 90.1
     - 82.7
     - top sign-off

The insertion delay includes the modelled driver's own delay into the pin
(0.32 to 0.35 ns of ``clk`` at the slow corner). Buffers at each lane clock
pin bring the lane's registers to the top's mean. In the flat check at the
slow corner the four lanes' means lie at 3.406 to 3.464 ns against the top's
3.466 ns, and the flat mean is 0.036 ns earlier than the top's own. The
worst clock slew in the top at the typical corner is 97.1 ps (limit
150 ps).

Port budgets
~~~~~~~~~~~~

Every input and output delay counts from the mean clock arrival at the top's
own registers, not from the clock pin. In the SDC this is an input or output
delay against the clock pin of the one register whose arrival lies nearest
that mean. A sample input with its 3.8 ns may therefore arrive at the pin up
to 3.8 ns after the clock edge reaches the block's registers, which is
7.27 ns after the edge at the source at the slow corner. Every minimum delay
is 0 ns. The block was timed with an ``sg13g2_buf_2`` driving every input
and 20 fF on every output.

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
time no path. With these budgets the
two sign-off runs and flat timing gave the slack below (ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Setup, slow, every mode
     - Hold, fast, every mode
     - Source
   * - Top, lanes by their timing models
     - +0.354
     - +0.080
     - top sign-off
   * - Lane
     - +0.238
     - +0.050
     - lane sign-off
   * - Flat, each lane by its netlist and parasitics
     - +0.156
     - +0.033
     - flat timing

What you must provide
~~~~~~~~~~~~~~~~~~~~~

- Clock your registers that drive or capture the block's ports at the
  block's mean register arrival, not at its clock pin. Either deliver the
  clock to the ``clk`` pin earlier than to your own registers by the
  insertion delay above, or time the port paths with the hand-off timing
  model, which carries the pin-to-register delays. The block's SDC sets no
  source latency. Note that the insertion delay changes by 2.06 ns from the
  slow to the fast corner, so a tree balanced at one corner leaves skew at
  the other.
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

The scan shift simulation on the final netlists shifted 791 cycles through
all 15 chains, watching every internal reset and SRAM select, and found each
chain intact at its traced length (netlist checks).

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
In the BIST simulation on the final netlists ``mbist_done`` rose 10,264
cycles of ``clk`` after both resets had been released (87.1 us after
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
     - 168.2
     - 92.7
     - 75.5
     - 140.2
     - 1.28%, 1.20%
     - top and lane sign-off
   * - Idle
     - ``test=idle``, seed 2
     - power record
     - power record
     - power record
     - power record
     - power record
     - power record
   * - One-lane load
     - ``test=one_lane``, seed 3
     - power record
     - power record
     - power record
     - power record
     - power record
     - power record

All power is at the typical corner over the window of the workload that the
bench marks. The full-load total is the top's sign-off figure, in which each
lane counts with the 36.44 mW of its own sign-off run. Of those, the lane's
SRAMs take 18.88 mW and its standard cells 17.55 mW. The top's own cells
draw 22.50 mW, so the standard-cell and SRAM columns add the two runs. The
idle and one-lane rows, and the drop of each workload, come from the power
record of the three workloads that ``make power-workloads`` writes. That
target runs the same power and drop checks at both levels for each
workload.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` with a manifest of
their sizes and digests, from the two ECO databases that sign-off read and
the lane views that the top was built on. ``make handoff-check`` compares
the top's abstract, timing models and constraints with its netlist, layout
and interface description, and ``make handoff-fault`` shows that check fail
on damaged copies (a pin dropped, a tap moved, a setup arc shifted, an
uncertainty raised). Their results are in the output of those targets and
are not repeated here.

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
     - ``make handoff-check`` (top)
   * - Timing model
     - ``kinglet_cal_slow.lib``, ``_typ.lib``, ``_fast.lib`` and the lane's
     - the top's netlist and parasitics with the lane models, one corner a
       session
     - ``make handoff-check`` (top)
   * - Constraints
     - ``kinglet_cal_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - the project's constraints of each mode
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
layer and position, and the ten taps of the *Supply* section as its only
VDD and VSS pins. Every layer from Metal1 to TopMetal2 is blocked over the
whole outline. The abstract carries no antenna figures. The lane's views
are included for analysis below the top level. The top's layout already
contains the lanes, so you need no lane view to place the block.

What was not run
----------------

- No silicon exists. Every figure is from tools.
- The layouts are those of ef729dd, and two script changes made since are
  not in them. One lays TopMetal1 under the north and south ring strips.
  The routed IR map of the top with that change gave 13.81 mV (1.151%) on
  VDD, which is an estimate and not a sign-off run. The other is the
  computed lane pin plan of the *Kinglet-CAL specification*, section
  "Floorplan", whose positions differ from those of the signed-off lane.
- The VSS taps cannot be reached from outside the outline on TopMetal2 (see
  *Taps*). This was found by reading the layout. No run covers it.
- No chip grid was simulated. The drop is static with ideal, equal taps.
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
  clears the register port's acknowledge and idle synchronizers, and the
  static mode pins.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Commit
     - Run
     - Result
   * - top sign-off
     - ef729dd
     - ``signoff run signoff/kinglet_cal.toml`` on the top's ECO database.
       The tap currents are read from the branch currents of its ``ir``
       check.
     - SIGNOFF PASS. ``make signoff`` on a clean clone of ef729dd repeated
       the same figures.
   * - lane sign-off
     - ef729dd
     - ``signoff run signoff/kcal_lane.toml`` on the lane's ECO database
     - SIGNOFF PASS, repeated by the same ``make signoff``
   * - top layout
     - ef729dd
     - the top's ECO database from ``make top-eco``, which the top's
       sign-off read, for pins, rings and outline
     -
   * - flat clock tree
     - ef729dd
     - ``make clock-tree`` on the layouts that the two sign-off runs
       exported
     - CLOCK TREE PASS, slow and fast
   * - flat timing
     - ef729dd
     - ``make flat-timing`` on the same layouts
     - FLAT TIMING PASS, every mode, slow and fast
   * - netlist checks
     - ef729dd
     - ``make netlist-checks`` on the ECO netlists (scan shift, BIST)
     - scan and BIST PASS
   * - routed IR map
     - c2b06c0 on the layout of ef729dd
     - ``flow/top/ir_routed.tcl``, which ``make top-ir-map`` runs, with
       ``IR_GRID=flow/top/ring_underlay.tcl`` on the top's sign-off layout
     - an estimate, not a sign-off run
