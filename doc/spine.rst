Spine design
============

The spine is the logic of the top level, ``torus_engine``, that lies outside
the four partitions. It holds six ingresses, the bank scheduler, six descriptor
queues, six egresses, credit return, the notice router, the partition clock
enables, the configuration registers with their AXI4-Lite slave, and the
stations on the long buses between these units and the partitions.

Each spine unit runs on ``clk`` and takes the synchronous, high active
``core_reset``, except for the AXI4-Lite slave, which runs on ``axi_clk``, the
reset synchronizer and the combinational ``route_compute``. Units with clock
gates also take ``scan_mode``, which opens them. These ports are left out of
the tables below, apart from those of the AXI slave and the synchronizer. A bus
with one field for each link or partition is written as ``count x width`` and
is packed into a flat vector with link or partition 0 in the lowest bits. Links
are numbered xp 0, xm 1, yp 2, ym 3, zp 4 and zm 5, and partitions NW 0, NE 1,
SW 2 and SE 3. A grant registered at edge ``g`` is said to happen in cycle
``g``.


Top level
---------

``torus_engine`` maps the pins of each link onto its link number, instantiates
the units below, and wires them together. Its ports are given in the interface
document (Ports). Each X and Z link passes through the ``link_feedthrough`` of
the partition beside it. The Y links have no partition on their way, and the
top places a further ``link_feedthrough`` at each end of the spine as a station,
which gives all links the same number of registers between their pins and the
ingress and egress.

.. list-table::
   :header-rows: 1

   * - link
     - passes through
   * - xm (1)
     - NW partition feedthrough
   * - xp (0)
     - NE partition feedthrough
   * - zm (5)
     - SW partition feedthrough
   * - zp (4)
     - SE partition feedthrough
   * - yp (2)
     - station at the north end (``g_y_station[0]``)
   * - ym (3)
     - station at the south end (``g_y_station[1]``)

A link is open (``link_open``) while the ready from ``ready_hold`` and the
link's ``L_tx_ready``, as registered by its feedthrough or station, are both
high. The egress, the scheduler's read commands and credit return of a link
use this signal. Note that both terms are taken on the spine side of the
feedthrough registers. The ``L_rx_ready`` pin follows the ready one cycle
later, and ``L_tx_ready`` reaches ``link_open`` one cycle after the pin.

The ingress judges each beat by the link's state at the pins in the cycle
that the beat was there (``beat_open``). A beat reaches the ingress one cycle
after the pins, in step with ``L_tx_ready``, but the ready reached the pins
one cycle after it left ``ready_hold``, so the top delays the ready by two
registers (``ready_at_pins``, ``ready_at_beats``) and ANDs it with each
link's registered ``L_tx_ready``.

The core reset passes the synchronizer ``u_core_reset`` and then two registers
in the top. ``core_reset`` rises two cycles after the synchronizer's output
(``core_reset_sync``) rises and falls one cycle after it falls. The AXI slave
takes ``core_reset_sync`` directly. It therefore sees the core reset two cycles
before the spine's registers do and leaves it one cycle before them. The two
registers have no reset, and a cleared value holds the core in reset. The AXI
side has a separate synchronizer, ``u_axi_reset``.

The top also ORs the return lanes of NW with NE and of SW with SE, and then the
two pairs, ahead of the return station. It takes each broadcast lane's header
bits 16:15 (``bcast_partition``) for the partition clock enables.


link_ingress
------------

There is one ingress for each link. It registers the link's beats as they come
from the feedthrough or station (the ingress register), frames them into
packets of four beats, and decodes each header while it is in the ingress
register. The decoded entry is registered in the staging queue at the next
edge. Staging holds three packets of four beats (12 beats) in arrival order. A
packet that is kept asks the scheduler for a write, and its grant starts the
four beats on the link's broadcast lane. A contribution (accumulate packet)
takes no grant. It starts on the lane once all its beats are staged, it is at
the head, and the lane is free.

The decode uses two ``route_compute`` units, one for the unicast destination
in the header and one for the destination in ``TREE[tree]``, which gives the
output of a unicast sum. The VC on each output follows the dateline rule of
the specification (Virtual channels). The drop checks run in the order of the
specification (Packet handling), and the first that fails sets one bit of
``drop_reason``.

The ingress register takes a beat only while ``beat_open`` is high, and
registers ``beat_open`` beside it (``in_open``). Framing and the removal of a
partial packet go by ``in_open``, the state that the beat in the register
arrived in, so a beat in the register is always taken into staging, whatever
the link does in the next cycle.

