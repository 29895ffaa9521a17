Torus packet engine specification
=================================

The torus packet engine (``torus_engine``) is the network switch of one node
chip in an 8 x 8 x 8 torus. It joins six links (X+, X-, Y+, Y-, Z+, Z-),
stores every packet once in a shared buffer of 1,024 slots, and queues a
descriptor of it on each output that it leaves by. Accumulate packets do not
use the buffer. They are added in the network by accumulation lanes, and the
sum leaves once the expected number of contributions has arrived.

The engine is built in ASAP7 at 1.0625 GHz (941 ps) as two levels. The
hardened partition ``buffer_partition`` holds four banks of the buffer, its
accumulation lanes and its slot bookkeeping, and is placed four times, as
mirrored pairs beside a vertical spine. The spine is the top level's own logic:
ingress, egress, bank scheduling, descriptor queues and configuration.

This document is the behaviour that you can rely on at the pins. The port and
register tables, and the outcome wherever two requests meet on one resource,
are in the interface document (*Torus packet engine interface*). The
reference model (``model/``) follows this document and is the testbench's
oracle.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock or reset
     - use
   * - ``clk``
     - core clock, 941 ps
   * - ``axi_clk``
     - AXI4-Lite clock, 1,882 ps, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - core reset, active low
   * - ``axi_rst_n``
     - AXI reset, active low

``axi_clk`` is the synchronous half of ``clk``, so every path between the two
domains is timed as a synchronous path and no crossing needs a synchronizer.
Each reset may be asserted at any time. It is synchronized in its own domain by
two flip-flops and then acts as a synchronous reset on every register of that
domain. Scan mode (``scan_mode`` high) bypasses both synchronizers, but not the
registers that carry the core reset on into the spine and the partitions, so
in scan mode the core reset reaches them two cycles after the pin.

Each reset must be held low for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles), with both clocks running. The AXI side sees the core reset as soon as
its synchronizer gives it, 2 cycles after the pin falls, and the core's
registers see it from two registers further on, 4 cycles after the pin falls
and until 3 cycles after it rises, so that the AXI side is always in the core's
reset first and leaves it first. A pin held low for 8 cycles so gives the core
7 cycles of reset: 1 for the register that carries it into each partition, 1
for every clock gate to open, 2 so that the AXI side samples it on an
``axi_clk`` edge, and 3 of margin.

