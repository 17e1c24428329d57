Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it. A second reading of the plan added the
cases S1 to S3, the specification work added K1 to K3, and work after the RTL
freeze added K4 to K7. The plan of release 1.1, a functional ECO on the
released top, was read the same way, which added E1 to E5, and so was the
plan of release 2.0, a compact outline, which added C1 to C5. A fault found
in release 2.0's register port after its layout added D1, mended in release
2.1. Each row gives the failing case as found, the fix in
the plan or the specification, and the testbench run or flow run that covers
it. Runs are named by their plusargs
(``test=NAME``) or by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A request that changes ``reg_addr`` on the request edge was taken by
       the core before the 20 ns budget guaranteed it. A request during
       ``reg_rst_n`` alone was executed, and a core reset could change
       ``reg_rdata`` while ``reg_ack`` was high.
     - Every register-port input is captured in ``reg_clk``. Only the
       registered request is synchronized, address and data are taken as a
       qualified crossing, read data is held in ``reg_clk``, and nothing is
       accepted while either domain is in reset.
     - ``test=resets``, ``test=upload``
   * - R2
     - high
     - Single-cell region of interest of six strips with two taps counted
       one result twice (ghost term 375 instead of 312.5).
     - State and history take exactly the forwards at distances 4, 5 and 6,
       newest first, and each previous result comes from one place.
     - ``test=single_cell`` (regions of four to seven strips)
   * - R3
     - high
     - An upload or a state clear met a burst at a single-port macro or at
       port B of the state macro.
     - The lane arbitrates at its macro inputs and a sample always wins.
       Uploads wait for a free cycle and are acknowledged after the access.
     - ``test=upload``, ``test=clear``
   * - R4
     - medium
     - The macro address latch was not counted, so the first result appeared
       on edge 12 and a single lane's word broke the 14-cycle bound.
     - The crossbar feeds L0 directly and the lane table counts the latch
       edge.
     - Latency assertion in every run, ``test=one_lane``
   * - R5
     - medium
     - The burst figure counted from the first sample (522 cycles), the
       latency bound failed under back-pressure, and an overflow dropped the
       word with ``m_axis_tlast``.
     - The figure counts output handshakes with the stream ready, the bound
       covers results that never met back-pressure, and one buffer entry is
       kept for the last word of a burst.
     - ``test=workload`` figures, ``test=backpressure``
   * - R6
     - high
     - Reset synchronizers in the scan chains reset the lanes during shift,
       and the SRAMs were read and written at random.
     - Internal resets come from their pins in ``test_mode``, and the macro
       selects are forced off.
     - Scan shift simulation of every chain on the final netlist
       (``make netlist-scan-top``), which also watches every internal reset
       and macro select during shift
   * - R7
     - high
     - A gated pass-through stage repeated its last beat forever, and the
       lane root gate opened one edge late and closed one edge early.
     - Each valid register is clocked whenever its input or its own value is
       1, and the lane root gate also takes the lane's ungated activity
       flags.
     - One-in, one-out assertions in every run, ``test=burst_end``
   * - R8
     - high
     - About 430 nets crossed the middle of a 100 um spine.
     - One broadcast upload bus and one BIST bus, and a spine height from
       the track demand or from 52% utilization, whichever is larger.
     - Global route of the top: the 132.3 um spine reached no overflow only
       by detouring nets around the lanes, so the spine became 170.1 um
       (run record of the top's route)
   * - R9
     - high
     - With 25 um margins the top grid dropped about 1.6% at full load.
     - 60 um margins, full-width TopMetal1 risers in both channels and dense
       TopMetal2 straps. The lane gets 0.3% and the top 1.3%.
     - IR run record of the top: 1.90% at full load on the first grid,
       1.12% in sign-off ``ir`` after wider west and east margins and more
       spine risers
   * - R10
     - high
     - All north pins and the scan ports came down one 40 um channel.
     - Scan ports and BIST status use the south edge. Channels stay free of
       cells.
     - Global route of the top, and the floorplan check of pin sides and
       keep-outs
   * - R11
     - medium
     - The hold budget of the SRAM data and mask pins was too small.
     - 1.05 ns and 0.41 ns are budgeted for data, mask and BIST pins.
     - Hold at both corners in sign-off
   * - S1
     - high
     - Nothing marked the end of a burst, so ``m_axis_tlast`` could drift
       into the next burst after one dropped sample, and a one-cycle gap
       could split a burst.
     - A burst ends after eight idle input cycles. The packer knows this in
       time from the input register, and sends an empty word with
       ``m_axis_tlast`` when the last results were dropped.
     - ``test=burst_end``, ``test=clear``
   * - S2
     - high
     - After ``reg_rst_n`` alone, an old table access held off by traffic
       could acknowledge a new request.
     - The core finishes an abandoned access without an acknowledgement, and
       after ``reg_rst_n`` new requests wait until the core reports that it
       is idle.
     - ``test=resets``
   * - S3
     - high
     - A sample in flight when a clear started wrote an old state after the
       clear had passed its address.
     - The lane drops new samples from the cycle it accepts a clear and
       starts clearing only when its pipeline is empty and its last writes
       are done.
     - ``test=clear``
   * - K1
     - medium
     - With a burst end of two or more idle cycles, the last word had to
       wait for the decision and ``burst_cycles`` became 513.
     - The decision uses the input register's view of the next eight
       cycles, which is known before the last result reaches the packer.
     - ``test=workload`` figure ``burst_cycles``
   * - K2
     - medium
     - An asynchronous ``reg_rst_n`` could clear the address and data
       registers while the core was taking them as a qualified crossing.
     - The address and data registers load only while the register side is
       idle and have no reset, so they hold still during the crossing.
     - ``test=resets`` and the sign-off crossing check
   * - K4
     - high
     - The full-load workload draws about 140 mA, not the 115 mA of the first
       estimate, so 60 um margins gave the top 1.90% of drop.
     - The west and east margins are 120 um. Each ring side has two 26 um
       TopMetal1 strips a net, under the 30 um that the kit allows without a
       slit (Slt.c.TM1).
     - Sign-off ``ir`` and ``drc`` of the top
   * - K5
     - high
     - A state read waited only for a cycle without a sample read, so behind
       a train of samples it could meet a sample's port B write-back of the
       same word on one edge, where the macro's read data is undefined. The
       bench SRAM model returned the inverted word (six errors at the sixth
       sample behind the read, on the RTL of the freeze).
     - A state read also waits for a cycle without a write-back. It returns
       the word before or after the sample's write-back, and the interface
       states that outcome.
     - ``test=state_read``
   * - K6
     - high
     - Every VSS tap lay on the second ring strip, behind the outer VDD
       strip at the same x, and TopMetal2 is the kit's top layer, so the
       chip grid could not reach a VSS tap without crossing VDD.
     - Both taps of a place sit at the die edge, 10 to 15 um either side
       of it. The VSS tap is a finger through a gap in the VDD strip.
     - ``make handoff-check`` (each tap on a wire of its net at the die
       edge) and sign-off ``ir`` fed at those taps
   * - K7
     - medium
     - The lane's pins were placed by region constraints, so a netlist
       change moved them, and could move them under the top's spine again.
     - Every lane port has a fixed position computed from its interface
       group and bit index on the south edge (Metal4, 1.92 um pitch).
     - ``make check-floorplan-lane`` and its fault case
   * - K3
     - medium
     - With one skid entry kept for the last word, the word already in
       flight when ``m_axis_tready`` fell had no place, since the ready is
       registered.
     - The stream has an output register and two skid entries, and the
       storing rule counts all three.
     - ``test=backpressure``
   * - E1
     - high
     - The transfer gate was to sit next to the register file, about 1.6 mm
       from the east-edge ready pin, with its ready input on the port net.
       The port net would grow to about 0.5 pF from the board's driver,
       over the 300 fF limit, and the delay would fall on all 250 ready
       paths at +0.104 ns. It is also the shortest ready path, with a 0 ns
       minimum input delay.
     - The transfer gate and flop sit beside the stream's output register
       and take ready from a leaf of the ready tree two levels below the
       port (an inverted copy next to the stream), never the port net or
       the net behind its input buffer. The repairs hold both nets, and the
       new branch gets its own hold delay.
     - ``kinglet_cal-eco1`` setup, hold and electrical at both corners;
       the ready paths before and after the ECO in ``make eco1-worst-paths``
       and the ECO's run record
   * - E2
     - high
     - Copying the whole ``core_rdata`` fan-in cone would replace the read
       multiplexer, the table read-back select included, whose path was
       repaired from -0.560 ns in the ECO of release 1.0, with unsized
       synthesis gates and delete its buffers. The 1.2 mm transfer net to
       the counter is about 0.35 pF on one flop output, and the plan had no
       repair step.
     - The edit adds one term to each of ``core_rdata`` bits 15:0 in the
       register branch, ahead of the table read-back select, and the two
       ``ID`` bits. The branch is found by query and its polarity by the
       cells' logic functions, and the edited multiplexer is checked by
       logic values before placement. The timing repair and both
       electrical passes of release 1.0 then run with every released cell
       that the edit did not touch held.
     - ``kinglet_cal-eco1`` slack, electrical, ``equiv`` and ``frozen``
       (cells removed and resized), and the read-multiplexer paths before
       and after in ``make eco1-worst-paths``
   * - E3
     - high
     - The own checks read the files of release 1.0, and ``make signoff``
       looks only at the logs of release 1.0, so a release 1.1 run would
       pass every own check on 1.0 and hand off a GDS whose ``ID`` reads
       ``0x4b434c01``.
     - The same check scripts run from targets of their own on the ECO's
       netlist, parasitics, database and sign-off folder, and
       ``make signoff-eco1`` passes only on SIGNOFF PASS of ``kcal_lane``
       and ``kinglet_cal-eco1``.
     - The release run of 1.1, and ``make eco1-stale-fault``, in which a
       1.1 check given a 1.0 file fails
   * - E4
     - medium
     - With the extra transfer register, a ``BURST_COUNT`` write on edge E
       loses transfers on E-1 and E-2 and counts one on E, the opposite of
       the interface's rule for the other counters.
     - ``BURST_COUNT`` has its own row under "Where requests meet" in the
       interface description.
     - ``test=backpressure``: a ``BURST_COUNT`` write with the last word
       transferred at each offset from E-5 to E+2
   * - E5
     - medium
     - A transfer flop clocked by the stream's output gate would hold 1
       after the last word, and ``BURST_COUNT`` would add one every idle
       cycle.
     - The transfer flop runs on the ungated clock, from a leaf of the
       register tree beside the stream.
     - ``test=idle`` reads ``BURST_COUNT`` after its idle window, which
       follows a burst; ``test=workload``, ``test=one_lane`` and
       ``test=backpressure`` check it against the bursts sent
   * - C1
     - high
     - Lanes of 146 rows gave a top of 3479.52 x 1409.94 um, 2.47 to 1,
       outside the floorplan check's 1.7 to 2.3. The two wide macros fix
       the lane's width, so only its height can fall.
     - Lanes of 160 rows (1599.36 x 612.36 um) and a top of
       3479.52 x 1515.78 um, 2.30 to 1, with goals of at most 980,000 and
       5,280,000 um2.
     - ``make compact-floorplan-lane`` and ``make compact-floorplan-top``
       (outline, aspect and utilization), and ``die_area_um2`` in the
       sign-off of ``kcal_lane-compact`` and ``kinglet_cal-compact``
   * - C2
     - high
     - At 146 rows the lane's core would be 72.7% used at placement and
       74.9% after routing, above the floorplan check's 72%.
     - 160 rows, 66.9% used at placement. The lane's global route is kept
       as the evidence.
     - The compact lane's placement and global route, with its congestion
       map and picture (``runs/kcal_lane_compact_congestion.png``,
       ``runs/kcal_lane_compact_place.png``), before the top was built on it
   * - C3
     - high
     - Spare flops have a scan input, so the scan check would count them as
       scan flops on no chain and fail. A spare flop with its reset tied
       active would trip the shift check's reset probes.
     - Spares carry the prefix ``spare_`` and are listed in a committed
       table. The 2.0 checks leave listed spares out of the chain, gating
       and reset counts and check their number, places and ties against the
       table. Flop resets are tied inactive.
     - ``make compact-netlist-checks`` and ``make compact-netlist-spares``,
       and the fault cases of ``make compact-netlist-spares-fault`` (a spare
       missing from the table, an untied input in the layout and in the
       netlist)
   * - C4
     - high
     - A flow variant separates only the flow's results. A compact lane's
       views in the lane's folder would make the next 1.0 or 1.1 build a
       top of the compact height, and a copied top configuration would hand
       the 1.0 lane's report to the levels check.
     - Release 2.0 builds in folders of its own (``build/kcal_lane_compact``,
       ``build/kinglet_cal_compact``) with its own views and stamps, and the
       compact top's configuration names the compact lane's views, GDS and
       report.
     - After a 2.0 build in the development folder, ``make -q`` of the 1.0
       and 1.1 targets finds nothing to redo and their databases and views
       keep their digests (release 2.0 record)
   * - C5
     - medium
     - The plan's margin bars were release 1.1's figures, whose hold came
       from the ECO's load on the ``rst_n`` input buffer, so a clean build
       would go back to about 1.0's +0.055 and +0.008 ns.
     - Setup at least +0.05 ns and hold at least +0.03 ns at each level and
       flat, in every mode. Hold is repaired with 0.1 ns of margin at both
       levels, and flat timing runs at the fast corner after the top's clock
       tree.
     - ``make compact-flat-timing-cts`` and ``make compact-flat-timing``
       against the floors, and the ``setup_slack_ns`` and ``hold_slack_ns``
       goals of both 2.0 sign-offs
   * - D1
     - high
     - The core reset clears the register port's acknowledge and idle
       synchronizers at any point of a ``reg_clk`` cycle, and the
       acknowledge reached ``forward_request``, ``reg_ack`` and the
       read-data gate through logic. With ``rst_n`` falling just before the
       answering edge, these registers could split the answer (releases
       1.0, 1.1 and 2.0; outcome in the interface, Where requests meet).
     - Release 2.1: a register that takes a level which the core reset
       clears takes it alone (``reg_ack`` takes ``core_running``,
       ``forward_request`` the idle level), and the acknowledge reaches the
       request and the read data through the retiming register
       ``ack_seen``, which the core reset does not clear.
     - ``make regport-skew`` (the register port with a modelled skew at its
       registers, ``rst_n`` swept across the answering edge), whose fault
       case ``make regport-skew-fault`` fails on release 2.0's port, and
       ``test=resets`` (the same sweep at the pins)