The ingress asks for a write only for a packet whose four beats have all been
taken. ``write_request`` rises in the cycle in which the last beat is taken
from the ingress register into staging. Because the grant is registered, it
arrives in the next cycle at the earliest, when all four beats are in staging.
A packet cut short by a closing link (``in_open`` low while it is arriving) is
removed from staging at once. It has not been asked for, so no grant can be
on its way. ``drop_valid`` pulses for it with ``drop_reason`` zero and
``arrival_vc`` set to its VC, so that credit return stops counting it.
Complete packets in staging stay and are written after the link has closed.

Each staged packet counts its wait from the cycle in which its last beat is
taken, also while it waits behind the head. ``write_urgent`` is raised with the
request from the third cycle after that one, and stays high until the grant.
A packet that reaches the head after a long wait is therefore urgent in its
first request cycle.

A grant in cycle ``g`` puts beat 0 in the broadcast register at ``g + 1`` and
beats 1 to 3 in the three cycles after. The next request can rise three cycles
after a grant at the earliest, so that the next grant finds the lane free and
writes follow each other on the lane with no gap. ``bcast_expected`` and
``bcast_output`` are loaded at each start and held until the next.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``rx_valid``, ``rx_vc``, ``rx_data``
     - in
     - 1, 2, 64
     - the link's beats from the spine edge of its feedthrough or station
   * - ``beat_open``
     - in
     - 1
     - the link was open at the pins in the cycle that the beat on ``rx_valid``
       was there. While it is low, beats are ignored; once the last beat taken
       is out of the ingress register, framing restarts and a partial packet
       is removed
   * - ``node``, ``mcast``, ``tree``
     - in
     - 9, 16 x 6, 16 x 27
     - configuration. ``node`` is {z, y, x} and each ``tree`` entry has the
       layout of bits 26:0 of ``TREE``
   * - ``write_request``
     - out
     - 1
     - the head packet is fully staged and wants a write start
   * - ``write_urgent``
     - out
     - 1
     - with ``write_request``, the head's last beat was taken three or more
       cycles ago
   * - ``write_outputs``, ``write_vcs``, ``write_refs``, ``write_vc``
     - out
     - 6, 6, 3, 1
     - the head's outputs, the VC (0 or 1) on each output, the number of
       outputs, and bit 0 of its arrival VC. They are held through the grant
       cycle, in which the scheduler reads them back
   * - ``write_grant``
     - in
     - 1
     - registered grant. Beat 0 enters the broadcast register at the next edge
   * - ``bcast_valid``, ``bcast_data``
     - out
     - 1, 64
     - the broadcast lane, registered
   * - ``bcast_accum``
     - out
     - 1
     - high with beat 0 of a contribution
   * - ``bcast_expected``, ``bcast_output``
     - out
     - 6, 3
     - the tree's expected count and the output of the sum, for a contribution
   * - ``arrival_valid``, ``arrival_vc``
     - out
     - 1, 2
     - a header was taken, with its VC. Registered
   * - ``drop_valid``, ``drop_reason``
     - out
     - 1, 5
     - the header's packet is dropped, in the same cycle as its
       ``arrival_valid``. ``drop_reason`` is one-hot with bit 0 self, 1 mcast,
       2 lane, 3 tree and 4 type. A pulse without ``arrival_valid`` and with
       ``drop_reason`` zero is a partial packet removed at a link close

route_compute
~~~~~~~~~~~~~

``route_compute`` is combinational. It takes the first dimension, in the order
X, Y, Z, in which the destination differs from the node, and goes the shorter
way round that ring of 8. A distance of 4 goes the plus way.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``node``
     - in
     - 9
     - this node, {z, y, x}
   * - ``dest``
     - in
     - 9
     - the destination, {z, y, x}
   * - ``self``
     - out
     - 1
     - the destination is this node
   * - ``link``
     - out
     - 3
     - the output link, twice the dimension plus 1 for the minus way


bank_scheduler
--------------

The scheduler starts at most one access a cycle in each partition, either a
write, a slot read or a sum read. It keeps four prefetched free slots of each
partition in a small queue, filled from the partitions' ``free_valid`` and
emptied by write starts. It does not use the free-slot counts that credit
return keeps. The grants and the partition commands appear at edge ``g`` and
reach the partition's input register at ``g + 3``, through the command station
and the midline station.

