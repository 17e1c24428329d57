Register port: a core reset that split the answer
=================================================

Releases 1.0, 1.1 and 2.0 share the register port's ``reg_clk`` logic, and
each of them can split an answer when ``rst_n`` falls just before the
answering ``reg_clk`` edge. Release 2.1 mends it with a patch to the sources
(``eco/2.1/rtl.patch``) and a new layout of the compact top.

Cause
-----

The core reset clears ``u_ack_sync`` and ``u_idle_sync`` asynchronously,
so that an acknowledge which the reset cut short is never answered. In the
earlier releases the cleared acknowledge then went through logic to three
``reg_clk`` endpoints: the D input of ``forward_request``, the D input of
``reg_ack`` and the enable of ``u_rdata_gate``. Nothing made them decide
alike. When the fall reached ``reg_ack`` after its edge and the other two
before, ``reg_ack`` rose with ``forward_request`` still high and
``reg_rdata`` not loaded. The port never went idle, the core ran the access
again after its reset, and its second acknowledge set ``reg_ack`` once more.
If the host had raised its next request by then, that request took the
acknowledge with the old read data and was never forwarded, so a write in it
was lost. Zero-delay simulation clears all three endpoints in one event, so
neither the bench nor a netlist simulation showed it, and sign-off's
crossing check does not judge reset-domain crossings.

Fix
---

A register that takes a level which the core reset clears now takes it
alone. The acknowledge synchronizer's output goes only to ``ack_seen``, a
third register that the core reset does not clear, and ``ack_seen`` feeds
``forward_request``, ``reg_ack`` and the read-data gate. ``reg_ack`` alone
takes ``core_running``, a register with a constant input that the core reset
clears, so that an acknowledge which ``ack_seen`` took just before a reset
withdraws the request and loads the read data without an acknowledge. The
port is then idle with the host's request still held, and forwards it again
once the core is idle, so the access runs again and is acknowledged once.
``forward_request`` alone takes the idle synchronizer's output.

The first attempt answered on the edge after the request was withdrawn, with
a single register taking the acknowledge. Sign-off's bench failed it in
``test=resets``, because a reset in the cycle between the two edges was then
acknowledged without the access running again, and the reset had cleared
the write::

    ERROR 229078.7 ns edge 27033: reg_ack rose while the core was in reset
    ERROR 231478.7 ns edge 27316: CONFIG is 0xf0 after rst_n met its write of 0xf5
    ERROR 233078.7 ns edge 27505: tap is 0x0 after rst_n met its write of 0xf4
    BENCH FAIL test=resets: 7 errors

That attempt was dropped. The interface's outcome for this case needs the
edge on which ``reg_ack`` rises to be the edge on which the reset is judged.

Tests
-----

``tests/regport`` connects the port and the core-side control as the top
does, and runs a shadow copy of the port whose core reset falls 0.1 ns after
the racing edge. After that edge, each of ``forward_request``, ``reg_ack``,
``reg_rdata`` and (where it is a register) ``ack_seen`` takes its own value
or the shadow's, over every combination. ``rst_n`` is swept from 5.05 ns
before to 0.95 ns after each edge from the answering edge to ``reg_ack``'s,
in 0.1 ns steps, for reads of ``ID`` and ``CONFIG`` and a write of
``CONFIG``, with a next write, a next read or no next request.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Cases
     - Failing
     - Result
   * - ``make regport-skew``
     - release 2.1 (``build/compact/src``)
     - 2943
     - 0
     - ``regport: PASS``
   * - ``make regport-skew-fault``
     - release 2.0 (``build/eco1/src``)
     - 3771
     - 1377: second acknowledge 306, lost request 612, access run outside
       its request 918, wrong read data 918, wrong ``CONFIG`` at the end 510
     - ``regport: FAIL``, which the target requires

A line from the 2.0 run::

    ERROR lost request: B (write of CONFIG) was acknowledged with reg_rdata 0x4b434c02 but never reached the core

``test=resets`` of release 2.1 (``eco/2.1/tb.patch``) sweeps ``rst_n`` at
the pins in 0.5 ns steps around the answering edge and ``reg_ack``'s edge,
for the nine pairs of access and next request, and checks both answers and
``CONFIG`` read back. Sign-off's bench passes 16 of 16 on the 2.1 sources,
with ``resets`` at about 1.6 s. On release 2.0's RTL the extended bench also
passes, since it cannot model the skew. The crossing check passes on the 2.1
top's placed database with the acknowledge synchronizer listed at three
stages and the read data qualified by ``ack_seen``.

