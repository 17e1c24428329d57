Kinglet-CAL interface
=====================

This is what you see at the ports and registers of ``kinglet_cal`` and of
its lane partition ``kcal_lane``. The function behind them is described in
the specification (*Kinglet-CAL specification*).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     -
     - core reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     - register-port clock, at most 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     -
     - register-port reset, active low, asynchronous
   * - ``smp_valid``
     - in
     - 4
     - west
     - ``clk``
     - one bit per slot
   * - ``smp_data``
     - in
     - 64
     - west
     - ``clk``
     - slot ``i`` in bits ``16 i + 15 .. 16 i``: gain stage in the top two
       bits, ADC code in the low 14
   * - ``smp_strip``
     - in
     - 28
     - west
     - ``clk``
     - 7-bit strip tag per slot
   * - ``smp_cell``
     - in
     - 16
     - west
     - ``clk``
     - 4-bit cell tag per slot
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 128
     - west
     - ``clk``
     - pass-through input
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 128
     - east
     - ``clk``
     - pass-through output, same bit order, two cycles later
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - ``clk``
     - four 16-bit charges
   * - ``m_axis_tuser``
     - out
     - 64
     - east
     - ``clk``
     - tags and flags of each quarter
   * - ``m_axis_tkeep``
     - out
     - 8
     - east
     - ``clk``
     - two bits per filled quarter
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - ``clk``
     - last word of a burst
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - ``clk``
     - word accepted when high with ``m_axis_tvalid``
   * - ``m_axis_ovf``
     - out
     - 1
     - east
     - ``clk``
     - a word was dropped; held until cleared in ``STATUS``
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - north
     - ``reg_clk``
     - request and write enable
   * - ``reg_addr``
     - in
     - 16
     - north
     - ``reg_clk``
     - register address (one address per 32-bit register)
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - in
     - 1 each
     - north
     -
     - mode pins, static in each mode
   * - ``scan_in``
     - in
     - 15
     - south
     - ``clk``, ``reg_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 15
     - south
     - ``clk``, ``reg_clk``
     - chain outputs
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - south
     - ``clk``
     - BIST result

Pins sit on two layers an edge, and neighbouring pins alternate between them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin layers
   * - north
     - Metal2, Metal4
   * - south
     - Metal2, Metal4
   * - west
     - Metal3, Metal5
   * - east
     - Metal3, Metal5

Every output is driven from a register. ``m_axis_tdata``, ``m_axis_tuser``,
``m_axis_tkeep``, ``m_axis_tlast`` and ``pt_out_data`` are defined only with
their valid, and ``m_axis_tdata`` and ``m_axis_tuser`` have no reset.
``m_axis_tready`` drives only the
output register's load and the skid buffer, and is registered before it
reaches the packer.

Output stream
-------------

The stream follows AXI4-Stream. A word is transferred on an edge where
``m_axis_tvalid`` and ``m_axis_tready`` are both high, and a presented word
is held unchanged until it is transferred. A word with ``m_axis_tkeep`` of 0
occurs only with ``m_axis_tlast`` (a burst whose last results were dropped).
The data and user quarters of unfilled quarters are 0.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them
until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack``
is high. You then lower ``reg_req``, and the next request may be raised once
``reg_ack`` has fallen. The request and the other inputs may change on the
same edge. All inputs meet a 20 ns budget and are first captured in
``reg_clk`` registers. In release 2.1 the core's acknowledge passes one more
``reg_clk`` register, so ``reg_ack`` rises one ``reg_clk`` cycle later than
in the earlier releases.

A table access waits while its lane has samples in flight or runs a state
clear (Where requests meet).

Registers
~~~~~~~~~

Addresses ``0x0000`` to ``0x7fff`` hold the control registers. Unlisted
addresses read 0 and ignore writes, and are acknowledged like the others.
Bits without a field read 0 and ignore writes.
Release 1.1 adds ``BURST_COUNT`` at ``0x000a`` and changes the value of
``ID``. Release 1.0 reads 0 at ``0x000a``, and every other register is the
same in both releases. Counters are 16 bits, stop at ``0xffff`` and are
cleared by any write.
``HAZARD_COUNT`` and ``ILLEGAL_COUNT`` count every lane result, including
results that are later dropped at the stream buffer. A write returns
``reg_rdata`` of 0, and ``reg_rdata`` keeps its value after ``reg_ack``
falls. It changes only when ``reg_ack`` rises, and in release 2.1 also when
``rst_n`` meets the answer of an access (Where requests meet). The core
reports that it is idle one cycle after its acknowledge falls.