Writes are matched to partitions in one pass. Requesting links are ranked with
urgent writes first and then in an order that rotates every cycle with a
request. Partitions with a prefetched slot are ranked with those that no hint
names first, and then in an order that rotates every cycle. The link of rank
``k`` takes the partition of rank ``k``. Only an urgent write may take a
partition that a hint names. A write that finds no partition asks again in the
next cycle. Because the ingress lowers its request one cycle after the grant,
the scheduler ignores a request in the cycle in which that link is granted.

The hints come from the egresses. Each egress registers, a cycle ahead, the
partition that its held head or sum will ask to read (``hint_request``,
``hint_partition``). A hint from an output that is granted in the current cycle
is ignored, because that output makes no request in its grant cycle. Besides
the hint, each egress drives ``head_waiting`` while it holds a head or a sum,
which keeps the scheduler's clock running. The read requests themselves are
left out of the clock enable, because each of them comes from a held head or
from a descriptor that the current cycle's write starts pass through an empty
queue.

Each partition grants one read among the outputs that ask for it, by rotating
priority. An urgent write that takes the partition blocks its reads for the
cycle. A write that is not urgent and was planned on a partition that a read
takes in the same cycle is not started. This happens when the read was not
hinted, for example for a descriptor passing through an empty queue. A slot
read also serves every other output whose request in that cycle names the same
partition and slot, so one read start sends a multicast slot to all those
outputs (``command_read_outputs``). Sum reads are not shared.

Sum reads in one partition start at least 4 cycles apart. After a sum start
the scheduler holds back sum requests to that partition for three cycles,
because a lane sends one sum of four beats at a time. The spacing applies to
the partition as a whole, not to each lane. Slot reads and writes may use the
partition in those cycles.

The registered outputs are ``write_grant``, ``read_grant``, ``command_write``,
``command_slot``, ``command_outputs`` and ``command_vcs``. The other command
fields are read back in the grant cycle from the ingress and the egress, which
still hold the granted packet then. ``command_outputs`` is zero in a cycle with
no write start, because the descriptor queues take it as it stands.

A read is started only for the granted outputs whose link is open in the
grant cycle (``read_start``). ``command_read``, ``command_sum`` and
``command_read_outputs`` leave out an output whose link is closed, so its
slot's reference count is not lowered and its sum's row is not freed. A slot
read shared with open outputs still starts for them. A sum granted on a
closed link still holds back the partition's next sum for three cycles.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``write_request``, ``write_urgent``
     - in
     - 6, 6
     - from the ingresses
   * - ``write_outputs``, ``write_vcs``, ``write_refs``, ``write_vc``
     - in
     - 6 x 6, 6 x 6, 6 x 3, 6
     - the head packet of each ingress
   * - ``write_grant``
     - out
     - 6
     - registered write grant for each link
   * - ``read_request``
     - in
     - 6
     - from the egresses, low in the grant cycle
   * - ``read_partition``, ``read_slot``, ``read_sum``, ``read_lane``,
       ``read_counter``
     - in
     - 6 x 2, 6 x 8, 6, 6 x 2, 6 x 7
     - the requested read. In the grant cycle, the granted one
   * - ``hint_request``, ``hint_partition``
     - in
     - 6, 6 x 2
     - the partition that each egress will ask for in the next cycle
   * - ``head_waiting``
     - in
     - 6
     - the egress holds a head or a sum
   * - ``link_open``
     - in
     - 6
     - each output's link is open
   * - ``read_grant``
     - out
     - 6
     - registered read grant for each output, the winner and the outputs it
       serves
   * - ``free_valid``, ``free_slot``
     - in
     - 4, 4 x 8
     - a free slot published by each partition
   * - ``command_write``, ``command_slot``
     - out
     - 4, 4 x 8
     - write start in each partition and its slot, registered
   * - ``command_outputs``, ``command_vcs``
     - out
     - 4 x 6, 4 x 6
     - the outputs of each write start and the VC on each, registered, for the
       descriptor queues and credit return
   * - ``command_link``, ``command_refs``, ``command_vc``
     - out
     - 4 x 3, 4 x 3, 4
     - the link of each write start, its number of outputs and bit 0 of its
       arrival VC, read back in the grant cycle
   * - ``command_read``, ``command_read_slot``, ``command_read_outputs``
     - out
     - 4, 4 x 8, 4 x 6
     - slot read start in each partition, its slot and the outputs it serves
   * - ``command_sum``, ``command_sum_lane``, ``command_sum_counter``,
       ``command_sum_output``
     - out
     - 4, 4 x 2, 4 x 7, 4 x 3
     - sum read start in each partition, the lane and counter of the row, and
       the output


descriptor_queue
----------------

