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

Not covered
-----------

- The skew model covers the core reset's fall. Its release, synchronous to
  ``clk``, reaches ``core_running`` with a constant input and is listed in
  the crossing configuration with its reason, but no bench moves it across a
  ``reg_clk`` edge.
- The unit bench names the registers that it mixes. A register added on
  these paths later has to be added to its list.
- The bench runs one ``reg_clk`` phase against ``clk``.
