Link close tests: packets lost at a close, before and after the mend
====================================================================

A link is open at an engine while its own ``L_rx_ready`` and its
``L_tx_ready`` are both high at the pins. A close may lose at most 3 packets
of each output, and a packet whose four beats were all at the pins while the
link was open must be kept and leave once (*Torus packet engine
specification*, *Links* and *Credits*). The testbench checked neither bound exactly. Its neighbours judged
the link by their own ready a cycle before it reached the pin, and its
scoreboard allowed 3 lost packets per close on top of a packet cut on the
wire, so every existing run passed on RTL that broke both.

The neighbours now judge each cycle by both readies as they stand at the
pins, and count a packet as sent only once its last beat has been on the pins
in an open cycle. A test can place a ready drop on a neighbour, either against
a header of the engine's that follows a last beat directly or a set number of
cycles after the neighbour's own last beat. The scoreboard counts lost packets
and sums by output, and a close of an egress that held no VC0 or VC1 credit
and had nothing on the wire may lose nothing.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``close_phase``
     - On each output in turn, about 30 packets from another link queue
       behind credits that the far end holds back, then leave back to back.
       The far end's ready is first low at beat 0, 1, 2 or 3 of one packet or
       at the next header, and stays low for 300 cycles. Each output is closed
       this way in a VC0 stream, a VC1 stream and a VC0 stream with sums on
       VC2 among it, with the drop placed against a sum (90 closes). An output
       fails if a close loses more than 3 packets.
   * - ``close_after_packet``
     - Each link sends one packet with the far end's ready first low in the
       cycle after its last beat, or one or two cycles later, for 300 cycles:
       a unicast packet on VC0 and on VC1, and a contribution on VC2 that
       completes a row that another link started (54 closes). Exactly one
       packet or sum must leave.
   * - ``enable_after_packet``
     - Every link streams back to back into an output that holds no credit,
       and ``CONTROL.enable`` is cleared. The links' streams start a cycle
       apart in an order that turns over four rounds, so that on every link
       the ready falls 1, 2, 3, 4 and 5 cycles after a last beat (24 closes).
       Every packet whose last beat came before the fall must leave once the
       links open again.
   * - ``pair_packet_reset``
     - In the two-engine testbench, each engine is reset so that its ready on
       the joined link falls 1, 2 and 3 cycles after the last beat of a packet
       it sent across. The packet must arrive once at the other engine's far
       output. The reset is moved by the offset seen at the pins until it
       lands; every placement landed at the first try.

Because the sign-off allows the testbench twelve runs, ``+test=link_close``
runs the first three in sequence, each from power-up, and each can also be
run alone by name. ``make pair`` runs ``pair_packet_reset`` after the other three
cases of the two-engine testbench.

Results
-------

The runs before the mend take the RTL of ca504f6 with the testbench of
c1efcba. The runs after it take the merge c803ade, which holds the mend
7a2b7eb, with the same testbench. Before the mend every output lost 4 packets
when its far end's ready first fell at beat 2 or 3, and the ingress discarded
a whole packet whose last beat came 1 to 3 cycles before the link closed:

::

   close phase: output 0, VC0 stream, ready low from beat 2 (header in cycle 2316, the next in 2320), 4 packets lost
   BENCH ERROR cycle 12939: close phase: output 0 lost more than 3 packets in a close, ready first low: VC0 stream at beat 2 lost 4; VC0 stream at beat 3 lost 4; VC1 stream at beat 2 lost 4; VC1 stream at beat 3 lost 4; VC0 stream with sums at beat 2 lost 4; VC0 stream with sums at beat 3 lost 4;
   BENCH ERROR cycle 1035: close after packet: link 0 VC0, last beat in cycle 634, ready first low in cycle 635: 0 of 1 packet left
   BENCH ERROR cycle 3721: close after packet: link 0 VC2, last beat in cycle 3320, ready first low in cycle 3321: 0 of 1 sum left
   BENCH ERROR cycle 1217: enable after packet: round 0 link 1, last beats 2 and 6 cycles before the ready fell in cycle 764: 6 of 7 whole packets left
   BENCH ERROR cycle 1667: pair packet reset: engine 0's ready first low in cycle 1000, the last beat of a packet to engine 1 in cycle 999: 0 of 1 arrived

After the mend every close loses exactly 3 packets in ``close_phase``, and
nothing else is lost:

::

   close phase: output 3, VC0 stream, ready low from beat 2 (header in cycle 39246, the next in 39250), 3 packets lost
   test close_phase: 3540 packets sent, 3270 delivered, 270 lost to resets or closes, 74657 cycles, 0 errors
   test close_after_packet: 72 packets sent, 54 delivered, 0 lost to resets or closes, 23351 cycles, 0 errors
   test enable_after_packet: 546 packets sent, 546 delivered, 0 lost to resets or closes, 3205 cycles, 0 errors
   pair packet reset: engine 1 reset, its ready first low in cycle 25822, 1 after the last beat of a VC1 packet to engine 0, 1 of 1 arrived

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
     - after the mend
     - cycles, time in the simulator
   * - ``close_phase``
     - FAIL, 6 errors: 4 lost at beats 2 and 3 on every output and in every
       stream, 3 at beats 0 and 1 and at the next header
     - PASS, 3 lost in each of 90 closes
     - 74,657, 3 s
   * - ``close_after_packet``
     - FAIL, 18 errors: lost on every link and VC with the ready low in the
       cycle after the last beat, kept one and two cycles later
     - PASS, 54 of 54 kept
     - 23,351, 1 s
   * - ``enable_after_packet``
     - FAIL, 18 errors: lost with the last beat 1, 2 or 3 cycles before the
       fall, kept at 4 and 5
     - PASS, 546 of 546 kept
     - 3,205, under 1 s
   * - ``pair_packet_reset``
     - FAIL, 2 errors: lost on both engines with the ready low in the cycle
       after the last beat, arrived one and two cycles later
     - PASS, 6 of 6 arrived
     - 4 s for all four cases of ``make pair``

The eleven earlier runs pass on both RTL versions with the changed
neighbours, with the same figures (worst latency 15 cycles, 1.387 packets a
cycle). The sign-off's lock, design and bench groups pass after the mend, and
``link_close`` takes 1.3 s of the bench check's runs.

Not covered
-----------

A stream of sums alone cannot run back to back, because VC2 is granted one
credit and a sum waits for that credit's round trip. The drops against a sum
are therefore placed inside a VC0 stream. Multicast packets, whose read one
output may share with another that closes, are not sent in these tests. Every
run uses the node (3,3,3) and seed 1, so no packet takes VC1 at a wrap link.
The bound of 3 lost packets is checked exactly only in ``close_phase``. The
scoreboard of the other runs still allows a packet cut on the wire on top of
3, and the neighbours allow the engine to start a packet up to 6 cycles after
a close. The verification document's table of runs does not list the new
tests yet.