There is one descriptor queue for each output. It holds two VC queues, for VC0
and VC1, of 384 descriptors each in one ``queue_ram`` (128 x 64). Each VC queue
uses 64 words of six 10-bit descriptors, and a descriptor is {partition, slot}.
The queue takes descriptors from the registered write commands in the grant
cycle of each write, up to four in a cycle, in partition order. Arrivals fill a
six-entry tail register, and each word that they complete is written to the
memory. When both VC queues complete a word in one cycle, one is parked and
written in the next cycle.

The head of each VC queue is a register, refilled from the tail register or
from the memory. One memory read is in flight at a time, and VC0 goes first. A
descriptor that arrives at an empty queue is shown at the head in the same
cycle (``head_valid``, ``head_descriptor``) and held from the next. The egress
can therefore ask for its read in the grant cycle of the write. The queue also
exports the held head alone (``stored_valid``, ``stored_partition``), which
the egress uses for its hint.

A ready-sum queue of four entries holds the sums that the notice router has
accepted for this output, each as {partition, lane, counter}. ``sum_room``
counts a push that is already on its way, because the router decides a cycle
ahead of the push.

``queue_free`` counts the free entries of each VC queue. It is 384 after reset,
falls with each descriptor queued and rises with each pop. It is registered and
does not include the current cycle's arrivals.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``enqueue_valid``, ``enqueue_vc``, ``enqueue_slot``
     - in
     - 4, 4, 4 x 8
     - for each partition, a write start that names this output, the VC queue
       it goes to, and the slot
   * - ``head_valid``, ``head_descriptor``
     - out
     - 2, 2 x 10
     - the head of each VC queue, including a descriptor passing through
   * - ``stored_valid``, ``stored_partition``
     - out
     - 2, 2 x 2
     - the head held in the head register, and its partition
   * - ``head_pop``
     - in
     - 2
     - take the head of each VC queue
   * - ``sum_push``, ``sum_push_partition``, ``sum_push_lane``,
       ``sum_push_counter``
     - in
     - 1, 2, 2, 7
     - an accepted sum from the notice router
   * - ``sum_room``
     - out
     - 1
     - the ready-sum queue has room, counting a push in this cycle
   * - ``sum_valid``, ``sum_partition``, ``sum_lane``, ``sum_counter``
     - out
     - 1, 2, 2, 7
     - the oldest ready sum
   * - ``sum_pop``
     - in
     - 1
     - take the oldest ready sum
   * - ``queue_free``
     - out
     - 2 x 9
     - free entries of each VC queue


link_egress
-----------

There is one egress for each output. It counts the far engine's credits on VC0
to VC2, chooses the next packet among the VC0 head, the VC1 head and the ready
sum, asks the scheduler for its read, and sends the returned beats on the link.
The credit counts are cleared while the link is closed (``tx_ready``, which is
``link_open`` at the top).

A head is a candidate when its VC has a credit. A sum is a candidate only when
VC2 has a credit and so does the VC that a unicast sum would take on this
output, which is VC1 when the output is the wrap link of the node and VC0
otherwise. The sum's notice carries no tree number, so at the grant the egress
cannot tell whether the sum leaves as an accumulate packet on VC2 or as a
unicast packet. It takes a credit of both VCs at the grant and gives back the
unused one when the header arrives.

The egress picks among the candidates by rotating priority, starting after the
one last granted. It asks no earlier than three cycles after its last grant,
so reads of one output start at least 4 cycles apart and the beats of
consecutive packets leave back to back. The first beat of a read reaches the
egress (``return_valid``) six cycles after the grant, and up to two reads of
one output can be in flight.

In the grant cycle the egress lowers ``read_request`` and shows the granted
candidate's fields on ``read_partition``, ``read_slot``, ``read_sum``,
``read_lane`` and ``read_counter``, because the scheduler reads them back to
build the command. The head or sum is popped in the same cycle, if the link
is open in it. One cycle ahead
of each request the egress registers a hint of it, made from the held heads
(``stored_valid``, ``stored_partition``) and the ready sum. A descriptor that
passes through an empty queue is not hinted.

The first beat is registered on ``tx_valid``, ``tx_vc`` and ``tx_data`` seven
cycles after the grant, and the other three follow. A packet from a slot leaves
on the VC of the queue it came from. For a sum, the egress reads ``TREE``
with the tree number in the returned header. If the entry's ``unicast`` is set,
the egress writes type 0 and ``dest_x``, ``dest_y`` and ``dest_z`` from the
entry into the header, sends it on the VC taken at the grant, and gives back
the VC2 credit. Otherwise the header leaves as the lane made it, on VC2, and
the unicast VC's credit is given back.