Host wait for releases 1.0, 1.1 and 2.0
---------------------------------------

The integration notes first told a host of the earlier releases to leave
``reg_req`` low from ``rst_n`` falling until the core is out of reset. That
wait does not hold. After a split answer the port stays busy with the request
forwarded, and the core's repeat of the access reaches ``reg_ack`` through
the core's request synchronizer, the access and the acknowledge
synchronizer. A request raised in the first ``reg_clk`` cycles after the core
leaves reset takes that acknowledge. The documents also left out that the
access which the reset met can itself be acknowledged with the previous
access's ``reg_rdata`` (918 of the 3771 cases of ``make
regport-skew-fault``). The interface's row for ``rst_n`` alone while a
register access is in progress now describes the fault in full, the other
documents point there, and the integration notes give a wait derived from
those stages: the fifth rising ``reg_clk`` edge that comes seven ``clk``
periods or more after ``rst_n`` rises.

A probe checked the wait on release 2.0's port and control
(``build/eco1/src``) on 2026-12-28, with the sources of commit 9aed08a. It
is the unit bench with ``runs/kinglet_cal_regport_wait.patch``, which makes
B wait after ``rst_n`` and takes the ``reg_clk`` period, its phase and the
length of ``rst_n`` as plusargs; it is not a make target. Mode 1 raises B
1 ns after the N-th rising ``reg_clk`` edge that comes seven ``clk`` periods
or more after ``rst_n`` rises. Mode 2 raises B on falling edge N + 1 after
the core reset synchronizer releases. Phases were 3.3, 11.0, 19.7, 27.1 and
40.9 ns, scaled to the period, and ``rst_n`` was low for 33.896 ns (four
``clk`` cycles) plus 0 to 7 eighths of a ``reg_clk`` period. Each run on
release 2.0 has 3771 cases.

.. list-table::
   :header-rows: 1

   * - Wait
     - ``reg_clk``
     - Runs
     - Runs that lose B
   * - mode 2, N = 0 and N = 1
     - 20 MHz
     - 5 each (phases, four-cycle ``rst_n``)
     - all, 612 cases each
   * - mode 2, N = 2 and N = 3
     - 20 MHz
     - 5 each
     - none
   * - mode 1, 3 edges
     - 20 MHz
     - 40 (phases x lengths)
     - 21, 11,532 cases in all
   * - mode 1, 3 edges
     - 10 and 4 MHz
     - 40 each
     - none
   * - mode 1, 4 and 5 edges
     - 20, 10 and 4 MHz
     - 40 each
     - none
   * - mode 1, 0 and 5 edges, release 2.1 (``build/compact/src``)
     - 20 MHz
     - 20 each (phases x four lengths)
     - none; ``regport: PASS`` in all 40

At 20 MHz with three edges, the third edge can be the one on which the
repeat's acknowledge raises ``reg_ack``, and B, raised while ``reg_ack`` is
high, takes it. Zero-delay simulation has no metastability, so the least
count that the probe finds lacks the two margins of the notes: one ``clk``
edge for the core reset synchronizer's removal window and one ``reg_clk``
edge that may miss the acknowledge. Every 2.0 run still had the access's
wrong read data and the extra acknowledge (918 cases each; 306 extra
acknowledges with mode 2, N = 0), which no wait avoids: the notes tell the
host to read again and to ignore a ``reg_ack`` with ``reg_req`` low. Table
accesses were not probed; the notes state that no wait holds for them.

Core reset crossing reason
--------------------------

The reason that the sign-off configuration of the 2.1 top gave for the core
reset's crossing said that ``core_running``'s constant input keeps the
reset's release from making it metastable. Its input is 1 and its reset value
0, so a release inside its recovery or removal window can. The reason now
says why that is safe: ``reg_ack`` reads ``core_running`` only with
``answer``, which is 0 on the ``reg_clk`` edge after the one that takes the
release, because ``ack_seen`` has just copied the cleared synchronizer. With
the new reason the crossing check passed on the development database
(``signoff run --only crossings``, 2026-12-28), and the release run of
release 2.1 records the whole sign-off (``runs/release_2_1.rst``).

Not covered
-----------

- The skew model covers the core reset's fall. Its release can make
  ``core_running`` metastable; the crossing reason gives why ``reg_ack``
  does not read it then, but no bench moves the release across a
  ``reg_clk`` edge.
- The unit bench names the registers that it mixes. A register added on
  these paths later has to be added to its list.
- The bench runs one ``reg_clk`` phase against ``clk``.
