Kinglet-CAL specification
=========================

Kinglet-CAL is the burst-mode storage-cell calibration engine of a 128-strip
XFEL readout chip. The analog front end holds 16 storage cells per strip. The
cells are written during the bunch train and digitized afterwards, and
Kinglet-CAL turns each digitized sample into a charge. It is built in IHP
SG13G2 with a core clock of 118 MHz (8.474 ns) at the slow corner
(1.08 V, 125 C).

The design has two levels. Four copies of the lane partition ``kcal_lane`` do
the arithmetic, one for each group of 32 strips. The top level
``kinglet_cal`` registers the samples, steers them to the lanes, packs the
results into a 64-bit AXI4-Stream, carries the 128-bit pass-through bus of
the front-end interface, and holds the register port, table upload, memory
BIST, resets and clock gating. Ports and registers are listed in the
interface description (*Kinglet-CAL interface*).

Data flow
---------

Each clock cycle the west edge delivers up to four samples (slots 0 to 3).
A sample carries a 14-bit ADC code ``c``, a 2-bit gain stage ``g``, a 7-bit
strip tag and a 4-bit cell tag. The strip tag selects lane ``strip[6:5]`` and
local strip ``strip[4:0]``, so a 32-strip region of interest is one lane. The
table address inside a lane is ``{strip[4:0], cell[3:0]}`` (512 entries).

The top input register captures the four slots. A crossbar after it steers
each valid slot to its lane, straight into the lane's L0 register. Each lane
accepts one sample per cycle and produces its result exactly eight cycles
after L0. The packer collects the results of the four lanes, puts them back
into input order (and slot order inside one input cycle), packs them four to
a 64-bit word and sends the words on the output stream.

Charge computation
------------------

All quantities are two's complement unless marked unsigned.

.. list-table:: Fixed-point formats
   :header-rows: 1

   * - Quantity
     - Symbol
     - Width
     - Format
   * - ADC code
     - ``c``
     - 14
     - unsigned integer
   * - Pedestal of gain stage ``g``
     - ``P[g]``
     - 16
     - unsigned integer, ADC LSB
   * - Gain of gain stage ``g``
     - ``G[g]``
     - 16
     - unsigned, 4 integer and 12 fraction bits
   * - Retention coefficient
     - ``r``
     - 16
     - signed, 1 integer and 15 fraction bits
   * - Ghost-tap coefficient ``t``
     - ``k[t]``
     - 16
     - signed, 1 integer and 15 fraction bits
   * - Charge, state and history
     - ``Q``, ``s``, ``h[t]``
     - 16
     - signed integer

For a sample on local strip ``n`` and cell ``m`` with a legal gain stage
(``g`` of 0, 1 or 2) the lane computes:

1. ``d = c - P[g]``, 17 bits.
2. ``A = d * G[g]``, 33 bits with 12 fraction bits.
3. ``R = r * s(n, m)`` when retention is enabled, else 0. ``s(n, m)`` is the
   state of the cell, the charge last written to it.
4. ``T = sum of k[t] * h(n, t)`` over the enabled taps ``t = 1 .. NTAP``.
   ``h(n, t)`` is the t-th previous result of strip ``n``.
5. ``S = A * 8 - R - T``, 38 bits with 15 fraction bits.
6. ``Q = floor((S + 2^14) / 2^15)``, which rounds half up, and is then
   saturated to -32768 .. 32767. The saturated flag is set when the rounded
   value lay outside that range.

``Q`` is written back as the new state of the cell and shifted into the
history of the strip, so ``h(n, 1)`` becomes ``Q`` and ``h(n, t+1)`` the old
``h(n, t)``.

A sample with gain stage 3 is illegal. Its result is 0 with the illegal flag
set, and it writes neither the state nor the history.

The ghost-tap count ``NTAP`` is a package parameter (``kcal_pkg``) with the
value 2. The architects accept 1 to 3. It is set once for both levels, so the
lane is never instantiated with a parameter override. Two taps came nearest
to the planned 16,000 cells per lane in the trial synthesis (9,746 cells
with one tap, 14,267 with two and 18,572 with three).

Planned size
------------

The trial synthesis corrected the plan's estimates. Each level is planned at
the size that sign-off counts in its own netlist, with the lanes outside the
top's count:

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Synthesized cells
     - Flops
     - Placed cells
   * - ``kcal_lane``
     - 13,500
     - 14,400
     - 1,938
     - 16,600
   * - ``kinglet_cal``, its own logic
     - 5,700
     - 6,300
     - 1,514
     - 11,200