If the link closes, the packet in progress is cut off at once and its remaining
beats are not sent, and so are the beats of reads in flight. The credits are
cleared one cycle after the link closes, because the ready arrives too late in
the cycle to stop a request. A request made in the cycle in which the link
closes can therefore still be granted. A grant that meets a closed link starts
no read (``read_start`` low): the egress pops nothing and takes no credit, and
the scheduler sends no command for that output. The head or sum stays and is
read once the link opens again. A close therefore loses at most the packet in
progress and the two reads in flight. ``packet_sent`` pulses with each first
beat that is sent.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``head_valid``, ``head_descriptor``
     - in
     - 2, 2 x 10
     - heads of the VC queues
   * - ``stored_valid``, ``stored_partition``
     - in
     - 2, 2 x 2
     - held heads of the VC queues, for the hint
   * - ``head_pop``
     - out
     - 2
     - pop the granted head, in the grant cycle if the link is open
   * - ``sum_valid``, ``sum_partition``, ``sum_lane``, ``sum_counter``
     - in
     - 1, 2, 2, 7
     - the oldest ready sum
   * - ``sum_pop``
     - out
     - 1
     - pop the granted sum, in the grant cycle if the link is open
   * - ``read_request``
     - out
     - 1
     - a candidate with credit wants a read
   * - ``read_partition``, ``read_slot``, ``read_sum``
     - out
     - 2, 8, 1
     - the requested read, or the granted one in the grant cycle
   * - ``read_lane``, ``read_counter``
     - out
     - 2, 7
     - the ready sum's lane and counter
   * - ``hint_request``, ``hint_partition``
     - out
     - 1, 2
     - registered prediction of the next cycle's request
   * - ``head_waiting``
     - out
     - 1
     - a head is held or a sum waits
   * - ``read_grant``
     - in
     - 1
     - registered grant from the scheduler
   * - ``return_valid``, ``return_data``
     - in
     - 1, 64
     - this output's return lane from the return station
   * - ``node``, ``tree``
     - in
     - 9, 16 x 27
     - configuration
   * - ``tx_credit``
     - in
     - 3
     - credit pulses from the far engine
   * - ``tx_ready``
     - in
     - 1
     - the link is open
   * - ``tx_valid``, ``tx_vc``, ``tx_data``
     - out
     - 1, 2, 64
     - the link's beats, registered, to the feedthrough or station
   * - ``packet_sent``
     - out
     - 1
     - a packet's first beat was sent, for ``PACKETS_OUT``


credit_return
-------------

``credit_return`` keeps the credit state of each link and VC. At each write
start it decides whether the packet's credit returns at once or is held until
its slot is freed, and it drives the credit pulses of all six links.

For VC0 and VC1 of each link it counts the credits owed to the far engine, the
packets in staging (taken by the ingress and not yet written or dropped) and
the held packets. A credit is owed again when a packet is dropped, when it is
written with an early return, or when its slot is freed with a held credit. One
pulse for each VC is sent in a cycle while the link is open and credits are
owed. While the link is closed, the owed count follows the initial grant
(``credit_vc0``, ``credit_vc1``) less the held and staged packets, and that is
what the link receives when it opens. The credits of the staged and held
packets follow as those packets are written, dropped or freed. VC2 has one
credit for each link. It is held from the arrival of a contribution until
``lane_done`` for the link or a drop, and is owed again after either.

The reservations are sized for 8 credits on each link and VC (96 in all),
whatever ``CREDIT`` holds and whether the link is open, so that a closed link's
share stays reserved until it opens again. A write start in cycle ``g``
returns its credit early when both of the following hold:

* Its partition's free and held slots together number at least 105, that is
  96, plus 8 for decisions in flight, plus the slot being written. This count
  is kept up to date in each cycle.
* Each VC queue that the packet goes into has at least 105 free entries in
  ``queue_free``. This test does not subtract the held packets that sit in the
  queue, because a freed tag names the link and VC on which the packet arrived
  and not the queues it was on. ``queue_free`` does not yet count the current
  cycle's arrivals, which the margin of 8 covers.

