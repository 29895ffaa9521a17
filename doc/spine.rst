Spine design
============

The spine is the top level's own logic. This page gives its units' boundaries,
so that each unit can be built and tested on its own. Widths of per-link or
per-partition buses are written as ``count x width`` and are packed into flat
vectors, link or partition 0 in the lowest bits. Links are numbered xp 0, xm 1,
yp 2, ym 3, zp 4, zm 5; partitions NW 0, NE 1, SW 2, SE 3. Every unit takes
``clk`` and a synchronous, high active ``core_reset`` (the synchronized
``rst_n``), plus ``scan_mode`` for its clock gates.


Where each link enters
----------------------

.. list-table::
   :header-rows: 1

   * - link
     - enters through
     - ingress and egress placed at
   * - xm (1)
     - NW partition feedthrough
     - NW row of the spine
   * - xp (0)
     - NE partition feedthrough
     - NE row
   * - zm (5)
     - SW partition feedthrough
     - SW row
   * - zp (4)
     - SE partition feedthrough
     - SE row
   * - yp (2)
     - spine north end, through an rx and a tx station register
     - north end
   * - ym (3)
     - spine south end, through an rx and a tx station register
     - south end

The Y stations stand in for the partition outer-edge registers, so that every
link has the same latency.


link_ingress (one per link)
---------------------------

Captures beats from its link (after the feedthrough or Y station register),
frames packets, decodes headers, keeps up to two packets (8 beats) of staging,
asks the scheduler for a write, and drives the link's broadcast lane.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``rx_valid``, ``rx_vc``, ``rx_data``
     - in
     - 1, 2, 64
     - the link's beats, one register after the outer edge
   * - ``link_open``
     - in
     - 1
     - ``CONTROL.enable`` and the far end's ready, both high; framing restarts
       and a partial packet is discarded when it is low
   * - ``node``, ``mcast``, ``tree``
     - in
     - 9, 16 x 6, 16 x 27
     - configuration (``tree`` entry bits as in ``TREE``)
   * - ``write_request``
     - out
     - 1
     - a decoded packet waits for a write start; held until granted
   * - ``write_urgent``
     - out
     - 1
     - that packet has waited more than 2 cycles
   * - ``write_outputs``, ``write_vcs``, ``write_refs``, ``write_vc``
     - out
     - 6, 6, 3, 1
     - its outputs, the VC (0 or 1) on each output, their number, and its
       arrival VC
   * - ``write_grant``
     - in
     - 1
     - registered grant at edge g; beat 0 is in the broadcast register at g + 1
   * - ``bcast_valid``, ``bcast_data``, ``bcast_accum``, ``bcast_expected``, ``bcast_output``
     - out
     - 1, 64, 1, 6, 3
     - the broadcast lane (registered); contributions are sent on it without a
       grant, whenever the lane is free
   * - ``arrival_valid``, ``arrival_vc``
     - out
     - 1, 2
     - a header was taken (its credit is now in the engine)
   * - ``drop_valid``
     - out
     - 1
     - that header's packet is dropped; its credit returns at once
   * - ``drop_reason``
     - out
     - 5
     - one-hot: self, mcast, lane, tree, type

A contribution (accumulate packet) never waits for a grant: its lane has a
slot for it, because VC2 has one credit per link. It waits only for the
broadcast lane to be free of a write.


credit_return
-------------

Keeps every link's credit state: credits held by the far engine, credits owed
to it, and credits held by packets in the buffer, for VC0 to VC2. It keeps the
free slots of each partition and the reservation counts, decides each write's
tag, and sends the credit pulses.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``link_open``
     - in
     - 6
     - per link, as for ``link_ingress``; when it falls, far credits are
       cancelled; when it rises, the initial grant less the held credits is owed
   * - ``credit_vc0``, ``credit_vc1``
     - in
     - 4, 4
     - initial grants (1 to 8)
   * - ``arrival_valid``, ``arrival_vc``, ``drop_valid``
     - in
     - 6, 6 x 2, 6
     - from the ingresses
   * - ``command_write``, ``command_link``, ``command_vc``, ``command_outputs``, ``command_vcs``
     - in
     - 4, 4 x 3, 4, 4 x 6, 4 x 6
     - each partition's write start at edge g (from the scheduler)
   * - ``queue_free``
     - in
     - 12 x 9
     - free entries of each VC queue, output o VC v at index 2o + v
   * - ``write_tag``
     - out
     - 4 x 5
     - registered at g + 1, beside the command station's copy of the command
   * - ``freed_valid``, ``freed_tag``
     - in
     - 4, 4 x 5
     - from the partitions
   * - ``lane_done``
     - in
     - 6
     - OR of the partitions' ``lane_done``
   * - ``rx_credit``
     - out
     - 6 x 3
     - credit pulses, registered
   * - ``slots_free``
     - out
     - 4 x 9
     - free slots of each partition, for the scheduler


bank_scheduler
--------------

Each cycle grants at most one access start per partition. It keeps four
prefetched free slots for each partition, takes read requests from the egresses
and write requests from the ingresses, and drives each partition's command.

Read requests come from each egress as ``read_request``, ``read_partition``,
``read_slot``, ``read_vc`` (0, 1) or ``read_sum`` with ``read_lane`` and
``read_counter``. A grant is a registered ``read_grant`` pulse at edge g. A read
of a slot also serves every other output whose request names the same
partition and slot in that cycle.


descriptor_queue (one per output)
---------------------------------

Two VC queues of 384 descriptors each in one ``queue_ram`` (64 words each, six
10-bit descriptors a word), plus a ready-sum queue of four entries (partition,
lane, counter) that holds the sums accepted from notices. Up to four
descriptors may be queued in one cycle. The head of each queue is read ahead,
and a descriptor queued into an empty queue is at the head in the next cycle.


link_egress (one per output)
----------------------------

Counts the far engine's credits for VC0 to VC2 (zero while ``L_tx_ready`` is
low), asks for the next read four cycles after the last read start, from
whichever of VC0, VC1 and the sum queue has a credit (rotating), takes the beats
from the return lane seven cycles after the grant, rewrites the header of a sum
from the tree table, and drives the link's tx signals.