Logic cells are the cells of the synthesized netlist without buffers and
tie cells, which sign-off's size check counts against its limit.
Synthesized cells include them. Placed cells are the final layout's
instances without fill and macros, after scan, timing repair, the clock
tree, antenna diodes and the ECO. The counts are those of the sign-off runs
of a69c8e0's layouts (14,392 synthesized and 16,613 placed in the lane,
6,308 and 11,159 at the top). The whole block holds 77,611 placed cells (the
top's and four lanes'), against the requirement's estimate of about 75,000.
The requirement's estimate of 11,000 cells for the top's own logic assumed
more than the units of the plan need.

Lane pipeline
-------------

A sample that enters L0 on edge 1 passes these registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 1
     - L0 input register
     - top crossbar and spine wire
   * - 2
     - macro address latch
     - arbitration, address and selects to the three macros
   * - 3
     - read-data registers at the macro pins
     - SRAM access
   * - 4
     - L2 operand register
     - gain-stage select, pedestal subtract, history read, state forward select
   * - 5
     - M1
     - partial products of the four multiplies (coefficient low and high byte)
   * - 6
     - M2
     - products completed
   * - 7
     - ``q``
     - sum, round and saturate
   * - 8
     - L6 output register
     - port B of the state macro latches the write of ``q``
   * - 9
     - holding register ``H``
     - none
   * - 10
     - history of the strip
     - shift of ``H`` into the history

The state macro is read on port A and written on port B. A later sample on
the same cell that is ``d`` cycles behind is latched by port A on edge
``2 + d``. The state operand is therefore forwarded from ``q`` at ``d = 4``,
from L6 at ``d = 5`` and from ``H`` at ``d = 6``, and is read from the macro
from ``d = 7``. At ``d = 6`` the read and the write fall on one edge, where
the macro result is undefined, so the forward is required. The history is
written from ``H`` on edge 10, so it needs forwards from the same three
registers. A result is never counted twice: each previous result of the strip
is taken from exactly one place, the newest first.

Repeat hazard
-------------

The front end never returns to a strip less than four cycles after it left
it. When a lane sample does, which is a repeat hazard, the sample is
processed all the same and its result is flagged. The rule that defines its
value is simple: a sample that enters L0 in lane cycle ``t`` uses the state
and the history as written by every legal sample that entered L0 in cycle
``t - 4`` or earlier, and by none of the later ones. Results are still
written in input order, so the state and history after the hazard are those
of the last sample. The hazard flag is set when any sample entered the same
lane on the same strip in one of the three cycles before it. Samples dropped
by a state clear do not count. The reference
model follows the same rule.

Output stream
-------------

Each result occupies one 16-bit quarter of ``m_axis_tdata``. The matching
quarter of ``m_axis_tuser`` carries:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - strip tag
   * - 10:7
     - cell tag
   * - 11
     - saturated
   * - 12
     - illegal gain stage
   * - 13
     - repeat hazard
   * - 15:14
     - 0

Results fill the quarters from quarter 0 upward, and ``m_axis_tkeep`` has two
bits set for each filled quarter. Results leave in input order and, within one
input cycle, in slot order.

The packer holds up to three results while it waits for the rest of a word.
A word leaves when it is full, when its oldest result would otherwise exceed
the latency bound, or when the burst ends.

Latency is counted from the edge that captures a sample at the pins (edge 0)
to the edge after which its result is first presented with ``m_axis_tvalid``.
The registers are: top input register at 0, lane L0 to L6 at 1 to 8, packer
input register at 9, packer word register at 10 and output register at 11. A
result can wait in the packer for three cycles, so the bound is 14 cycles for
every result during whose passage ``m_axis_tready`` stayed high. A single lane
at one result per cycle fills a word in exactly those three cycles.

Burst end
---------

No input marks the end of a burst, so it is defined by time: a burst ends with
the last input cycle that has a valid slot and is followed by eight input
cycles with no valid slot (``BURST_GAP`` = 8). Shorter gaps do not split a
burst. Only samples that the crossbar sends to an enabled lane count, so
samples for a disabled lane or during BIST neither start nor extend a burst.
When more than four results are pending at the end, a full word leaves first
and the rest follows with ``m_axis_tlast`` in the next cycle. ``BURST_GAP``
can be at most 8, the latency from the input register to the packer. The word that holds the last result of the burst has ``m_axis_tlast``
set. The packer learns of the end without delay, because the top input
register sees those eight cycles before the last result reaches the packer.
The results that the packer still holds when the burst ends leave with
``m_axis_tlast``. If it holds none, because the last results were dropped in
their lane, it sends an empty word (``m_axis_tkeep`` of 0, data 0) with
``m_axis_tlast``, so every burst still ends with ``m_axis_tlast``.

Back-pressure and overflow
--------------------------