Otherwise the packet holds its credit. The write tag, registered at ``g + 1``
beside the command station's copy of the command, is zero for an early return
and otherwise has bit 4 set, bits 3:1 the link and bit 0 the VC. Assertions
check that each partition keeps at least 96 free and held slots together, and
that each VC queue's free entries and all held packets together number at least
96.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``link_open``
     - in
     - 6
     - each link is open
   * - ``credit_vc0``, ``credit_vc1``
     - in
     - 4, 4
     - initial grants, 1 to 8
   * - ``arrival_valid``, ``arrival_vc``, ``drop_valid``
     - in
     - 6, 6 x 2, 6
     - from the ingresses
   * - ``command_write``, ``command_link``, ``command_vc``
     - in
     - 4, 4 x 3, 4
     - each partition's write start in the grant cycle
   * - ``command_outputs``, ``command_vcs``
     - in
     - 4 x 6, 4 x 6
     - the queues that each write start goes into
   * - ``queue_free``
     - in
     - 12 x 9
     - free entries of each VC queue, output ``o`` VC ``v`` at index
       ``2o + v``
   * - ``write_tag``
     - out
     - 4 x 5
     - tag of each partition's write start, registered
   * - ``freed_valid``, ``freed_tag``
     - in
     - 4, 4 x 5
     - a slot freed in each partition, with its tag
   * - ``lane_done``
     - in
     - 6
     - a contribution from each link has been added or dropped in its lane
   * - ``rx_credit``
     - out
     - 6 x 3
     - credit pulses of each link, registered, to the feedthrough or station
   * - ``slots_free``
     - out
     - 4 x 9
     - free slots of each partition. Not used at the top


notice_router
-------------

A complete counter row offers its sum as a notice (lane, counter and output),
which reaches the spine through the return station. The notice router takes at
most one notice for each output in a cycle, choosing among the partitions by
rotating priority, and pushes it into that output's ready-sum queue. When the
queue has no room, all the notices for that output are refused in that cycle. A
notice that loses the rotation gets no answer and stays offered. The answers
(``notice_accept``, ``notice_refuse``) are registered with the push and reach
the partitions through the midline station.

A partition keeps offering an answered notice until the answer has reached it,
and then lowers it for at least one cycle. The router ignores the partition's
notice until it sees that low cycle, so that one sum is not queued twice.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``notice_valid``, ``notice_lane``, ``notice_counter``,
       ``notice_output``
     - in
     - 4, 4 x 2, 4 x 7, 4 x 3
     - the notice of each partition
   * - ``notice_accept``, ``notice_refuse``
     - out
     - 4, 4
     - answers, registered
   * - ``sum_room``
     - in
     - 6
     - each output's ready-sum queue has room
   * - ``sum_push``, ``sum_push_partition``, ``sum_push_lane``,
       ``sum_push_counter``
     - out
     - 6, 6 x 2, 6 x 2, 6 x 7
     - push an accepted sum into each output's ready-sum queue, registered


partition_enable
----------------

``partition_enable`` drives each partition's ``clock_enable``, which opens the
partition's root clock gate. It is registered and high during reset. It rises
in the cycle after a command to the partition (a write, read or sum start) and
stays high for seven cycles, and the same holds after beat 0 of a contribution
for that partition enters the broadcast register. It is also high while the
partition offers a notice.

A contribution's partition is known only from its header on the broadcast
lane, which is too late to open the partition in time. All four partitions are
therefore held open from the arrival of a contribution that is kept until its
beat 0 has been broadcast, or until it is removed at a link close.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``command_write``, ``command_read``, ``command_sum``
     - in
     - 4, 4, 4
     - the scheduler's commands in the grant cycle
   * - ``notice_valid``
     - in
     - 4
     - each partition offers a notice
   * - ``arrival_valid``, ``arrival_vc``, ``drop_valid``
     - in
     - 6, 6 x 2, 6
     - from the ingresses, to find contributions
   * - ``bcast_valid``, ``bcast_accum``, ``bcast_partition``
     - in
     - 6, 6, 6 x 2
     - the broadcast lanes and the partition named in each header
   * - ``clock_enable``
     - out
     - 4
     - opens each partition's root clock gate, registered


Stations
--------

A ``bus_station`` is one register stage on a long bus. Its valid bits are reset
and its data bits are not. Its clock gate opens while ``load`` is high or a
valid is held. The station therefore also clocks the cycle after its last valid
and clears it. ``load`` is an early term that says a valid may enter, because
some valids arrive late in the cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``load``
     - in
     - 1
     - a valid may enter in this cycle
   * - ``valid_in``, ``data_in``
     - in
     - ``VALID_BITS``, ``DATA_BITS``
     - valid and data bits
   * - ``valid_out``, ``data_out``
     - out
     - ``VALID_BITS``, ``DATA_BITS``
     - the same, one cycle later