``BURST_COUNT`` counts the bursts delivered: the words transferred on the
stream with ``m_axis_tlast`` high, an empty last word (``m_axis_tkeep`` of
0) included. A burst whose last word is dropped at the stream buffer is not
counted, so ``BURST_COUNT`` and ``OVERFLOW_COUNT`` together tell you what
left the block.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4b434c02`` (release 1.0: ``0x4b434c01``)
     - identification of the release
   * - ``0x0001``
     - ``CONFIG``
     - RW
     - ``0x000000f0``
     - [0] ``RET_EN`` retention enable, [3:1] ``TAP_EN`` (bit ``t`` enables
       tap ``t``; bits above ``NTAP`` read 0), [7:4] ``LANE_EN``
   * - ``0x0002``
     - ``STATUS``
     - RW1C, RO
     - 0
     - sticky, write 1 to clear: [0] collision, [1] repeat hazard,
       [2] overflow (``m_axis_ovf``), [3] illegal gain stage, [4] clear drop.
       Read only: [11:8] state clear busy per lane, [12] BIST done,
       [13] BIST fail
   * - ``0x0003``
     - ``COLLISION_COUNT``
     - RO, W clears
     - 0
     - samples dropped by input collisions
   * - ``0x0004``
     - ``HAZARD_COUNT``
     - RO, W clears
     - 0
     - results with the repeat-hazard flag
   * - ``0x0005``
     - ``OVERFLOW_COUNT``
     - RO, W clears
     - 0
     - results dropped at the stream buffer
   * - ``0x0006``
     - ``ILLEGAL_COUNT``
     - RO, W clears
     - 0
     - results with the illegal flag
   * - ``0x0007``
     - ``CLEAR_DROP_COUNT``
     - RO, W clears
     - 0
     - samples dropped by a state clear
   * - ``0x0008``
     - ``CLEAR``
     - W starts, R busy
     - 0
     - write: [3:0] start a state clear in each lane whose bit is 1;
       read: [3:0] clear busy
   * - ``0x0009``
     - ``BIST``
     - RO
     - 0
     - [11:0] fail bit of macro ``3 l + m`` (lane ``l``; ``m`` = 0 pedestal,
       1 gain, 2 state), [16] done, [17] fail
   * - ``0x000a``
     - ``BURST_COUNT``
     - RO, W clears
     - 0 (release 1.0: reads 0, no register)
     - last words transferred on the stream (release 1.1)

Table space
~~~~~~~~~~~