The samples cannot be stalled. The stream has an output register and a
two-entry skid buffer, and ``m_axis_tready`` is registered before it reaches
the packer. Let ``n`` be the number of words held in the output register and
the skid buffer just before an edge (0 to 3). A word that arrives at that
edge is stored if ``n`` is at most 1, or if ``n`` is 2 and the word has
``m_axis_tlast``. Otherwise the word is dropped, its results are counted in
``OVERFLOW_COUNT``, and ``m_axis_ovf`` is set until it is cleared through the
register port. A dropped empty word with ``m_axis_tlast`` sets ``m_axis_ovf``
and counts no result. ``m_axis_ovf`` rises on the edge that drops the word,
and falls before ``reg_ack`` of the ``STATUS`` write that clears it rises. Words already held are never changed, so a burst still ends
with ``m_axis_tlast`` after an overflow.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more valid slots for one lane in one input cycle
     - The lowest slot is kept. Each other one is dropped, counted in
       ``COLLISION_COUNT`` and flagged in ``STATUS``.
   * - Sample for a disabled lane (``CONFIG.LANE_EN``)
     - Ignored, with no count or flag. ``LANE_EN`` is applied at the
       crossbar, so samples already sent to a lane complete.
   * - Repeat hazard
     - Processed, flagged in the result and in ``STATUS``, counted.
   * - Illegal gain stage
     - Result 0, flagged in the result and in ``STATUS``, counted. State and
       history are not written.
   * - Sample that reaches a lane while its state clear runs
     - Dropped, counted in ``CLEAR_DROP_COUNT`` and flagged in ``STATUS``.
   * - Stream buffer full
     - Word dropped, results counted, ``m_axis_ovf`` set.

Tables and upload
-----------------

Each lane holds three kit macros behind wrappers:

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word
   * - Pedestals
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``P[0]`` in bits 15:0, ``P[1]`` in 31:16, ``P[2]`` in 47:32, 63:48 spare
   * - Gains
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``G[0]``, ``G[1]``, ``G[2]`` in the same quarters, ``r`` in 63:48
   * - State
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``s``, read on port A and written on port B

The tap coefficients ``k[1..NTAP]`` are lane registers. Tables, tap
coefficients and the state clear reach the lanes over one upload bus along the
spine. Pedestal and gain words are written one 16-bit quarter at a time with
the macro's bit mask. The lane arbitrates at its macro inputs, and a valid
sample always wins: an upload access waits for the first cycle in which its
macro port is free, and it is acknowledged after the access. A state access
also waits for a cycle without a write-back on port B. The top holds a table
access back while the crossbar sends its lane a sample and while the lane
reports busy. That flag arrives two edges late, so a command can reach a lane
whose last sample is still in the pipeline, and the lane's own arbitration
then keeps the access off the ports that the sample uses.

A state clear writes zero to all 512 state words and clears the strip
histories. When a lane accepts a clear, it drops every new sample from that
cycle on. It waits until its pipeline is empty and the last state and history
writes are done, and then writes one state word per cycle on port B. The clear
takes 512 cycles after the pipeline has drained.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each lane adds one retiming stage
to the core reset. In ``test_mode`` every internal reset is driven from its
reset pin through a mux after the synchronizer, so scan shift cannot reset the
chains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - All core-domain logic: pipelines, packer, stream buffer, counters,
       status, configuration, tap coefficients and strip histories, the
       BIST controller and any state clear. The SRAM tables keep their
       contents, but state words that samples in flight were writing are
       undefined. ``m_axis_tvalid``, ``m_axis_ovf`` and ``pt_out_valid``
       are low during reset.
   * - ``reg_rst_n``
     - 2 cycles of ``reg_clk``
     - The register-port side: ``reg_ack`` and ``reg_rdata`` are 0 during
       reset. A register access in progress is abandoned and never
       acknowledged.

After ``rst_n`` rises, samples present at the first and second rising edges of
``clk`` are ignored, samples from the fourth edge on are processed, and the
third edge is free because of synchronizer resolution. Pass-through beats
follow the same rule. The register port accepts no request while either
domain is in reset, and a request raised in the first cycle after a reset ends
is held until both domains are ready, then executed and acknowledged. The
cases in which a reset meets a register access are listed in the interface
description.

Memory BIST
-----------

One March C- controller in the top runs the sequence (w0) up, (r0, w1) up,
(r1, w0) up, (r0, w1) down, (r1, w0) down, (r0) on all twelve macros at once,
first with a solid background and then with a checkerboard (bit ``i`` of word
``a`` is ``i[0] xor a[0]`` for the 0 background). It broadcasts one
operation per cycle to the four lanes. A collar in each lane drives the three
macros' BIST pins and compares read data after the read-data registers, and
keeps a sticky fail bit per macro. The state macro is written on port B and
read on port A.