The spine has three stations. A grant at edge ``g`` passes the command station
at ``g + 1`` and the midline station at ``g + 2``, and the partition captures
it at ``g + 3``. Beat 0 of a write leaves the broadcast register at ``g + 1``
and travels with its command from there.

.. list-table::
   :header-rows: 1

   * - station
     - valid and data bits
     - carries
   * - command (``u_command_station``)
     - 12, 160
     - the write, read and sum commands of each partition. ``load`` is any
       write start or read grant
   * - midline (``u_midline_station``)
     - 26, 624
     - the command station's output, the write tags, the notice answers, and
       the six broadcast lanes with ``bcast_accum``, ``bcast_expected`` and
       ``bcast_output``. Its outputs drive all four partitions
   * - return (``u_return_station``)
     - 28, 484
     - the six return lanes ORed over the partitions, ``lane_done`` ORed over
       the partitions, and each partition's free slot, freed tag, notice and
       overrun

The Y-link stations are ``link_feedthrough`` units, the same as the one in
each partition. They register valids, credits and readies in both directions on
the ungated ``clk``, and the beat registers are clock gated by their valids.
Their ports are those of the partition's feedthrough in the specification
(Partition boundary).


ready_hold
----------

``ready_hold`` drives the ready of all six links together. The ready is low in
reset and while ``link_enable`` (``CONTROL.enable``) is low. When
``link_enable`` is high, the ready rises 256 cycles later. It therefore stays
low for at least 256 cycles after each fall, and it also rises 256 cycles after
``CONTROL.enable`` is first set after a reset.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``link_enable``
     - in
     - 1
     - ``CONTROL.enable``
   * - ``ready``
     - out
     - 1
     - the links' ready, to each feedthrough or station, registered


Configuration
-------------

axi_lite_slave
~~~~~~~~~~~~~~

The slave runs on ``axi_clk`` with ``axi_reset`` from the AXI synchronizer. It
takes one transfer at a time and issues it to ``config_regs`` by inverting
``request_toggle``, with the other request fields held. ``config_regs`` answers
by copying the toggle to ``acknowledge_toggle``. The bridge needs no
synchronizer, because the two clocks are synchronous. When a write and a read
are both complete at the slave, the write is issued first.

The slave samples ``core_reset_sync`` at each ``axi_clk`` edge. Its readies are
low in every ``axi_clk`` cycle that the core spends in reset and high in the
first one after. A transfer in progress when the core reset arrives ends with
SLVERR, and so does one that the reset met before it was issued. The slave
clears its toggle at the second ``axi_clk`` edge of a core reset, when the core
side is in reset too, because a toggle cleared earlier would show the core side
a request that was not issued.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``axi_*``
     - in, out
     - as the pins
     - the AXI4-Lite port, given in the interface document (Ports)
   * - ``axi_reset``
     - in
     - 1
     - AXI reset from ``u_axi_reset``
   * - ``core_reset``
     - in
     - 1
     - ``core_reset_sync``, the core reset straight from its synchronizer
   * - ``request_toggle``
     - out
     - 1
     - inverted for each transfer issued
   * - ``request_write``, ``request_address``, ``request_data``,
       ``request_strobe``
     - out
     - 1, 10, 32, 4
     - the transfer. The address is the word address, bits 11:2 of the AXI
       address
   * - ``acknowledge_toggle``
     - in
     - 1
     - equal to ``request_toggle`` once the core side has answered
   * - ``response_data``, ``response_error``
     - in
     - 32, 1
     - read data, and an address that the map does not hold

config_regs
~~~~~~~~~~~

``config_regs`` holds the configuration and the event counters in the core
domain. It decodes a request in the cycle in which the request arrives, and at
the end of that cycle it writes the register under the byte strobes and
registers the answer. The register map is in the interface document
(Registers). A request is dropped while the AXI side is in reset, and either
reset clears the answer.

