Top ECO on the new grid
=======================

The top was rebuilt on the lane with fixed pins and on the new supply grid
(commits f9e3bbd to 26ed10a). Its base flow routed clean. Its timing ECO
then ran into two problems that the layout of ef729dd had not shown.

Router hang in the antenna round
--------------------------------

After the ECO's route (0 violations) ``check_antennas`` found 15 nets and
``repair_antennas`` placed 24 diodes, most of them in the spine between
x = 2184 and 2242 um. The route that followed, in the same session, came to
26 violations in its third iteration, and then one worker ran alone on one
thread for over 30 minutes::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 50% with 26 violations.
        elapsed time = 00:03:30, memory = 2185.43 (MB).

The same happened with ``-or_seed 7``. From the database written right
after ``repair_antennas``, a new session routed to 0 violations in eight
minutes (1194, 531, 506, 2, 0), with four and with eight threads alike. The
diodes were therefore routed in a session of their own (71ab990). The
release run of 84fd851 then hung the same way in its second antenna round,
which still ran in the session that had placed the diodes (66 violations,
over 20 minutes on one thread). Since d96102a each antenna round is a
session of its own, and make loops over up to four of them.

Electrical misses
-----------------

The full sign-off run on the ECO'd layout of 71ab990 passed DRC, LVS,
routing, antennas, IR and timing, and failed ``electrical`` alone::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst ANTENNA_168/A 5.746 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 29 pins over; worst fanout6447/X 862.5 fF (at most 300), output1746/X 351.2 fF (at most 300)

``fanout6447`` is a single-drive buffer that the ECO's repair placed on a
scan-data net with 0.74 pF of detoured wire, and ``output1746`` an output
buffer 1.3 mm from its port on the east edge. The ECO repairs slew and
capacitance on parasitics that are estimated for the nets it changes, and
its last repair kept cell footprints. Letting that repair resize (8f70095)
left the same nets over the limit and cost setup (-0.154 ns), so it was
reverted. A stage of its own now repairs the routed wires (eco_electrical.tcl,
1883f27 to 84fd851): it extracts them, runs ``repair_design``, and buffers
halfway along every net that is left within 20% of a limit, output ports
included, which ``repair_design`` does not split.

.. list-table::
   :header-rows: 1

   * - Run (development, on the ECO variant of 8f70095)
     - Setup (ns)
     - Hold (ns)
     - Slew pins over
     - Capacitance pins over (slow)
   * - ECO alone
     - -0.154
     - +0.066
     - 7
     - 22
   * - With the electrical stage, one pass
     - +0.137
     - +0.066
     - 0
     - 2 (303.6 and 328.2 fF)

The two nets that were left belong to cells that the stage itself had
added, whose nets had only the placement's estimate. Since d96102a the stage
makes a second pass with tighter bounds (0.2 pF, 1.8 ns) on those nets. Its
ECO ran to the end in the release clone in 46 minutes: the first pass
buffered 237 nets halfway, the second 242, and four antenna rounds in
sessions of their own routed to 0 violations each without a hang (43, 2 and
1 antenna nets after rounds 0 to 2). A sign-off run of the checks that had
failed before then gave::

    FAIL  electrical   25 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew6659/X 324.4 fF (at most 300), output1796/X 323.2 fF (at most 300)
    FAIL  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -0.56015 ns (at least 0), u_upload.lane[0]$_DFF_P_/Q to u_control.core_rdata[14]$_SDFF_PP0_/D; 2 of 3391 endpoints miss
    fail nets: 1 nets break an antenna rule: net5112 on Metal3 at u_pass.pt_out_data[83]$_DFF_P_/D (ratio 306.76, at most 200.00)

The second pass cost setup on a register-port read path and left two of its
own nets over the limit, and the last antenna round, which places no more
diodes, left one net. These three misses stand in ``signoff/pending``. The
rest of sign-off, the own checks and the hand-off were not run on this
layout.

Routing only what the electrical stage changes
----------------------------------------------

The two misses of d96102a had one cause. The electrical stage extracted the
wires in its own session, which spoils them in memory, so it destroyed every
signal wire, and the first antenna round routed all nets again from their
guides. Nets that the stage never touched came back on other tracks: the
lane select behind ``load_slew6659`` reached 324 fF, and its path lost 0.7 ns.
Since ed306f5 the wires of the timing ECO are extracted in a session of their
own (``eco_extract.tcl``), the electrical stage reads that SPEF, repairs setup
and hold after its buffers, and drops only the wires of the nets whose pins it
changed (``eco_edit.tcl``, shared with the timing ECO). Diodes are placed in
the antenna rounds only.

Three problems showed up on the way, each in a development run.

- The incremental global route of the changed nets gave up the non-default
  rule of one clock net at a time under the spine's congestion, and started
  its overflow loop again after each (``GRT-0273``, nine nets in 18 minutes
  before it was stopped). The stage now takes the rule off the 111 clock
  nets first. Their routed wires stay, and the route then took a minute.
- With bounds of 0.24 pF and 2.0 ns the stage buffered 252 nets. Round 0
  routed them in 30 minutes and left 66 antenna nets, and the 112 diodes of
  round 1 stalled the router: one worker in a maze search, one thread busy,
  86 violations, for over 15 minutes. The bounds are now 0.26 pF and 2.1 ns
  (176 nets), and ``route_watch.sh`` stops a round whose output stalls for 15
  minutes, which then runs again from the same database with the next router
  seed (2dbcaa6). No round of the later runs stalled.
- The antenna rounds' router still moved some untouched nets onto longer
  tracks. On 2dbcaa6 two output-port wires came to 312.2 and 310.2 fF
  (``pt_out_data[126]`` from 199 to 261 fF nominal), and setup to +0.022 ns
  on the ``m_axis_tready`` paths. A second electrical pass now works on the
  routed and filled result of the first, with bounds of 0.285 pF and 2.35 ns
  and a setup margin of 0.1 ns, and routes its own changes in antenna rounds
  (c60cbf3). It is skipped when it changes nothing.

.. list-table::
   :header-rows: 1

   * - Run (development, ECO from the base of 71ab990's inputs)
     - Nets buffered halfway
     - Nets routed again
     - Antenna nets after each round
     - Setup (ns)
     - Hold (ns)
     - Capacitance pins over
   * - d96102a, two passes, every net routed again
     - 237 and 242
     - all
     - 43, 2, 1, 1
     - -0.560
     - +0.025
     - 2 (324.4 and 323.2 fF)
   * - 2dbcaa6, one pass
     - 176
     - 380
     - 37, 3, 1, 0
     - +0.022
     - +0.055
     - 2 (312.2 and 310.2 fF)
   * - c60cbf3, second pass
     - 176 and 27
     - 380 and 64
     - 37, 3, 1, 0 and 3, 0
     - +0.104
     - +0.055
     - 0

The figures are from sign-off runs of parasitics, corners, electrical, slack
and antenna on each layout. Both passes with their antenna rounds took 25
minutes, against 38 for the electrical stage and rounds of d96102a. The
second pass read +0.015 ns before its repair and +0.114 ns after it in its
own estimate, and sign-off gave +0.104 ns once the changes were routed.

The release run of 3e8a5bd, from a clean clone, repeated the ECO of the
development runs exactly: 191 new or resized cells and 380 nets in the first
pass, 32 and 64 in the second, six antenna rounds without a stall, 30
minutes in all, and the same sign-off figures (``runs/release_1_0.rst``).