The run starts at the first cycle after the core reset ends with ``mbist_en``
high, and lasts 2 x 10 x 512 operations plus the pipeline. It runs once per
core reset, and clears the fail flags one cycle before its first operation.
``mbist_done`` rises 32 cycles after the last operation, and ``mbist_fail``
is then the OR of the twelve fail flags. The
register ``BIST`` holds the twelve fail bits. While ``mbist_en`` is high,
samples are ignored and table accesses are acknowledged without effect,
reading 0. The pass-through bus works as in mode ``func``. A BIST run
destroys the tables.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
     - ``reg_clk``
   * - ``func``
     - 0
     - 0
     - 0
     - 8.474 ns
     - 50 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 40 ns
     - 40 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 8.474 ns
     - 50 ns

``reg_clk`` is asynchronous to ``clk``. Mode pins change only while the
design is idle, and a mode change is followed by a core reset. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, and hold is
also met at the fast corner.

Scan uses mux-D flops in chains that never mix clocks and hold at most about
1,000 flops. Each lane has three chains, and the top has two chains on
``clk`` and one on ``reg_clk``, so the top has 15 scan inputs and outputs
(chain ``3 l + i`` is chain ``i`` of lane ``l``, chains 12 and 13 are the
top's ``clk`` chains and chain 14 its ``reg_clk`` chain). In ``test_mode``
the macro selects are forced off, so scan neither reads nor writes the SRAMs.
Scan and BIST leave the tables undefined.

Clock gating
------------

Every clock gate is an ``sg13g2_slgcp_1`` behind the wrapper
``kcal_clock_gate``, with its test enable driven by ``test_mode``. A gate is
open on the edge that captures the first valid item and on every edge until
the last valid bit has cleared, so the valid register of each gated stage is
clocked whenever its input or its own value is 1. The lane root gate sits at
the lane clock pin and is enabled by ``in_valid``, by ``clk_en`` from the top
(upload, clear and BIST) and by the lane's own activity flags, which are on
the ungated clock. Inside the lane each stage is gated by its valid bit and
each strip's history by its own write. The pass-through stages, the input
register, the packer, control, upload and BIST logic have their own gates.
Only synchronizers, reset logic and the few registers that compute gate
enables stay ungated. Every gate in front of reset registers is also open
while its reset is asserted. The registers then take their reset on a clock
edge as well, which a simulation needs when a reset is low from the start and
never falls.

The root gate stays open one cycle after the last of these, so a lane clock,
which is also the clock of its three macros, has no edge in idle once the
lane's work has drained, and an off lane's clock stands still in one-lane
load. A macro is selected only for a valid sample, an upload access, a state
clear or a BIST operation, so no macro is selected in idle and an off-lane
macro is never selected in one-lane load.

Clock tree
----------

Each lane builds its own tree behind its root gate, and its SRAMs are
clocked ahead of their read-data registers. The top's tree takes each
lane's clock pin with the insertion delay of the lane's Liberty view, which
lines the top's registers up with the lane's latest register. Buffers at
each lane clock pin then bring the lane registers' mean latency, which the
lane writes beside its views, to no more than 0.05 ns ahead of the mean of
the top's registers in the flow's estimate, so port budgets count from
nearly the same mean in the top's own timing and in flat timing. The stream's two clock gates are delayed until their
registers sit 0.2 to 0.3 ns after the mean, because ``m_axis_tready`` must
reach about 250 of them within its 4.2 ns budget. Port registers must stay
within 0.5 ns of the mean.

Floorplan
---------

The lane is a rectangle of 1599.36 x 729.54 um. Its width comes from the two
512x64 macros (784.48 um each) side by side along the outer long edge with a
20.8 um gap, plus the core margins. Its height comes from the trial
synthesis: 233,032 um2 of cells (after scan replacement) and 388,687 um2 of
macros at 54% utilization need 724 um of core, rounded to 191 rows
(721.98 um). The pedestal and gain macros sit against the outer edge with
their pins facing the logic (orientation R0), and the state macro sits in the
corner at the spine edge, mirrored (MX) so that its pins face the logic too.
The read-data registers are placed in strips along the pin rows, and every
lane port is on the spine edge. The macros keep 10.56 um and 11.34 um free of
rows around them.

The lane pins are placed by a script at positions that it computes from each
port's interface group and bit index, and they are fixed before the io placer
runs, so that a netlist change cannot move them under the top. Every signal
port is on the south edge, which faces the spine in all four instances, on
Metal4 at a pitch of 1.92 um. That is every fourth track of the 0.48 um grid,
which leaves three tracks free between neighbours for the lane's own vertical
wires. Every lane origin at the top is a multiple of 0.48 um, so each pin is on
a Metal4 track of the top as well. Samples are placed toward the west, where
the top's input distribution is, and results toward the east, where the packer
is. The results sit next to the state macro, whose write data comes from the
same result register, and their first position puts the last of the 32 result
ports on the last pitch position before the keep-out. The sample group keeps
the centre that the io placer had chosen for it (about 512 um). The control
group ends just west of the results, below the upload and clock logic, so that
most of its ports connect to cells just above their pins. Inside a group the
ports follow the order of the name patterns below, then bus name, then bit
index from bit 0 eastward.

.. list-table:: Lane pin plan
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - x range (um)
     - Pitch (um)
     - Order, west to east
   * - Samples
     - south
     - Metal4
     - 483.84 to 541.44 (31 ports)
     - 1.92
     - ``in_*``, ``cfg_*``
   * - Control
     - south
     - Metal4
     - 940.80 to 1092.48 (80 ports)
     - 1.92
     - BIST (``bist_*``, ``mbist_en``), upload (``up_*``), clock and reset
       (``clk``, ``clk_en``, ``rst_n``), test (``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``)
   * - Results
     - south
     - Metal4
     - 1111.68 to 1171.20 (32 ports)
     - 1.92
     - ``out_*``
   * - Keep-out
     - south
     - all
     - 1171.95 to 1599.36
     -
     - no pins, from 20 um west of the state macro to the east corner

The first position of each group is fixed, and the last follows from its
port count (the counts above are those of the current netlist). If you add a
lane port, give it a name that one of the patterns matches. The pin script
stops with an error on a port in no group, on a group that runs into the next
one or into the keep-out, and on a position off the tracks. The floorplan
check computes the same plan and fails on every port that is not at its
position, edge and layer or is not fixed.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Die
     - 3479.52 x 1750.14 um
     - two lane columns, the channel and the margins, and two lane rows, the
       spine and the margins
   * - West and east margins
     - 120.48 um
     - the ring's TopMetal1 sides carry the lanes' current down from the
       taps, so they are twice the width of the plan's 60 um
   * - North and south margins
     - 60.48 um
     - the ring's TopMetal2 sides, on the 3.78 um row grid
   * - Channels
     - 39.84 um
     - at most 40 um, on the site grid, free of cells and rows
   * - Spine
     - 170.1 um
     - at least 170 um, rounded to whole rows. At 132.3 um the routed top
       sent hundreds of spine nets around the lane rows through the margins.

North-row lanes are placed as drawn and south-row lanes mirrored about the x
axis, so one abstract serves all four and every lane faces the spine. The
input register and crossbar are at the west end of the spine, the packer and
stream at the east end, and the two pass-through stages are placed in bit
order at one third and two thirds of the spine length. Global route of the
trial floorplan had no overflow in the spine or the channels (run record of
the top's congestion).

Power grid
----------

The lane has Metal1 rails, vertical TopMetal1 straps (4 um wide, 75.6 um
pitch) that are its supply pins, and Metal5 straps over the SRAMs that cross
their Metal4 supply pins. The top has a TopMetal1 and TopMetal2 ring in the
margins, with two strips a net on each side (26 um on TopMetal1 and 11 um on
TopMetal2, 5 um apart), since the kit wants a slit in TopMetal1 wider than
30 um. TopMetal1 risers in both channels and in the spine, horizontal
TopMetal2 straps (12 um wide, 40 um pitch) over the whole die connected to
the lanes' TopMetal1 pins, and Metal1 rails in the spine complete the grid.
Wide TopMetal2 lines keep 5 um apart where they run side by side.

Each supply net is fed from five TopMetal2 taps at the die edge. The tap
places lie at 1/6, 1/2 and 5/6 of the width on the north edge and at 1/3 and
2/3 on the south edge, and each place carries a VDD and a VSS tap, 11 um
square, 10 to 20 um either side of it (10 and 15 um on this floorplan). The outer ring strip is VDD, so each
VSS tap is a finger of TopMetal2 from the VSS strip to the edge through a gap
in the VDD strip, with 5 um on either side. The grid script takes the nearest
offset at which the gap cuts no via of the strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD tap centres (um)
     - VSS tap centres (um)
   * - north, y = 1743.90
     - 569.92, 1729.76, 2909.60
     - 589.92, 1749.76, 2889.60
   * - south, y = 6.24
     - 1149.84, 2334.68
     - 1169.84, 2304.68

The straps reach the ring only through the TopMetal1 of the ring sides,
channels and margins, so the tap current first spreads along the 11 um edge
strips. Two additions carry it further. TopMetal1 lies under every
TopMetal2 edge strip, joined by TopVia2 arrays, and stops 2.5 um short of
the other net's TopMetal1. It carries the VDD strip across a VSS gap
wherever no VSS riser crosses there. TopMetal2 spokes, 12 um wide, join the
ring to the outermost straps along both edges. The innermost ring strip and
the outermost strap are both VSS, so short VSS spokes cross the gap between
them every 40 um. VDD spokes run from the inner VDD strip to the outermost
VDD strap through gaps cut in the VSS strip and strap, 5 um clear on either
side, at an 80 um pitch wherever the cut meets no VSS via (14 an edge).

The static drop limit is 2% of the supply at 1.25 times full-load power,
which is 1.6% at full-load power. The levels' drops add, so the lane gets
0.3% and the top 1.3%. The full-load workload draws about 170 mW (about
140 mA at 1.2 V), more than the 115 mA that the first estimate assumed, so
the west and east margins were widened until the top grid met its share.

Release 1.1
-----------

Release 1.1 adds the register ``BURST_COUNT`` (address ``0x000a``) and
identifies itself as ``0x4b434c02`` in ``ID``. It is built as a functional ECO
on the routed top of release 1.0, so the lanes, the floorplan, the grid, the
pins and every released cell stay as they are. The RTL, model and testbench
of release 1.0 are unchanged, and the change is a patch that is applied to a
copy of them (``eco/``). The register map of both releases is in the
interface description (*Kinglet-CAL interface*, Registers).

A last word leaves the stream on an edge where ``m_axis_tvalid``,
``m_axis_tready`` and ``m_axis_tlast`` are high. That transfer is registered
in one flop (``u_stream.burst_sent``) beside the stream's output register,
and a sixth saturating counter in the register file
(``u_control.u_burst_counter``) takes it one edge later and adds it one edge
after that. The transfer flop runs on the ungated clock. Behind the output
register's gate it would hold 1 after the last word, since the gate closes
on the next edge, and the counter would add one every idle cycle. A write
therefore meets a transfer in a window one edge later than the other
counters' (*Kinglet-CAL interface*, Where requests meet).

The ECO edits the released netlist at the smallest point:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Place and connection
   * - Transfer flop and gate
     - one scan flop, an AND and a NOR with one inverted input
     - Beside the output-valid register, next to the inverter that gives
       the stream an inverted copy of ``m_axis_tready``. Ready is taken
       from that copy, two levels below the port, and never from the port
       net or the net behind its input buffer, which carry all 250 ready
       paths.
   * - Burst counter
     - 17 scan flops, one clock gate and the logic that the patched
       synthesis gives the counter, copied cell by cell
     - Among the register file's five other counters. Its inputs come from
       the released address, access and reset registers, each from the
       nearest short copy of its net.
   * - Read multiplexer
     - one term for each of ``core_rdata`` bits 15:0, and one more for each
       of the two ``ID`` bits that change
     - In the register branch of each bit, ahead of the table read-back
       select, beside the gate that takes the branch. The table read-back
       path, its buffers and its cell sizes stay as released.

New cells are placed with every released cell held in place and size, in
20 um bins that give them at most 30% of the row area that the released
cells leave free. The new clock gate hangs from the branch that feeds the
hazard and overflow counters' gates, with a root and three leaf buffers for
its 17 registers, like its five neighbours. The 18 new flops join scan
chain 13 at its end, the transfer flop first, so chain 13 grows from 727 to
745 flops and no other chain moves. The repairs of release 1.0 (timing in
every mode, then two electrical passes on extracted wires) run with every
released net that the edit did not change held, and only the changed nets
are routed again.

Release 2.0
-----------

Release 2.0 has the function of release 1.1 in a lower outline. It is built
from RTL to GDS again from the sources of release 1.0 with the patch of
release 1.1 applied (``eco/``, ``ID`` 0x4b434c02, ``BURST_COUNT``), so the
RTL, the model and the testbench are those of release 1.1. Releases 1.0 and
1.1 keep their own outline, builds and sign-off.

Lane outline
~~~~~~~~~~~~

The two wide macros side by side fix the lane's width at 1599.36 um, so
only the height can fall. The top's outline sets the floor. The floorplan
check takes the top as about twice as wide as tall when its aspect lies
between 1.7 and 2.3. With the 1.0 margins (120.48 um west and east, 60.48 um
north and south), channel (39.84 um) and spine (170.1 um), the top's height
is ``2 x 60.48 + 2 x H + 170.1`` um for lanes of height ``H``, and its width
stays 3479.52 um.

.. list-table::
   :header-rows: 1

   * - Lane rows
     - Lane (um)
     - Top (um)
     - Aspect
     - Lane use at placement
   * - 191 (release 1.0)
     - 1599.36 x 729.54
     - 3479.52 x 1750.14
     - 1.99
     - 54% at the start
   * - 160
     - 1599.36 x 612.36
     - 3479.52 x 1515.78
     - 2.30
     - 66.9%
   * - 159
     - 1599.36 x 608.58
     - 3479.52 x 1508.22
     - 2.31
     - about 67%
   * - 146
     - 1599.36 x 559.44
     - 3479.52 x 1409.94
     - 2.47
     - about 73%

The lane therefore has 160 rows of core (604.8 um), which gives a die of
1599.36 x 612.36 um (979,400 um2, 16% below release 1.0) and a top of
3479.52 x 1515.78 um (5,274,200 um2, 13% below). The placed lane uses 66.9%
of its core by the floorplan check's measure (254,415 um2 of cells, spares
included, and 388,686 um2 of macros). The macros, pins and straps keep
their release 1.0 places relative to the core. The pin plan depends on x
alone, and the wide macros sit against the outer edge, so the logic band
below them loses the 31 rows and the datapath spreads west and east across
it.

The lane's global route is the evidence for the row count. At 160 rows it
had no overflow on any layer, with 49.6% of the Metal2 and 52.9% of the
Metal3 resources used (release 1.0: 20.8% of all resources, now 28.3%).
The congestion map of that run is ``runs/kcal_lane_compact_congestion.png``
and the placement ``runs/kcal_lane_compact_place.png``.

Top outline and drop
~~~~~~~~~~~~~~~~~~~~

The top is built on the compact lane's views with the 1.0 floorplan scripts,
which take the die from the lane abstract's size. The five taps of each net
stay at 1/6, 1/2 and 5/6 of the width on the north edge and at 1/3 and 2/3
on the south edge, so their x places are those of release 1.0 and only the
north taps move down with the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD tap centres (um)
     - VSS tap centres (um)
   * - north, y = 1509.54
     - 569.92, 1729.76, 2909.60
     - 589.92, 1749.76, 2889.60
   * - south, y = 6.24
     - 1149.84, 2334.68
     - 1169.84, 2304.68

The grid is that of release 1.0 on the lower die. Its TopMetal2 straps keep
their 12 um width and 40 um pitch, so the die holds 34 VDD and 33 VSS
straps instead of 40 and 39, and the TopMetal1 paths from the north taps
down to the lanes are 234 um shorter.

The top's scan chains are stitched by placement as in release 1.0, so the
18 flops of release 1.1 fall into chains 12 and 13 by place: chains 0 to 11
(the lanes') keep 646 flops, and chains 12, 13 and 14 have 735, 736 and 61
(release 1.1: 726, 745 and 61). The longest chain shifts in 736 cycles.

The static drop was estimated on the first placed floorplan with
release 1.1's power of 170.4 mW (``make compact-top-ir``). The top's cells
take the activity of release 1.1's full-load workload (12.7 mW) and each
lane draws 39.44 mW. The two trial rows were placed on the views of a trial
lane without spares, and the narrower one keeps the 160-row lanes and
narrows the west and east margins to 60.48 um.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - VDD drop
     - VSS drop
   * - 3479.52 x 1515.78 um, 120.48 um margins (release 2.0)
     - 8.17 mV (0.68%)
     - 6.98 mV (0.58%)
   * - the same outline, trial lane
     - 8.93 mV (0.74%)
     - 6.70 mV (0.56%)
   * - 3359.52 x 1515.78 um, 60.48 um margins, trial lane
     - 9.39 mV (0.78%)
     - 8.50 mV (0.71%)

Both lie well inside the top's 1.3% share, so the drop would allow the
narrower margins, and lanes of 153 rows would then keep the aspect at 2.30
(3359.52 x 1462.86 um). Release 2.0 keeps the 120.48 um margins and 160
rows. Lanes of 153 rows would be used to 69.9% at placement and about 72%
after routing, at the floorplan check's bound and above the release's
target of 66% and 68%, with no room left for the spares and the repairs of
an ECO. Narrower margins with 160-row lanes would save 3.4% of the top's
area but move every tap and every north and south pin of the chip's
floorplan.

Spare cells
~~~~~~~~~~~

Spare cells are placed after global placement by ``flow/spares/spares.tcl``
in groups of 13 cells in one row: a two-input NAND and NOR, an AND-OR
(``sg13g2_a21o_1``), two inverters (sizes 1 and 4), two buffers (sizes 1
and 4), a 2:1 multiplexer, a scan flop (``sg13g2_sdfrbpq_1``) and four tie
cells. Every input is tied, the flop's ``RESET_B`` high and its clock,
data, scan data and scan enable low, and every output is left open. The
cells are named ``spare_NN_*``, fixed in place (``FIRM``), and the gates
and ties are set ``dont_touch``. The flops are left free, since a
``dont_touch`` flop stops the tree builder. They join no scan chain,
because the chains are stitched before the spares are placed.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells (ties)
     - Spread
     - Table
   * - Lane
     - 20
     - 260 (80)
     - logic band, x 77 to 1529 um, y 53 to 352 um
     - ``runs/spares_kcal_lane.tsv``
   * - Top
     - 15
     - 195 (60)
     - spine rows
     - ``runs/spares_kinglet_cal.tsv``

The tables are written by the script and committed as generated. The 2.0
netlist checks leave the listed spares out of the chain, gating and reset
counts, give the gating figure with and without them, and check their
number, masters, places and ties against the table.

Margins
~~~~~~~

Area is not taken from margin. Each level keeps setup at least +0.05 ns at
the slow corner and hold at least +0.03 ns at the fast corner in every
mode, and so does flat timing with the lanes. Hold is repaired with
0.1 ns of margin at both levels (release 1.0 used 0.05 ns).

Two causes kept the margins of release 1.1 thin at the top, and both are
repaired after the clock tree (``flow/top/hold_branch.tcl``):

- Hold repair put its delay cells in front of the stream registers' D pins,
  on the paths from the skid registers. Those pins are also on the
  ``m_axis_tready`` paths, so each cell added about 0.7 ns to a ready path
  at the slow corner. The script moves each such cell to the input by which
  the hold path enters the last gate, off the ready path, and puts it back
  at D when the register's setup slack ends lower than before, or its hold
  slack lower than before and below the flow's margin.
- The port delays count from the register nearest the mean clock arrival.
  With both corners loaded, the flow chose a register about 0.05 ns later
  at the fast corner than a session of that corner alone does, and the
  lanes' registers move the flat design's mean about 0.04 ns earlier again.
  The port inputs' hold paths therefore get 0.1 ns more than the flow's
  margin, on their own branches.

Build folders
~~~~~~~~~~~~~

Release 2.0 builds in folders of its own with the targets of release 1.0,
so no 2.0 file reaches a 1.0 or 1.1 build.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Build folder
     - Sign-off
   * - Lane
     - ``flow/lane/compact.mk``
     - ``build/kcal_lane_compact``
     - ``kcal_lane-compact`` (``signoff/kcal_lane_compact.toml``)
   * - Top
     - ``flow/top/compact.mk``
     - ``build/kinglet_cal_compact``
     - ``kinglet_cal-compact`` (``signoff/kinglet_cal_compact.toml``)

Release 2.1
-----------

Release 2.1 is release 2.0 with one change in the register port's
``reg_clk`` logic. Its lanes are those of release 2.0, and its top is built
from RTL to GDS again in the compact outline with the same configuration.
The patch ``eco/2.1/rtl.patch`` is applied to the patched sources of release
1.1 (``build/compact/src``), so ``ID`` stays 0x4b434c02.

The core reset clears the acknowledge and idle synchronizers at once, at any
point of a ``reg_clk`` cycle, so that an acknowledge that the reset cut short
is never answered. In releases 1.0, 1.1 and 2.0 the cleared acknowledge also
reached ``forward_request``, ``reg_ack`` and the read-data gate through logic.
With ``rst_n`` falling just before the answering edge, these registers could
take different values and split the answer; the interface gives what the
host then sees (Where requests meet, ``rst_n`` alone while a register access
is in progress). Zero-delay simulation clears every register in one event
and does not show it.

In release 2.1 a register that takes a level which the core reset clears
takes it alone:

.. list-table::
   :header-rows: 1

   * - Register
     - Takes
     - Feeds
   * - ``ack_seen``
     - the acknowledge synchronizer's output, and is not cleared by the core
       reset
     - ``forward_request``, ``reg_ack`` and the read-data gate
   * - ``core_running``
     - constant 1, cleared by the core reset, so it is low from the reset's
       assertion until the first ``reg_clk`` edge after the reset ends
     - ``reg_ack`` alone
   * - ``forward_request``
     - the idle synchronizer's output
     - the core's request synchronizer and the port's idle state

``reg_ack`` rises with ``forward_request`` falling and ``reg_rdata`` loading
when ``ack_seen`` is set and ``core_running`` is high. When the core reset
falls after ``ack_seen`` took the acknowledge and before the answering edge,
the request is withdrawn and the read data loaded, but ``reg_ack`` stays
low. The port is then idle with the host's request still held, and forwards
it again once the core reports that it is idle, so the access runs again and
is acknowledged once. ``reg_ack`` rises one ``reg_clk`` cycle later than in
release 2.0.