Addresses with bit 15 set reach the lane tables, 16 bits at a time in
``reg_wdata[15:0]`` and ``reg_rdata[15:0]`` (the upper bits read 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1
   * - 14:13
     - lane
   * - 12:11
     - table: 0 pedestal, 1 gain, 2 state, 3 lane registers
   * - 10:2
     - entry ``{strip[4:0], cell[3:0]}``
   * - 1:0
     - quarter

In the pedestal and gain tables the quarter selects the 16-bit field of the
word, so quarter 3 of the gain table is the retention coefficient. In the
state table only quarter 0 exists. In the lane registers, entry ``t - 1``
quarter 0 holds the tap coefficient ``k[t]`` for ``t = 1 .. NTAP`` (reset 0).
Other table addresses read 0 and ignore writes. The top answers them
itself without a lane command, at once, even while their lane is busy or
clearing, and so it answers every table access while ``mbist_en`` is high.
Quarter 3 of the pedestal table is a real access to the spare field. ``CLEAR`` writes are ignored while ``mbist_en`` is high. A table
access also waits while the crossbar sends its lane a sample, and a lane
counts as clearing (``STATUS[11:8]``) from its ``up_clear`` command on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and samples that use the same entry are in flight
       together
     - Order free: each such sample uses the old or the new value. Samples
       that reach the pins after ``reg_ack`` rises use the new value. Other
       entries are never disturbed.
   * - A table access and a burst meet at one macro port
     - The sample wins. The access waits until no sample of its lane is in
       flight, so samples that keep coming hold it, and every register
       access after it, for as long as they come. It is acknowledged after
       it is done.
   * - A state write and sample write-backs of the same cell
     - Order free: the state is the last of them to reach port B.
   * - A state read and a sample of the same cell in flight
     - Order free: the read returns the word before or after the sample's
       write-back, never a mixed or undefined word. The read waits for a
       cycle without a write-back on port B.
   * - A state clear and samples in flight
     - Samples that reached L0 before the lane accepted the clear are
       processed and written before the clear starts. Samples that reach the
       lane from the cycle of acceptance until the clear ends are dropped and
       counted. A sample in the cycle of acceptance may fall on either side.
       Samples that reach the pins after ``reg_ack`` of the ``CLEAR`` write
       rises are dropped until the clear ends. After the clear every state
       word and history is 0.
   * - A table access to a lane whose clear runs
     - Waits until the clear has ended. Addresses that the top answers
       itself (Table space) do not wait.
   * - Two valid slots for one lane in one input cycle
     - The lowest slot is kept, the others dropped and counted.
   * - A sample returns to its strip less than four cycles later
     - Repeat hazard, processed by the rule in the specification.
   * - A word arrives while the stream buffer is full
     - Dropped by the rule in the specification, ``m_axis_ovf`` set.
   * - A write to ``STATUS`` and a new event of the same bit in one cycle
     - The event wins and the bit stays set.
   * - A counter write and a new event in the same or the previous cycle
     - The counter is cleared and the event is lost, because counters take
       their events one cycle late. ``BURST_COUNT`` has a window of its own
       (next row).
   * - A ``BURST_COUNT`` write and a last-word transfer (release 1.1)
     - Take the write's edge as the ``clk`` edge on which the write clears
       the counter, the edge whose cycle's event any other counter loses. A
       transfer on that edge is counted. A transfer on either of the two
       edges before it is lost, because the transfer is registered once
       beside the stream's output register before the counter takes it. A
       transfer three or more edges before the write was counted and is
       cleared with the rest.
   * - ``rst_n`` alone while a register access is in progress (from
       ``reg_req`` rising until ``reg_ack`` rises)
     - The access is executed after the core leaves reset, a second time if
       it had already been executed, and then acknowledged once. The same
       data is written, so a write is not harmed. A reset that falls on the
       ``reg_clk`` edge on which ``reg_ack`` would rise may fall on either
       side. In release 2.1, when the reset meets the answer of an access
       that the core has already executed, ``reg_rdata`` takes that answer's
       data without ``reg_ack``, and the access is then executed again and
       acknowledged. Releases 1.0, 1.1 and 2.0 can split that answer when
       the reset falls a fraction of a nanosecond before the answering
       edge: ``reg_ack`` can rise while the request is still forwarded, and
       the access itself can be acknowledged with the previous access's
       ``reg_rdata``. The core then executes the access again after its
       reset and acknowledges it a second time, so ``reg_ack`` rises once
       more with ``reg_req`` low. A request raised before that second
       acknowledge has fallen receives it, with the repeated access's
       ``reg_rdata``, and is never forwarded, so a write in it is lost. The
       integration notes (Release 2.1) give the host's wait for those
       releases.
   * - ``reg_rst_n`` alone while a register access is in progress
     - The access is abandoned. If the core had already taken it, it
       completes without an acknowledgement, else it never runs. A request
       raised after ``reg_rst_n`` ends is held until the core reports that it
       is idle, so it never receives the answer of the old access.
   * - Any request while either domain is in reset
     - Not accepted. It is held and served once both domains are out of
       reset.
   * - ``rst_n`` alone in mid-burst
     - Results in flight are lost. The state words those samples were
       writing are undefined, and histories are cleared.

Lane partition ports
--------------------

``kcal_lane`` has the same ports in all four copies. Every lane port is
driven from a top register and captured in a lane register, or the reverse,
so each crossing gets a full cycle. The exceptions are ``in_*``, which the top
crossbar drives from the top input register, and the scan and mode pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the top's synchronized core reset
   * - ``clk_en``
     - in
     - 1
     - opens the lane root gate for upload, clear and BIST
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - in
     - 1 each
     - mode pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - the lane's chains
   * - ``in_valid``
     - in
     - 1
     - sample valid
   * - ``in_data``
     - in
     - 16
     - gain stage and ADC code
   * - ``in_strip``, ``in_cell``
     - in
     - 5, 4
     - local strip and cell
   * - ``in_slot``
     - in
     - 2
     - input slot, returned with the result
   * - ``cfg_retention_en``
     - in
     - 1
     - ``CONFIG.RET_EN``
   * - ``cfg_tap_en``
     - in
     - ``NTAP``
     - ``CONFIG.TAP_EN``
   * - ``out_valid``
     - out
     - 1
     - result valid, seven edges after the L0 capture (L6)
   * - ``out_charge``
     - out
     - 16
     - charge
   * - ``out_strip``, ``out_cell``, ``out_slot``
     - out
     - 5, 4, 2
     - tags of the result
   * - ``out_flags``
     - out
     - 3
     - [0] saturated, [1] illegal gain stage, [2] repeat hazard
   * - ``out_clear_drop``
     - out
     - 1
     - one cycle for each sample dropped by a state clear
   * - ``up_valid``
     - in
     - 1
     - one-cycle command to this lane
   * - ``up_we``, ``up_table``, ``up_addr``, ``up_quarter``
     - in
     - 1, 2, 9, 2
     - write enable, table, entry and quarter, shared by the four lanes
   * - ``up_wdata``
     - in
     - 16
     - write data, shared
   * - ``up_clear``
     - in
     - 1
     - one-cycle command that starts a state clear
   * - ``up_ack``
     - out
     - 1
     - one cycle when a command is done
   * - ``up_rdata``
     - out
     - 16
     - read data, valid with ``up_ack``
   * - ``up_busy``
     - out
     - 1
     - samples in flight
   * - ``up_clear_busy``
     - out
     - 1
     - state clear accepted and not yet done
   * - ``bist_valid``, ``bist_write``
     - in
     - 1, 1
     - one BIST operation per cycle, read or write
   * - ``bist_addr``
     - in
     - 9
     - word address
   * - ``bist_data``, ``bist_checker``
     - in
     - 1, 1
     - background bit and checkerboard select
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags at the start of a run
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flag per macro: [0] pedestal, [1] gain, [2] state

The shared upload fields are held by the top from its ``up_valid`` command
until ``up_ack``. The top sends at most one command to a lane at a time and
waits for ``up_ack`` before the next. A macro access is acknowledged three
edges after it is issued. A command with ``up_table`` 3, a state quarter
other than 0, and every command while ``mbist_en`` is high are acknowledged
on the next edge without a macro access. Writes return ``up_rdata`` of 0.

A state write waits until port B has no write-back and port A has no sample
read. A state read uses port A and waits until port A has no sample read and
port B has no write-back. A read and a write therefore never meet at one
address on the same edge, where the macro's read data is undefined. Illegal
samples select no macro, so an upload can use that cycle.

``up_clear`` has no acknowledge. The clear has ended when ``up_clear_busy``
falls. A clear command that arrives while a clear runs or while ``mbist_en``
is high is ignored. A sample that reaches L0 in the cycle the clear is
accepted is processed. The histories are cleared in the first cycle of the
sweep.

``cfg_retention_en`` and ``cfg_tap_en`` (bit ``t - 1`` for tap ``t``) are
captured in every cycle in which the lane clock runs, so samples in flight
during a ``CONFIG`` write may see either value.

A BIST read reaches ``bist_fail`` three edges after the lane captures the
operation. Operations are taken only while ``mbist_en`` is high, and
``bist_clear`` wins over a compare in the same cycle.

BIST operations reach all lanes on the same cycle. The expected value of a
read is the word written by the operation's background, ``bist_data``
repeated (solid) or ``bist_data xor a[0] xor i[0]`` in bit ``i`` of word
``a`` (checkerboard).
