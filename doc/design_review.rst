Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each worked concrete cases
through it by reading and arithmetic. A second review of the plan later added
the cases L1 to L6. The table keeps each failing case, its severity, the fix (or
the reason for none) and the test or run that covers it. Test names are runs of
the top-level testbench (``+test=NAME``) or of the two-engine testbench
(``pair:NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All partitions idle and gated: a packet's first beat reaches a
       feedthrough register that has no clock, and a returned credit is lost; a unit gated
       in reset never loads its reset values.
     - serious
     - The feedthrough, credit, ready and root-enable registers are on an
       ungated branch; the root enable ORs the spine's enable, local busy, reset
       and ``scan_mode``.
     - ``+test=idle``
   * - R2
     - Two writes to one partition in consecutive cycles get the same published
       slot.
     - serious
     - Four prefetched free slots per partition in the spine; the partition
       clears a slot's free bit when it publishes it.
     - ``+test=workload`` at full load, and the partition's unit testbench with back-to-back writes; the top-level testbench cannot steer writes to one partition, so no directed run at that level exists
   * - R3
     - A global credit gate lets one stalled output stop every link and can
       deadlock two neighbours.
     - serious
     - Each outstanding credit reserves a slot and an entry in every VC queue;
       a packet that finds shared room returns its credit at once, otherwise
       when it leaves.
     - ``+test=stall``, ``pair:pair_stall``
   * - R4
     - A core reset of one engine alone doubles or loses link credits, loses
       packets and breaks framing.
     - serious
     - ``L_rx_ready`` and ``L_tx_ready`` per link; credits granted by pulses
       after reset, counters held at zero while the far end is not ready,
       framing from the first valid after the grant.
     - ``+test=reset_core``, ``+test=reset_axi``, ``pair:pair_reset``
   * - R5
     - Packets that nothing consumes never return their credit; a mask holding
       the arrival link bounces a packet for ever.
     - serious
     - Such packets are dropped and counted at decode and their credit returns
       at once; the arrival link is removed from every mask.
     - ``+test=drops``
   * - R6
     - Forwarded sums on VC2 deadlock two neighbours that forward to each other.
     - serious
     - A complete row keeps its sum until a VC2 credit allows the egress to read
       it; a contribution's credit returns once it has been added.
     - ``pair:pair_sums``, the lane's model
   * - R7
     - Two reads in flight for one output drive its return lane together.
     - serious
     - One read in flight per output, the next one asked for four cycles after
       the last start.
     - ``+test=workload`` with the return-lane assertion
   * - R8
     - A multicast to five outputs serialized over five read starts misses the
       latency bound.
     - serious
     - One read start serves every ready output of the slot, and the reference
       count falls by their number.
     - ``+test=latency``
   * - R9
     - The kit's bank model ORs writes into the old word and starts unknown.
     - serious
     - The project's own models of both memories, plain arrays with the kit's
       pin names.
     - ``+test=multicast``
   * - R10
     - The plan's buses nearly fill a 48 um spine.
     - minor
     - The spine starts at about 60 um and is set again from the first global
       route.
     - global and detailed routes of the top with a 60 um spine, without
       overflow, from E3 to E23 (see ``runs/``)
   * - R11
     - Port budgets did not say what they count from, so a partition's link
       output could not meet them.
     - minor
     - Every budget counts from the mean clock arrival at the port registers,
       at both levels.
     - ``make flat-timing`` across both levels (E23 and P16: every bus
       meets) and ``make budgets`` (84 of 84 margins hold)
   * - L1
     - Only the sending engine is reset, or it leaves reset last: the receiver
       never grants again, so the link hangs; a cut packet shifts the framing.
     - serious
     - A link is open while both ends are ready. When it closes, the ingress
       cancels the far engine's credits and discards a partial packet, which
       is never written because a write is asked for only once all four beats
       have arrived; when it opens, the initial grant less the credits held by
       buffered and staged packets is sent again. Ready stays low 256 cycles
       after it falls. Each beat is judged by both readies at the pins in its
       cycle, and no read starts while the link is closed.
     - ``+test=link_reset``, ``+test=link_close``, ``pair:pair_reset``,
       ``pair:pair_packet_reset``, the link's model
   * - L2
     - A write that lags its link never catches up, and with free slots in only
       one partition the staging overflows.
     - serious
     - Reservations keep a free slot in every partition for each credit held
       outside, and a write that has waited more than 2 cycles wins over reads,
       which bounds the staging at three packets (asserted in the ingress).
     - ``+test=workload`` at full load, and the partition's unit testbench with back-to-back writes; the top-level testbench cannot steer writes to one partition, so no directed run at that level exists
   * - L3
     - A contribution that waits for an unsent sum on its counter holds its
       link's VC2 credit, and such waits close a cycle round a ring.
     - serious
     - A contribution never waits: one that meets an unsent sum is dropped,
       counted in ``ACCUM_OVERRUN`` and its credit returned. VC3 is left unused,
       so no port or lane slot is added.
     - ``+test=accumulate``, the lane's model
   * - L4
     - A forwarded sum cannot carry the header that its next accumulation needs.
     - serious
     - A tree table in every engine gives the expected count and the sum's way
       out; tree, lane and counter stay the same between hops, so the row
       rebuilds every beat.
     - ``+test=accumulate``, ``pair:pair_sums``
   * - L5
     - The small ready-sum queue overflows and loses completed sums.
     - serious
     - The lane keeps a ready flag and output per row until the spine accepts
       its notice; a refused notice is offered again.
     - ``+test=accumulate``, the lane's model
   * - L6
     - Links open after reset before the counters are cleared and before
       software has configured the node.
     - serious
     - Counter rows carry live flags that reset clears, so memory contents are
       never used unread; ``L_rx_ready`` also needs ``CONTROL.enable``, which a
       core reset clears.
     - ``+test=reset_core``