The configuration outputs drive the ingresses, egresses and credit return
directly. A ``CREDIT`` field of 0 or above 8 is passed on as 8, and a read
returns the value written. Because the event counts are registered on their way
in, a counter shows an event one cycle after it. A write to a counter clears it
to the count of that cycle, whatever its strobes. ``STATUS`` shows the two
terms of ``link_open`` for each link, on the spine side of the feedthrough
registers.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``axi_reset``
     - in
     - 1
     - AXI reset, which drops a pending request
   * - ``request_toggle``, ``request_write``, ``request_address``,
       ``request_data``, ``request_strobe``
     - in
     - 1, 1, 10, 32, 4
     - request from the AXI slave
   * - ``acknowledge_toggle``, ``response_data``, ``response_error``
     - out
     - 1, 32, 1
     - answer, registered
   * - ``link_enable``
     - out
     - 1
     - ``CONTROL.enable``
   * - ``node``
     - out
     - 9
     - ``NODE`` as {z, y, x}
   * - ``credit_vc0``, ``credit_vc1``
     - out
     - 4, 4
     - initial grants, 1 to 8
   * - ``mcast``, ``tree``
     - out
     - 16 x 6, 16 x 27
     - ``MCAST`` masks and ``TREE`` entries
   * - ``arrival_valid``, ``drop_valid``, ``drop_reason``
     - in
     - 6, 6, 6 x 5
     - from the ingresses, for ``PACKETS_IN`` and the drop counters
   * - ``packet_out``
     - in
     - 6
     - ``packet_sent`` of each egress, for ``PACKETS_OUT``
   * - ``overrun``
     - in
     - 4
     - from each partition, for ``ACCUM_OVERRUN``
   * - ``rx_ready``, ``tx_ready``
     - in
     - 6, 6
     - the two terms of ``link_open``, for ``STATUS``


sync_reset
----------

``sync_reset`` is two flip-flops on the reset pin. Its output rises two cycles
after the pin falls and falls two cycles after the pin rises. In scan mode the
output follows the pin directly. The engine has one on ``clk``
(``u_core_reset``) and one on ``axi_clk`` (``u_axi_reset``).

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the clock of the domain
   * - ``reset_n``
     - in
     - 1
     - reset pin, active low
   * - ``scan_mode``
     - in
     - 1
     - pass the pin straight through
   * - ``reset``
     - out
     - 1
     - synchronized reset, high active


Differences from the specification
----------------------------------

The RTL differs from the specification in the points below. Until one or the
other is changed, the behaviour described on this page is what the RTL does.

#. A sum is requested only when its output has a credit on VC2 and on the VC
   that a unicast sum would take, and both are taken at the grant. The
   specification (Accumulation) says that a sum leaves when its output has a
   credit on its VC. A sum on VC2 can thus wait for a VC0 or VC1 credit.
#. The reservation is sized for 8 credits on each link and VC (96), whatever
   ``CREDIT`` holds. The specification (Credit return and reservations) takes
   ``R`` as the sum of the initial grants.
#. The partition test returns a credit early when free and held slots number
   at least 105 before the write, which leaves at least 8 free slots beyond
   ``R - Tp`` after it. The specification asks for more than 8, which would be
   106.
#. The queue test asks for 105 free entries before the current cycle's
   arrivals and does not subtract the held packets in the queue (``Tq``). The
   specification asks for more than 8 free entries beyond ``R - Tq`` after the
   write.
#. When a link opens, the owed credits are the initial grant less the held
   packets and less the packets still in staging. The specification (Links)
   subtracts only the held packets in the buffer.
#. ``L_rx_ready`` rises 256 cycles after ``CONTROL.enable`` is set, also the
   first time after a reset. The specification (Links) says that it is high
   while the core is out of reset and ``CONTROL.enable`` is set.
#. Sum reads in one partition start at least 4 cycles apart. The specification
   does not state this rule.
#. Reads of one output start at least 4 cycles apart, and the request is made
   three cycles after the last grant. Up to two reads of one output are in
   flight. The specification (Pipeline and latency) says that each output has
   one read in flight and that the next read is asked for four cycles after
   the last read start.
#. The sum's output is fixed when the completing contribution is decoded, but
   its type, its destination and whether it leaves on VC2 come from ``TREE``
   when its header reaches the egress. A ``TREE`` write between the two gives
   a sum that mixes the old and the new entry. The specification
   (Configuration) says that a packet is decoded against one state of each
   table.
#. The egress writes ``dest_x``, ``dest_y`` and ``dest_z`` from ``TREE`` into
   a unicast sum only. A sum on VC2 leaves with the destination bits that the
   lane wrote, which the lane leaves at zero. The specification (Accumulation)
   gives each sum the destination from ``TREE``.
#. Writes avoid the partitions named by the egresses' hints, which are
   registered a cycle ahead from the held heads. The specification (Sustained
   rate) lists this among other choices without saying which is built.
#. In scan mode the core reset bypasses the synchronizer but still passes the
   two registers in the top. The specification (Clocks and resets) says that
   scan mode bypasses both synchronizers, and does not mention these
   registers.
#. A write that clears a counter leaves it at the number of events counted in
   that cycle, which can be up to 6, and a counter shows an event one cycle
   after it. The interface document (Requests that meet) says that the count
   is left at 1.