Core reset alone (``rst_n``)
  Clears every register on ``clk``: the buffer's bookkeeping, all queues, all
  counters, the configuration and the accumulation lanes. Packet data left in
  the memories is unreachable after reset, because the slot free lists and the
  counter rows' live flags are cleared. ``L_rx_ready`` falls on every link and
  stays low until software sets ``CONTROL.enable`` again. While the core is in
  reset the AXI4-Lite port holds ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` low. A transfer in progress when the core reset arrives ends
  with ``SLVERR``, and a write in it is not performed.

AXI reset alone (``axi_rst_n``)
  Clears the AXI4-Lite slave and the AXI side of the register bridge. A
  transfer in progress is abandoned without a response. A write whose address
  and data had both been taken is performed, and one that lacked either is
  not. Configuration, counters and traffic are not affected otherwise.

Both resets
  Every register of the engine is cleared. The two may be asserted and released
  in any order.

A port accepts an access in the first cycle after its reset ends: the AXI4-Lite
port raises its ready outputs in the first ``axi_clk`` cycle after the internal
reset falls, and the links can be enabled by the first write that follows.


Links
-----

Each link has an ingress (``L_rx_*``) and an egress (``L_tx_*``), where ``L``
is one of ``xp``, ``xm``, ``yp``, ``ym``, ``zp``, ``zm``. They are numbered 0 to
5 in that order wherever a field names a link. A beat is 64 bits with a valid
and a 2-bit virtual channel (VC). A packet is exactly four beats on consecutive
cycles, and valid never falls inside a packet. The VC is the same on every beat
of a packet.

Credits
~~~~~~~

Flow control is by credits, one credit for one packet, kept for each VC of each
link. The receiver returns a credit as a one-cycle pulse on ``L_rx_credit[v]``
for VC ``v`` (VC0 to VC2). The sender must hold a credit for a VC before it
sends a packet on it. Several VCs may return a credit in the same cycle.

Credits are granted, not preset. The egress starts every link with no credits.
The ingress grants the initial credits as pulses, at most one per VC per cycle,
once the following hold together: the core is out of reset, ``CONTROL.enable``
is set, and ``L_tx_ready`` is high, which says that the far engine is out of
reset and enabled too. The initial grant is ``CREDIT.vc0`` packets on VC0,
``CREDIT.vc1`` on VC1 (8 each after reset) and 1 on VC2.

``L_rx_ready`` rises 256 cycles after ``CONTROL.enable`` is set, with the core
out of reset, and falls with either. It is the far engine's ``L_tx_ready``.
Once ``L_rx_ready`` falls it stays low for at least 256 cycles, even if
``CONTROL.enable`` is set again sooner, so
that every beat and credit pulse sent before the fall has arrived at either end
before the link opens again. The hold assumes a round trip through the PCS of
well under 256 cycles, and that each direction keeps the order of ready,
credit pulses and beats.

A link is open at an engine while its own ``L_rx_ready`` and its
``L_tx_ready`` are both high. The ingress and the egress of the link use the
same condition:

* While the link is closed, the egress holds its credit counts at zero, ignores
  credit pulses, starts no packet, and stops a packet in progress (its
  remaining beats are not sent and the packet is lost). No read of a packet or
  a sum starts while the link is closed, but packets whose reads had already
  started when it closed are lost too, so a close loses at most 3 packets of
  each output. The others stay in the buffer and leave once the link opens
  again.
* The ingress judges each beat by the state of the link at the pins in the
  cycle that the beat is there. It ignores ``L_rx_valid`` while the link is
  closed and discards a partial packet, so every packet whose four beats were
  at the pins while the link was open is kept, however soon after its last
  beat the link closes. The ingress also cancels the credits that the far
  engine held and those it was still owed, because a far engine that has been
  reset has lost them. A packet that holds its credit and leaves while the
  link is closed returns nothing.
* When the link opens, the ingress owes the initial grant less the credits
  still held by packets in the buffer and by packets still in its staging, and
  sends them one pulse per VC per cycle. The first pulse reaches the pins 1
  cycle after ``L_rx_ready`` rises or 3 cycles after ``L_tx_ready`` rises,
  whichever is later. The held credits are sent as their packets leave. If
  packets in the buffer hold more credits than the grant, because ``CREDIT``
  was lowered, the surplus is not returned, and the sender ends with exactly
  the grant. The egress counts every pulse that arrives while the link is
  open. A pulse in the cycle that the link closes is dropped at both ends.
* Framing starts at the first beat with ``L_rx_valid`` high after the link
  opens, which is always a header because the far egress holds no credit
  before the grant.

So a reset of either engine alone, in either order and at power-up, leaves the
link with exactly the initial grant at the sender, and every packet sent after
the grant arrives once.

Packet format
~~~~~~~~~~~~~

Beat 0 is the header. Bits that the table does not name are carried unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``type``
     - 0 unicast, 1 multicast, 2 accumulate, 3 reserved
   * - 4:2
     - ``dest_x``
     - unicast destination
   * - 7:5
     - ``dest_y``
     -
   * - 10:8
     - ``dest_z``
     -
   * - 14:11
     - ``group`` or ``tree``
     - multicast group, or accumulation tree
   * - 16:15
     - ``partition``
     - accumulate only: the partition of the lane (0 NW, 1 NE, 2 SW, 3 SE)
   * - 18:17
     - ``lane``
     - accumulate only: the lane in that partition
   * - 25:19
     - ``counter``
     - accumulate only: the counter in that lane

Beats 1 to 3 are payload. An accumulate packet carries three 32-bit two's
complement force components: ``x`` in beat 1 bits 31:0, ``y`` in beat 1 bits
63:32 and ``z`` in beat 2 bits 31:0. The rest of beats 2 and 3 is ignored.

Virtual channels
~~~~~~~~~~~~~~~~

VC0 and VC1 carry unicast and multicast packets as a dateline pair. A packet
moves to VC1 when it leaves by the wrap link of a ring (X+ from x = 7, X- from
x = 0, and likewise for Y and Z) and back to VC0 when it leaves in a dimension
other than the one it arrived in. A packet that keeps its dimension keeps VC1
once it has it. VC2 carries accumulate packets, which the receiving engine
always consumes. VC3 is not used.


Packet handling
---------------

At the ingress every header is decoded once, in the order the packets arrive.

Unicast
  The route is dimension order (X, then Y, then Z), the shortest way round each
  ring of 8, with a distance of exactly 4 going the plus way. The first
  dimension whose coordinate differs from ``NODE`` gives the output.

Multicast
  The outputs are ``MCAST[group].mask`` less the arrival link. A packet never
  leaves by the link it arrived on.

Accumulate
  The contribution goes to lane ``lane`` of partition ``partition``, counter
  ``counter``. Its tree's entry ``TREE[tree]`` gives the expected count and
  where the sum goes.

A packet that nothing would consume is dropped at decode, counted once, and
its credit returned at once. The checks run in the order of the table, so a
packet that fails several is counted under the first:

.. list-table::
   :header-rows: 1

   * - case
     - counter
   * - reserved type, an accumulate packet on VC0 or VC1, or a unicast or
       multicast packet on VC2
     - ``DROP_TYPE``
   * - unicast addressed to this node (its endpoint is not part of this block)
     - ``DROP_SELF``
   * - multicast whose outputs are empty
     - ``DROP_MCAST``
   * - accumulate to a lane at or above ``LANES``
     - ``DROP_LANE``
   * - accumulate to a tree whose expected count is 0, or whose sum would go to
       this node or to an output numbered 6 or 7
     - ``DROP_TREE``

A packet on VC3 cannot arrive, because VC3 is never granted a credit. If one
does, it is dropped and counted under ``DROP_TYPE``, and no credit is returned.
A unicast packet whose route leads back out of its arrival link, which only
inconsistent node coordinates can cause, is sent there.

A packet that is kept is written once into one slot of the buffer, whatever its
number of outputs, and a descriptor of the slot is queued on the VC queue of
each output. Order is kept for each input link and VC, output and output VC:
two packets that arrive on one link and VC and leave by one output on one VC
leave in the order they arrived. After a ``NODE`` write that moves a link's
packets to the other VC of an output, a later packet can pass an earlier one.
Packets from different inputs to one output leave in an order that is free.


Accumulation
------------

A lane has 128 counters. A counter row holds ``x``, ``y`` and ``z`` (32 bits
each, wrapping), a 6-bit count, the tree number, and the flags live, ready and
queued. A contribution to a row that is not live starts the row from zero.
Every contribution adds its three components, raises the count by 1 and
writes its tree number into the row, so the row keeps the tree of its latest
contribution and the sum names the tree of the completing one.
Updates to one counter may arrive on consecutive cycles. When the count reaches
the tree's expected count the row is complete, and its sum is forwarded once.

The tree table entry gives the sum's way out:

* ``TREE.unicast`` clear: an accumulate packet on VC2 to the neighbour on
  ``TREE.link``, with the same tree, partition, lane and counter, so the next
  engine adds it to the same counter number of its own lane.
* ``TREE.unicast`` set: a unicast packet to ``TREE.dest``, routed as a packet
  that starts at this node: on VC0, or VC1 when its first link is a wrap link.

The sum's header has the type (0 or 2) and ``dest_x``, ``dest_y`` and
``dest_z`` from ``TREE``, and the tree, partition, lane and counter of the row.
Its other bits are zero.

A row completes when its count equals the expected count of the tree that the
completing contribution names. Every contribution to one counter must name
trees with the same expected count, or the row can miss it and wait until the
6-bit count wraps. The sum's output is fixed when the completing
contribution is decoded, its VC is taken from ``NODE`` when it is read out,
and its type and destination from ``TREE`` when it leaves, so you must not
change ``NODE``, or a tree's entry, while its sums are pending. The sum packet's payload is the row's ``x``, ``y`` and ``z`` in the contribution
layout, with the count in beat 2 bits 37:32. The rest of beats 2 and 3 is zero. A forwarded sum is read out when its
output holds a credit on VC2 and on the VC0 or VC1 that a unicast sum would
take, because the notice that offers it does not say which kind it is; the
credit it does not use is kept. Until then the row stays complete and keeps its
sum, so no sum is ever lost for want of queue space. The row is free again once
the sum has been read out.

A contribution to a counter whose sum has not left yet is dropped, counted in
``ACCUM_OVERRUN``, and its VC2 credit returned. Software must not reuse a
counter before its sum has left, and alternates counters between rounds to
avoid it. The lane never waits for a credit of another link before taking a
contribution, so VC2 is always consumed and cannot deadlock, within one engine
or around a ring. A VC2 credit returns once the contribution has been added or
dropped.


Buffer
------

The buffer has 1,024 slots, 256 in each partition. Slot ``s`` of a partition
holds beat ``k`` of its packet in that partition's bank ``k`` at address ``s``.
An access started at cycle ``t`` uses bank ``k`` at ``t + k``, so each partition
starts at most one access, a read or a write, per cycle.

The spine keeps four prefetched free slots of each partition. A write takes
one of them, and the partition publishes one more free slot per cycle as long
as it has any. Whenever an edge leaves fewer than four of its published slots
untaken, and the partition holds a free slot that it has not published, it
publishes one at the next edge. A read start serves every output whose queue head is the same
slot and that is ready to send it, and the slot is freed once every output it
was queued on has read it.

Credit return and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits on VC0 and VC1 guard the buffer. Each link and VC reserves 8 credits,
the most that ``CREDIT`` can grant, so the reservation ``R`` is 96 whatever
``CREDIT`` holds and whether each link is open or not. A packet whose credit is
held until it leaves is a held packet, and ``Tp`` is the number of held packets
in partition ``p``. When a packet is written to partition ``p``, its credit
returns at once only if, before the write, the free slots of ``p`` plus ``Tp``
are at least 105 (``R``, a margin of 8 for decisions still in flight, and the
packet's own slot), and each of its VC queues has at least 105 free entries.
Otherwise the packet holds its credit, and the credit returns when its slot is
freed. The queue test leaves out held packets, because a freed slot's tag does
not name the queues that the packet was in. That is safe, and only returns
credits early a little less often.

Every credit that a far engine holds or is owed, and every credit of a closed
link, is then matched by a free slot in every partition and a free entry in
every VC queue, apart from the partition where a held packet already sits. The
link's model checks this rule, and finds a slot given twice when owed credits
or closed links are left out of it.

It follows that every packet that arrives finds a free slot in every partition
and an entry in each of its queues, so a write never waits for space, and one
stalled output holds only its own share. The early return keeps the links at
full rate while the buffer is not crowded.

Write priority
~~~~~~~~~~~~~~

Reads win over writes, with rotating priority among the outputs, except that
a write whose packet has waited at the ingress longer than 2 cycles wins over
reads. A link's beats arrive at one per cycle and are written at one per cycle,
so a write that lags never catches up while the link is busy. The priority
bounds the lag, and the ingress holds at most three packets (12 beats) in its
staging.


Sustained rate
~~~~~~~~~~~~~~

The links offer 1.5 packets a cycle. Reads are pinned to the partition of their
slot, so two outputs that want one partition in one cycle collide, and the
loser's link idles for that cycle. A cycle model of these scheduling rules
(``model/rate_estimate.py``, three seeds, 20,000 cycles after warm-up, uniform
random unicast) gives:

.. list-table::
   :header-rows: 1

   * - write partition choice
     - packets a cycle
     - longest staging (beats)
   * - in the grant cycle, avoiding partitions that reads ask for
     - 1.452 to 1.454
     - 6
   * - in the grant cycle, urgent writes ignoring reads
     - 1.420 to 1.439
     - 6
   * - registered a cycle ahead from the next cycle's read requests
     - 1.449 to 1.451
     - 6
   * - registered rotating preference per link
     - 1.308 to 1.312
     - 9 (overflows)

The engine builds the registered choice: each egress names, a cycle ahead, the
partition it will ask to read, and writes avoid the named partitions. About
half of all writes are urgent under full load, because a link's write
that has lost a cycle never catches up while the link is busy. An urgent write
therefore takes a partition that no read asks for wherever one has a free slot.
The model counts staging for a write asked for at the header. The engine asks
only once all four beats have arrived, which adds two beats to each figure, so
its staging holds 12 beats. The target of 1.35 packets a cycle is measured by
the testbench on the RTL (1.387 in its workload run).


Configuration
-------------

Registers are reached over AXI4-Lite on ``axi_clk`` and live in the core
domain. The register map is in the interface document. A write takes effect
for headers decoded from the cycle after it reaches the core domain. A packet
is decoded against one state of each table, never a mix of old and new.

After a core reset you must write ``NODE``, the ``MCAST`` and ``TREE`` entries
that are used, and ``CREDIT`` if it differs from its reset value, and then set
``CONTROL.enable``. The links accept traffic only from then on.


Units
-----

The spine holds six ``link_ingress`` units (capture, decode, route, staging and
the broadcast), the ``bank_scheduler``, six ``descriptor_queue`` units (one
1R1W 128 x 64 memory each, split into two 64-word VC queues of six 10-bit
descriptors a word), six ``link_egress`` units, ``credit_return``,
``axi_lite_slave`` and ``config_regs``, and the stations on the long buses.

Each partition holds four ``bank_ram`` (256 x 64, 1RW), the write select and
read lanes around them, ``slot_free_list``, ``reference_counts``, ``LANES``
accumulation lanes (two ``counter_ram`` of 128 x 64 1R1W each) and the
``link_feedthrough`` of its own link. ``LANES`` is 2. With it the engine holds
4 x (4 + 2 x 2) + 6 = 38 memories.

.. figure:: images/partition_floorplan.png
   :width: 360

   The placed partition of run P6, drawn by ``make floorplan-images``, with
   the spine-edge pins on the west edge and the link pins on the east edge.
   The banks and the lanes' counter memories are labelled, and the registers
   of each accumulation lane and of the link feedthrough are coloured. The
   lanes' logic keeps no unit name after synthesis and stays grey with the
   other cells.

Memories, clock gates and reset synchronizers sit behind the wrappers
``bank_ram``, ``queue_ram``, ``counter_ram``, ``clock_gate`` and
``sync_reset``.


Size
----

As routed, the engine holds 195,858 standard cells and 38 memories: four
partitions of 35,772 cells (run P16, stage 6_final) and a top level of 52,770
(run E23, stage 7_eco). That is 1.80 times the plan's estimate of 109,000, which
gave each partition about 23,000 cells and the spine about 17,000. Every cell
that is placed is counted, and nothing is padded or cut for the count. The
registers are the same at every stage (7,215 in the partition in P16 and 12,175
in the top in E23), and the only cells left out are taps, fill cells, the
memories and, at the top, the four partitions, which are counted in their own
table.

The tables are written by ``scripts/size_table.py`` from each level's
synthesized netlist and its placed (3_place) and routed DEF. Synthesis flattens
the hierarchy, so a cell's unit is found in one of two ways:

* Registers, clock gates, memories and the tie cells named after them keep
  their RTL path, and their unit is the instance at the head of that path.
* Every other cell, from synthesis or added by the layout flow, belongs to the
  unit whose registers and memories it feeds, through any number of other such
  cells. If it feeds several units, it belongs to the one among them whose
  registers also feed it. If it feeds none, only ports, it belongs to the unit
  whose registers feed it. Logic that feeds a bank counts to ``write_select``,
  whose outputs drive the bank wrapper in the RTL.

Cells that neither rule places in one unit are counted in the row "not
assigned" and in every total, and are never spread over the units. They are
mostly the trees of reset, scan enable and clock that reach many units, the
decoders of input registers that several units share, and at the top the port
buffers between a partition's link pins and the engine's ports. Their share is
0.2% of the partition at synthesis and 1.9% at 6_final (P16), and 0.9% of the
top at synthesis and 3.9% at 7_eco (E23). The kinds of
cell are told apart by their library cell (registers and clock gates) and by
the names that the layout flow gives the cells it adds: repair buffers,
inverters and remapped gates, port buffers, hold buffers and clock-tree
buffers. Run the script again after every new layout, and paste its block
over the one below.

.. The tables below are generated by scripts/size_table.py. Do not edit them by hand.

.. list-table:: Cells against the plan's estimate, with their ratio to it
   :header-rows: 1

   * - level
     - run
     - copies
     - plan (estimate)
     - synthesis
     - placed
     - routed
   * - partition
     - P16 (3_place, 6_final)
     - 4
     - 23,000
     - 30,320 (1.32)
     - 33,196 (1.44)
     - 35,772 (1.56)
   * - top level (spine)
     - E23 (3_place, 7_eco)
     - 1
     - 17,000
     - 42,914 (2.52)
     - 50,285 (2.96)
     - 52,770 (3.10)
   * - engine
     - P16 and E23
     -
     - 109,000
     - 164,194 (1.51)
     - 183,069 (1.68)
     - 195,858 (1.80)

.. list-table:: Cells of the partition by unit, run P16
   :header-rows: 1

   * - unit
     - module
     - copies
     - synthesis
     - registers at synthesis
     - placed (3_place)
     - routed (6_final)
     - registers at 6_final
     - memories
   * - ``g_lane[*].u_lane``
     - accumulation_lane
     - 2
     - 16,160
     - 3,706
     - 17,499
     - 17,808
     - 3,706
     - 4
   * - ``u_reference_counts``
     - reference_counts
     - 1
     - 8,253
     - 2,092
     - 8,654
     - 8,771
     - 2,092
     -
   * - ``u_read_lanes``
     - read_lanes
     - 1
     - 2,218
     - 426
     - 2,426
     - 2,876
     - 426
     -
   * - ``u_free_list``
     - slot_free_list
     - 1
     - 1,766
     - 269
     - 1,900
     - 1,929
     - 269
     -
   * - ``u_write_select``
     - write_select
     - 1
     - 905
     - 48
     - 994
     - 1,000
     - 48
     -
   * - ``u_notice_arbiter``
     - notice_arbiter
     - 1
     - 62
     - 15
     - 68
     - 85
     - 15
     -
   * - ``u_feedthrough``
     - link_feedthrough
     - 1
     - 296
     - 142
     - 311
     - 782
     - 142
     -
   * - ``g_bcast[*]``
     - buffer_partition (broadcast registers)
     - 6
     - 444
     - 438
     - 587
     - 1,544
     - 438
     -
   * - ``u_root_gate``
     - clock_gate
     - 1
     - 25
     - 0
     - 30
     - 28
     - 0
     -
   * - ``g_bank[*].u_bank``
     - bank_ram
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - (own logic)
     - buffer_partition
     -
     - 127
     - 79
     - 168
     - 278
     - 79
     -
   * - (not assigned)
     -
     -
     - 64
     - 0
     - 559
     - 671
     - 0
     -
   * - total
     -
     -
     - 30,320
     - 7,215
     - 33,196
     - 35,772
     - 7,215
     - 8

.. list-table:: Cells of the partition by kind, run P16
   :header-rows: 1

   * - stage
     - logic
     - registers
     - clock gates
     - repair
     - port buffers
     - hold
     - clock tree
     - total
     - not assigned
   * - synthesis
     - 23,094
     - 7,215
     - 11
     - 0
     - 0
     - 0
     - 0
     - 30,320
     - 64
   * - placed (3_place)
     - 22,999
     - 7,215
     - 11
     - 2,957
     - 0
     - 14
     - 0
     - 33,196
     - 559
   * - routed (6_final)
     - 22,969
     - 7,215
     - 11
     - 3,174
     - 1,215
     - 721
     - 467
     - 35,772
     - 671

Of the cells not assigned at 6_final, 662 lie between several units on both sides, and 9 reach no unit at all, only ports.
Left out of the partition's counts at 6_final are 163,582 fill cells, 4,167 taps and 8 memories (in their own column). Its 301 tie cells count as logic.

.. list-table:: Cells of the top level by unit, run E23
   :header-rows: 1

   * - unit
     - module
     - copies
     - synthesis
     - registers at synthesis
     - placed (3_place)
     - routed (7_eco)
     - registers at 7_eco
     - memories
   * - ``g_ingress[*].u_ingress``
     - link_ingress
     - 6
     - 13,336
     - 6,168
     - 14,322
     - 14,968
     - 6,168
     -
   * - ``g_output[*].u_queue``
     - descriptor_queue
     - 6
     - 12,789
     - 2,088
     - 13,910
     - 14,163
     - 2,088
     - 6
   * - ``g_output[*].u_egress``
     - link_egress
     - 6
     - 3,586
     - 714
     - 4,156
     - 4,188
     - 714
     -
   * - ``u_scheduler``
     - bank_scheduler
     - 1
     - 2,769
     - 362
     - 3,356
     - 3,385
     - 362
     -
   * - ``u_credit_return``
     - credit_return
     - 1
     - 1,735
     - 222
     - 1,860
     - 1,891
     - 222
     -
   * - ``u_notice_router``
     - notice_router
     - 1
     - 488
     - 102
     - 534
     - 533
     - 102
     -
   * - ``u_partition_enable``
     - partition_enable
     - 1
     - 122
     - 22
     - 131
     - 131
     - 22
     -
   * - ``u_ready_hold``
     - ready_hold
     - 1
     - 35
     - 9
     - 38
     - 39
     - 9
     -
   * - ``u_command_station``
     - bus_station
     - 1
     - 558
     - 172
     - 608
     - 599
     - 172
     -
   * - ``u_midline_station``
     - bus_station
     - 1
     - 1,878
     - 650
     - 3,217
     - 3,783
     - 650
     -
   * - ``u_return_station``
     - bus_station
     - 1
     - 962
     - 512
     - 1,371
     - 1,412
     - 512
     -
   * - ``g_y_station[*].u_station``
     - link_feedthrough
     - 2
     - 480
     - 284
     - 776
     - 1,188
     - 284
     -
   * - ``u_config``
     - config_regs
     - 1
     - 3,307
     - 732
     - 3,713
     - 3,764
     - 732
     -
   * - ``u_axi``
     - axi_lite_slave
     - 1
     - 447
     - 130
     - 565
     - 641
     - 130
     -
   * - ``u_core_reset``
     - sync_reset
     - 1
     - 5
     - 2
     - 8
     - 8
     - 2
     -
   * - ``u_axi_reset``
     - sync_reset
     - 1
     - 5
     - 2
     - 6
     - 6
     - 2
     -
   * - (own logic)
     - torus_engine
     -
     - 9
     - 4
     - 24
     - 26
     - 4
     -
   * - (not assigned)
     -
     -
     - 403
     - 0
     - 1,690
     - 2,045
     - 0
     -
   * - total
     -
     -
     - 42,914
     - 12,175
     - 50,285
     - 52,770
     - 12,175
     - 6

.. list-table:: Cells of the top level by kind, run E23
   :header-rows: 1

   * - stage
     - logic
     - registers
     - clock gates
     - repair
     - port buffers
     - hold
     - clock tree
     - total
     - not assigned
   * - synthesis
     - 30,627
     - 12,175
     - 112
     - 0
     - 0
     - 0
     - 0
     - 42,914
     - 403
   * - placed (3_place)
     - 30,515
     - 12,175
     - 112
     - 6,489
     - 994
     - 0
     - 0
     - 50,285
     - 1,690
   * - routed (7_eco)
     - 30,254
     - 12,175
     - 112
     - 6,791
     - 1,009
     - 1,368
     - 1,061
     - 52,770
     - 2,045

Of the cells not assigned at 7_eco, 1,287 lie between several units on both sides, and 758 reach no unit at all, only ports or partitions.
Left out of the top level's counts at 7_eco are 388,719 fill cells, 9,288 taps, 6 memories (in their own column) and 4 partitions (in their own table). Its 444 tie cells count as logic.

.. End of the generated tables.

The partition exceeds the plan by 32% at synthesis and by 56% as routed (P16),
and the spine by 152% at synthesis and 210% as routed (E23). The table gives
what the largest units hold, from their registers in the synthesized netlists.

.. list-table:: What the largest units hold, at synthesis
   :header-rows: 1

   * - unit (run)
     - cells
     - registers
     - what the registers hold
   * - ``accumulation_lane``, 2 per partition (P5)
     - 16,245
     - 3,706
     - in each lane, the live, ready and queued flags and the 3-bit sum output
       of its 128 rows (768), six input slots of 118 bits, one per link (708),
       the row being written and the row written a cycle before, both kept for
       the bypass (204), and the captured sum (102)
   * - ``reference_counts`` (P5)
     - 8,183
     - 2,092
     - a 3-bit count and a 5-bit write tag for each of the 256 slots (2,048)
   * - ``read_lanes`` (P5)
     - 2,220
     - 426
     - the six 64-bit return registers (384)
   * - ``slot_free_list`` (P5)
     - 1,776
     - 269
     - the 256-bit free map
   * - ``link_ingress``, 6 (E9)
     - 13,273
     - 6,162
     - in each ingress, a staging of three packets of four 64-bit beats (768),
       the capture and broadcast registers (128) and the packet queue (81)
   * - ``descriptor_queue``, 6 (E9)
     - 12,669
     - 2,088
     - in each queue, the tails of its two VC queues, six 10-bit descriptors
       each (120), their heads (20), the parked word (60) and the ready-sum
       queue of four entries (44)
   * - ``bus_station``, 3, and the two Y stations (E9)
     - 3,885
     - 1,618
     - the long buses: commands (172), broadcast and commands at the midline
       (650), return lanes (512) and the Y links (284)
   * - ``config_regs`` (E9)
     - 3,297
     - 732
     - the 16 tree entries (304), eight 32-bit counters (256) and 16
       multicast masks (96)
   * - ``link_egress``, 6 (E9)
     - 3,617
     - 714
     - in each egress, the 64-bit transmit register, the credit counts and the
       reads in flight
   * - ``bank_scheduler`` (E9)
     - 2,826
     - 362
     - four prefetched free slots of each partition (128) and the grant state

In the partition, the lanes and the reference counts take 24,428 of the 30,333
cells at synthesis (P5), mostly because their per-row and per-slot state is
held in registers. Each lane takes about 8,120 cells at synthesis and 9,270 as
routed (P5). Its logic selects and updates the row flags by counter number,
picks among the input slots and adds the three components. In the spine, the
ingresses and the descriptor queues take 25,942 of the 42,776 cells at
synthesis (E9). The staging of the six ingresses alone holds 4,608 registers,
because a write that lags behind reads leaves up to three packets waiting (see
Write priority). Most of a descriptor queue's logic places up to four
descriptors a cycle, one from each partition, into the next free entries of its
tail, and chooses its head among the arrivals, the tail, the parked word and
the memory.

The layout flow adds 6,866 cells to the partition (P5, from synthesis to
6_final) and 14,967 to the top (E9, from synthesis to 7_eco):

.. list-table:: Cells added by the layout flow
   :header-rows: 1

   * - kind
     - partition (P5, 6_final)
     - top (E9, 7_eco)
     - where most of them are
   * - repair
     - 2,728
     - 9,143
     - lanes (1,355 in P5), midline station (1,623 in E9), bank scheduler
       (1,579) and return station (1,308)
   * - port buffers
     - 1,227
     - 1,008
     - partition inputs of the broadcast registers (442 in P5) and return
       outputs (393), and at the top the link ports that the partitions drive
       or receive (630 in E9) and the Y stations (285)
   * - hold
     - 2,840
     - 4,963
     - broadcast register inputs (1,032 in P5) and lanes (864), descriptor
       queues (1,499 in E9), midline station (1,183), ingresses (947) and Y
       stations (740)
   * - clock tree
     - 247
     - 967
     - across all units
   * - logic removed by repair
     - -176
     - -1,114
     -

At the top the stations grow from 3,885 cells at synthesis to 9,164 at 7_eco
(E9), because the repair and hold buffers on the long runs count to the
stations that drive or receive them.

``LANES`` stays at 2, because it gives the specified 38 memories:
4 x (4 + 2 x 2) + 6. With ``LANES`` = 1 the engine would hold 30 memories.
Its size is derived from the counts above by taking one lane's average (half
of the lanes' 16,245 cells at synthesis and 18,541 at 6_final in P5) out of
each of the four partitions, and leaving the top as it is. That gives about
131,600 cells at synthesis and 169,500 as routed. The derived figures are
slightly high, because the lane-dependent selects in ``read_lanes`` and
``notice_arbiter`` and the cells not assigned are kept. No layout with
``LANES`` = 1 has been run.


Pipeline and latency
--------------------

The uncontended latency from the first beat at an ingress pin to the first beat
at an egress pin is 15 cycles on every pair of links, against the bound of 16.
Cycle ``n`` is the edge at which the first beat is captured:

.. list-table::
   :header-rows: 1

   * - edge
     - first beat of an X- to X+ packet
   * - 0
     - at the X- pins, 375 ps after the edge before
   * - 1
     - NW feedthrough rx register
   * - 2
     - spine ingress register at the NW row
   * - 3
     - header decoded, route and VC registered
   * - 5
     - beat 3 in the ingress register; the write is asked for
   * - 6
     - write granted, slot taken from the prefetch queue of SE, descriptor made
   * - 7
     - write command at the command station, beat 0 in the X- broadcast
       register; the descriptor passes through the empty X+ queue and the read
       is granted
   * - 8
     - write command and beat 0 at the midline station; read command at the
       command station
   * - 9
     - SE input register (write command and beat 0); read command at the
       midline station
   * - 10
     - bank 0 written; read command at the SE input register
   * - 11
     - bank 0 read
   * - 12
     - SE return register
   * - 13
     - return station at the midline
   * - 14
     - X+ egress register at the NE row
   * - 15
     - NE feedthrough tx register, beat 0 at the X+ pins

The ingress asks for a write only once all four beats of a packet have
arrived, so that a packet cut short by a closing link is discarded whole and
never leaves the engine. This costs two cycles against cutting through from
the header. A grant at edge ``g`` reaches the partition's input register at
``g + 3``, for reads and writes alike. The ingress loads beat 0 into its
broadcast register at ``g + 1``, beside the command station, so the beats and
the command travel together from there.

Links that enter the spine directly (Y+, Y-) have no partition register on
their way, and a station in its place, so all pairs have the same latency. A
multicast packet reaches all its outputs with one read start, so its latency is
the same. A read of bank ``k`` follows the write of bank ``k`` by one cycle, so
a packet cuts through and its later beats never overtake their writes.

Each output asks for its next read three cycles after a grant, so its read
starts are at least four cycles apart and its beats leave back to back without
two reads ever driving its return lane together. Sum reads in one partition
start at least four cycles apart, because a lane puts out one sum at a time.
Two outputs that want the same partition in the same cycle collide, and the
loser retries in the next cycle.


Protocol models
---------------

Two Murphi models were checked before the RTL of the units they describe
(``make model``).

The link model has two neighbour engines that send to one receiving engine over
their own links, sharing a buffer of 3 slots, with one VC of 1 credit per link
and packets of two beats. Either engine may be reset or disabled at any time.
It checks that a slot never holds two packets, that every packet sent after a
grant arrives once and in order, that credits are conserved while both ends are
up, and that the links can always open again with a credit at the sender. It
found that a reset shorter than the link's round trip doubles credits, that an
egress must close with its own ready, and that the reservation must count owed
credits and closed links. Those rules are part of this specification. It leaves
out more than one VC, four-beat packets, the hold as a count of cycles, the
margin of 8, the partitions and queues (one pool of slots), ``CREDIT`` changes
and VC2.

The lane model follows the accumulation lane cycle by cycle with 3 links, 2
counters expecting 1 and 3 contributions, and 3-bit sums. It checks every sum
against the contributions added since the row was last freed, the row flags,
the overrun rule, and that every contribution is consumed within 8 cycles
whatever the spine does. Liveness is checked as these bounded invariants,
because the checker's own liveness pass did not finish. It leaves out the
header filter, clock gating, mixed expected counts on one counter, and the
full widths (128 rows, 6 links, 32-bit sums). Deliberate faults in copies of
the model (13 of them) were each caught within 15 cycles, and each became a
directed case of the lane's unit testbench.


Partition boundary
------------------

Every signal crosses the partition's spine edge from a register and into a
register. The spine drives each partition from the midline station, and ORs the
four partitions' return lanes pairwise into each output. The partition's
command and broadcast inputs are captured at edge ``E`` (9 in the table above
for a write, 10 for a read), bank ``k`` is used at ``E + 1 + k``, and beat ``k``
of a read leaves on the return lane at ``E + 2 + k``.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``partition_id``
     - in
     - 2
     - this copy's number, tied at the top
   * - ``core_reset``
     - in
     - 1
     - synchronous reset from the spine, high active
   * - ``clock_enable``
     - in
     - 1
     - work arrives next cycle; opens the root clock gate
   * - ``bcast_valid``
     - in
     - 6
     - a beat on the link's broadcast lane
   * - ``bcast_data``
     - in
     - 6 x 64
     - the beat
   * - ``bcast_accum``
     - in
     - 6
     - beat 0 of an accumulate packet; the header names partition and lane
   * - ``bcast_expected``
     - in
     - 6 x 6
     - with ``bcast_accum``: the tree's expected count
   * - ``bcast_output``
     - in
     - 6 x 3
     - with ``bcast_accum``: the output of the sum
   * - ``write_valid``, ``write_link``, ``write_slot``, ``write_refs``, ``write_tag``
     - in
     - 1, 3, 8, 3, 5
     - write start: take beats 0 to 3 of ``write_link``'s lane from this cycle
       on into ``write_slot``; ``write_refs`` outputs will read it;
       ``write_tag`` is returned when the slot is freed
   * - ``read_valid``, ``read_slot``, ``read_outputs``
     - in
     - 1, 8, 6
     - read start: put the slot's beats on the return lane of every output in
       ``read_outputs``, and lower its count by their number
   * - ``sum_valid``, ``sum_lane``, ``sum_counter``, ``sum_output``
     - in
     - 1, 2, 7, 3
     - sum read: put the row's sum packet on the return lane of ``sum_output``,
       with the same timing as a read, and free the row
   * - ``notice_accept``, ``notice_refuse``
     - in
     - 1, 1
     - answer to the pending notice
   * - ``return_valid``, ``return_data``
     - out
     - 6, 6 x 64
     - return lanes, one for each output
   * - ``free_valid``, ``free_slot``
     - out
     - 1, 8
     - a free slot published to the spine's prefetch queue; never more than four
       published and not yet taken by a write start
   * - ``freed_valid``, ``freed_tag``
     - out
     - 1, 5
     - a slot has been freed, with its write tag
   * - ``lane_done``
     - out
     - 6
     - the link's contribution has been added or dropped; returns its VC2 credit
   * - ``notice_valid``, ``notice_lane``, ``notice_counter``, ``notice_output``
     - out
     - 1, 2, 7, 3
     - a complete row offers its sum; held until accepted or refused
   * - ``overrun``
     - out
     - 1
     - a contribution was dropped for a row whose sum has not left

The write tag holds the credit that the slot keeps until it is freed: bit 4 is
set when there is one, bits 3:1 the link and bit 0 the VC.

The partition's own link passes through its ``link_feedthrough``, which
registers it once in each direction. The outer-edge pins ``link_rx_*``,
``link_tx_credit`` and ``link_tx_ready`` are registered and leave at the spine
edge as ``ft_rx_*``, ``ft_tx_credit`` and ``ft_tx_ready``. The spine's
``ft_tx_*``, ``ft_rx_credit`` and ``ft_rx_ready`` enter at the spine edge and
are registered before they leave at the outer edge as ``link_tx_*``,
``link_rx_credit`` and ``link_rx_ready``. These registers are clocked ahead of
the partition's root clock gate.

The feedthrough's registers are placed between the two edges, level with the
link pins, where the placer balances the paths on both sides. Each register
therefore splits the 93.7 um crossing between the cycle that brings a signal
to it and the cycle that takes it on, so neither the link's budget nor the
spine's carries the whole crossing. This matters most for ``ft_tx_ready``,
which decides at the top whether a granted read starts, and reaches the
descriptor queues' pops through about 740 ps of logic. With every
feedthrough register held to the outer edge (run P12x), the whole crossing
fell into that cycle, and the partition missed the budget of ``ft_tx_ready``
by 20.8 ps at SS after repair, where P12 meets it by 5.5 ps. Every
feedthrough register must lie within 65 um of both edges, and the check of
the placed partition (``make partition-check``) fails a layout in which one
does not.


Clock gating and idle power
---------------------------

Inside a partition the clock splits at its pin. An ungated branch clocks the
link feedthrough, its credit and ready registers, and the register of the root
gate's enable. The rest of the partition sits behind a root gate whose enable is
``clock_enable`` OR a local busy term OR reset OR ``scan_mode``, held one cycle
past the last return beat. The lanes are gated again by their own work. The
spine gates each ingress, egress and queue by its activity, with reset and
``scan_mode`` in every enable. With the links quiet, only the ungated branches,
the configuration and the clock tree down to the gates toggle.


Test
----

Scan uses mux-D flip-flops without asynchronous reset, so every register is
reset synchronously. No chain mixes ``clk`` and ``axi_clk``, and no chain holds
more than about 1,000 flip-flops. ``scan_mode`` opens every clock gate and
bypasses both reset synchronizers. The partition has 8 chains of about 900
flip-flops. The top has 48 scan inputs: 32 pass through the partitions'
chains, 15 serve the spine's registers on ``clk`` (about 800 each) and 1 its
registers on ``axi_clk``.