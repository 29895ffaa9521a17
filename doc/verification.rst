Verification
============

The top-level testbench (``tb/engine_tb.sv``) is self-checking and was written
from the specification and the interface document alone. Six neighbour models
send and receive on the links, keeping credits and ready as a far engine
would, an AXI4-Lite master configures the engine, and a scoreboard predicts
every packet's outputs, VCs and payload, the drops, the sums and the counters.
Every packet must arrive exactly once, on the right link, in order for each
input VC and output, and nothing else may arrive.

Runs
----

The sign-off runs each of these in Verilator with ``+period_ns=0.941``. All
twelve take about 10 s together.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``latency``
     - one packet on each of the 30 link pairs and a five-output multicast,
       uncontended; prints the worst latency
   * - ``workload``
     - an idle window, then uniform random unicast on all six links at full
       offered rate; prints the sustained rate and the two windows for power
   * - ``multicast``
     - multicast groups and slot reuse, filling and draining the buffer ten
       times
   * - ``accumulate``
     - contributions from several links, one counter on consecutive cycles,
       sums forwarded as accumulate and unicast packets, every row of every
       lane completed, overruns on every lane with one output's sums held
       back, and the counter ``ACCUM_OVERRUN``; the lanes' pick order among
       contributions of one cycle, and sums for open outputs that must pass
       sums that Z+ refuses
   * - ``drops``
     - every drop reason with its counter and the credit returned at once,
       counters read and cleared, AXI reads and writes in the same and adjacent
       cycles with late responses
   * - ``stall``
     - one output's neighbour returns no credits while the other five flow,
       one VC queue filled by every credit to exactly 376 entries and
       drained, and the same queue brought to one below the early-credit
       threshold and hit by all six links in one cycle, at each of the six
       places in a memory word, with 376 to 384 entries expected
   * - ``idle``
     - the engine idles until every clock gate closes, then a packet on each
       link, credits on each, and a contribution to every lane
   * - ``reset_core``
     - core reset alone in mid-traffic and mid-packet at the minimum length,
       and the first access after it
   * - ``reset_axi``
     - AXI reset alone inside transfers, both resets together, and the first
       access after each
   * - ``link_reset``
     - the far end drops ready inside a packet and raises it again; the new
       grant is checked, and no credit is lost or doubled
   * - ``mixed``
     - unicast, multicast and accumulate traffic together
   * - ``link_close``
     - three close tests in turn, each from power-up, and each also a run of
       its own: the far end's ready first low at each beat of a packet of a
       back-to-back stream and at the next header, on every output, in VC0
       and VC1 streams and against a sum, at most 3 packets lost in each
       close (``close_phase``); the far end's ready low 1 to 3 cycles after
       a whole packet's last beat on every link and VC, which must leave once
       (``close_after_packet``); and ``CONTROL.enable`` cleared 1 to 5 cycles
       after a packet's last beat on every link, every packet whose beats all
       came before ``L_rx_ready`` fell kept (``enable_after_packet``)

The two-engine testbench (``tb/pair_tb.sv``, ``make pair``) joins two engines
on one link. It resets each engine alone four times at the minimum length,
crosses about 165 sums each way in 5,000 cycles, stalls both Y outputs
while the joined link keeps flowing, and resets each engine so that its
ready falls 1 to 3 cycles after the last beat of a packet it sent across,
which must arrive once. The close tests do not send multicast packets, so a
read that a closing output shares with an open one is checked only in the
scheduler's unit testbench, which closes links at random under multicast
heads. The unit testbenches in ``tests/units``
(``make units``) cover each unit on its own, each in under 2 s (``make
units`` at the frozen RTL, 46a88a2, about 6 s for all nine with their
compiles). ``make units-bad`` runs them on copies of the RTL with the faults
kept in ``tests/cases``, and each run must fail with its expected message
(see *Surviving mutants*).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst uncontended latency
     - 15 cycles (bound 16)
     - ``latency``
   * - sustained rate, uniform random unicast
     - 1.387 packets a cycle (target 1.35)
     - ``workload``
   * - mutants caught, all modules
     - 28 of 30 at the top, 27 of 30 in the partition (85% needed)
     - sign-off runs S5 and S4
   * - mutants caught, control logic
     - 18 of 20 at the top, 17 of 20 in the partition (70% needed)
     - sign-off runs S5 and S4

Random start states
-------------------

The sign-off's gate-level check runs every run from three random start states
and from all ones. Two faults showed there and are fixed. The RTL's
assertions fired in the first cycles, before the reset had reached the
registers, so each module now arms its checks only once its core reset has
been held for five cycles (the reset pipeline is four registers long, so a
pulse from its power-up state is at most four cycles). The testbench's
scoreboard read its record of packet 0 behind a false ``&&``, which the
gate-level simulator evaluates anyway and which there adds a record with
random contents, so four runs reported a packet that was never sent. With
both fixed, all eleven runs pass on the RTL from seeds 1 to 3 and from all
ones.

Coverage
--------

The sign-off's coverage check runs every run of the testbench on the RTL
(``make coverage``, also in CI). The partition is measured where it stands in
the top-level testbench.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``buffer_partition``
     - 100% (477 of 477)
     - 100% (167 of 167)
   * - ``torus_engine``
     - 99.9% (1,456 of 1,457)
     - 99.6% (543 of 545)

The ``drops`` run writes single bytes of the table registers, so every byte
strobe is covered. One place is excluded because only scan mode reaches it:
the arm of the configuration tables' register process that runs only when
``scan_mode`` holds their clock gate open. The scan bypass of the reset
synchronizer is a library cell since 1dfccf3 and has no line to cover. Two branches stay uncovered by the top-level
testbench, which is all that the coverage check runs. The event counters
saturate only after about 2^32 events, and a link closing on an ingress that
holds three packets needs a write held back about four cycles beyond the
minimum, which no run reaches (the longest wait seen is four cycles, once).
Both are taken and checked in unit testbenches instead.

The configuration testbench loads all eight counters to between 2 and 9 below
all ones and then sends random events for 50 cycles. A write only clears a
counter, so no register access can load one. The testbench therefore sets
each counter register with the simulator's ``force`` and releases it in the
same time step, so that the register keeps the value until its next count.
This is the only place where a testbench forces a register of the design.
Every counter must read all ones after 40 and after 50 cycles, and a clearing
write must bring it back to zero. A monitor counts the edges at which each
counter takes the saturating branch, and the run fails if any counter has
none (10 to 48 edges per counter in ``make units`` at 46a88a2).

The ingress testbench holds back every grant, sends two whole packets, and
closes the link while a third arrives, after 1, 2 and 3 of its beats. The cut
packet is on VC1 behind two on VC0, on VC2 behind VC1 and VC0, and on VC0
behind two on VC1, so a removal that reports the wrong entry's VC shows. The
cut packet must be removed with its own VC and never asked for, and the two
whole packets must be written with their outputs and VCs once the grants
resume. A monitor counts the removals made with three packets in the
staging, and the run fails unless every case makes one on each of the six
ingresses (54 in ``make units`` at 46a88a2). In a Verilator build of the
same testbench with line coverage, the arm of ``removed_vc`` for three
packets ran 18 times, and never with the testbench before this step.

Scan shift and four-state runs
------------------------------

``make scan-shift`` traces every chain of both levels' netlists and shifts a
pseudo-random pattern longer than the longest chain through all 8 partition
chains and all 48 top chains, bit by bit, against the length and polarity
taken from the netlist. On the routed partition of P5 and the routed top of
E9 every chain passed, with every register on exactly one chain (7,215 in the
partition, 12,167 in the top). ``make four-state`` resets the RTL from X for
the minimum 8 ``clk`` cycles and checks that no link or AXI control output is
unknown from the release onward, through 400 quiet cycles and a short burst
of traffic. Data outputs are checked only while their valid is high.
``make four-state-netlist`` repeats this on the netlists, where unknowns
spread more pessimistically, and all outputs are known from cycle 6.
``scan-shift-bad`` (one partition chain broken) and ``four-state-bad`` (AXI
reset held off) show that each check fails. Capture, timing on the chains
and each reset alone from X are not covered by these runs.

Checks of the project's own
---------------------------

These cover the targets that the sign-off does not judge across both levels.
Each is seen to fail on a bad input (``make own-checks-bad``, also in CI,
``make flat-timing-bad``, ``make scan-shift-bad``, ``make four-state-bad``,
``make partition-views-bad`` and ``make link-pins-check``, whose cases
``tests/cases/README.rst`` lists).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result, on E23 after its ECO and P16
   * - SLVT share of the whole engine (``make slvt-share``)
     - at most 32%
     - 5.11% of 195,858 cells
   * - standard-cell power with the links quiet against full load, at SS
       (0.63 V, 100 C), from the testbench's activity (``make idle-power``)
     - at most 15%
     - 7.20% (4.70 mW against 65.31 mW); at TT (``make
       idle-power-typical``) 5.18% (4.13 mW against 79.59 mW)
   * - static IR drop of both levels added (``make ir-sum``)
     - at most 3% per rail
     - VDD 1.777% (0.465% partition, 1.313% top), VSS 1.783% (0.370%, 1.414%),
       from S34 and S35
   * - flat timing across both levels, both modes, SS and FF
       (``make flat-timing``)
     - no negative slack
     - met: setup +20.1 ps at SS, hold +4.8 ps at FF; see the bus plan

Memories are left out of the idle ratio and their power in the IR drop is
the specification's fixed figure, so both rest on typical-only memory models
and are estimates.

Surviving mutants
-----------------

The last whole sign-off runs left 13 mutants alive, nine in the partition's
check (S1) and four in the top's (S2). The partition's check runs the same
testbench on the whole engine with its mutant in the NE partition only. Each
survivor was applied by hand to a copy of the RTL, in the one instance that
the check names, and all eleven runs were made with the simulator, before and
after the testbench changes below. The original RTL passes every run.

Three survivors now fail the ``accumulate`` run, which gained two steps. In
the first, the scoreboard adds the contributions that reach a lane in one
cycle in the lane's rotating link order, so a row that expects fewer
contributions than arrive together is predicted exactly. In the second, sums
for open outputs are completed above refused sums for Z+ and must leave while
Z+ still refuses.

One more fails at the partition's spine edge, in the partition's unit
testbench. A free slot monitor (``tests/units/free_slot_monitor.sv``) on the
partition's ports checks the publishing rule of the specification (*Buffer*
and *Partition boundary*). A write start counts from the edge that captures
it and a publish from the edge that drives it. No more than four slots may
then be published and not taken, and an edge that leaves fewer than four
must be followed by an edge that publishes, as long as the partition has a
free slot that it has not published. It also checks that every write start
takes a published slot and that no slot is published twice. A freed slot is
counted as free again only four cycles after ``freed_valid``, because the
specification does not give the cycle in which it can be published again.
The monitor was first placed on the four partitions inside the top-level
testbench, where the mutant failed nine of eleven runs, but the sign-off's
design check refuses a testbench that reaches inside the design, so it
stands in the unit testbench alone, and the sign-off's mutation check still
counts this mutant as a survivor.

Seven survivors cannot change an output, for the reasons in the table. Most
rest on a rule of the spine or of the specification that the partition's
proof cannot see, because it treats the partition's inputs as free. Two more,
a lost slot and a stray write of a descriptor queue, are now caught in unit
testbenches, and cannot change an output of the engine, because the credit
reservation keeps every partition and every queue short of the state that
they need. Each of these nine gave the same outputs as the original in every
cycle of every run (a digest of all output pins, compared run by run, with
the testbench before the burst step of ``stall``), and the two caught in
unit testbenches pass every run of the present top-level testbench.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - new check, or why no output changes
     - hand-applied run
   * - ``lane_notice_picker``: the search above the offered row loses rows
       96 to 103 (all)
     - partition
     - ``accumulate`` completes two refused sums for Z+ and one for an open
       output just above them, in each group of eight rows of every lane in
       turn. The open sum must leave within 1,000 cycles. The mutant offers
       the two refused rows to each other forever.
     - ``accumulate`` fails (partition 1 lane 0 row 103 waits behind the sums
       that Z+ refuses), the other ten pass
   * - ``notice_arbiter``: ``last_lane`` moves while a notice waits (control)
     - partition
     - In the same step, four sums of the other lane are completed one at a
       time while the first lane's refused sums are offered again and again.
       Each must leave within 1,000 cycles. The mutant hands the turn back to
       the refusing lane.
     - ``accumulate`` fails (partition 1 lane 1 row 9 waits), the other ten
       pass
   * - ``lane_input_queue``: the priority mask also moves in cycles without a
       pick (control)
     - partition
     - ``accumulate`` sets each lane's last pick to Y+ with a lone
       contribution, lets the lane idle, and then sends from X- and Z+ in one
       cycle to a row that expects one. Z+ must be added and X- counted as an
       overrun. The mutant clears the mask while the lane idles and adds X-.
     - ``accumulate`` fails (unexpected packet on VC2), the other ten pass
   * - ``buffer_partition``: bit 5 of the registered contribution flags
       inverted in the root gate's busy term (all)
     - partition
     - No output changes. While the bit is low the term holds the gate open,
       and extra clock edges load only idle values. While it is high, the
       spine's enable holds the gate in the first cycle, because the
       broadcast that set the bit restarted the enable's 6-cycle hold, and
       the follower of the same flags holds it from the second cycle on.
     - all pass, outputs identical
   * - ``read_lanes``: the lane match stuck at 1 in the sum route (all)
     - partition
     - No output changes. The spine starts a partition's sums at least 4
       cycles apart (``sum_spacing``), so a lane's four beats have left before
       another lane's sum start rewrites its route.
     - all pass, outputs identical
   * - ``reference_counts``: ``ending_valid`` loses its reset (control)
     - partition
     - No output changes. ``ending_valid`` follows ``lookup_valid``, which the
       reset clears in its first cycle, and ``release_valid`` is held clear
       throughout. It differs only after a partition reset of one cycle, and
       a reset pin held low for the specified 8 cycles gives the partition 7.
     - all pass, outputs identical
   * - ``lane_input_queue``: ``arriving`` stuck at 1 (control)
     - partition
     - No output changes. The flag only enables the lane's clock gate, and in
       an idle cycle every lane register and both counter memories are
       enabled by flags that are low.
     - all pass, outputs identical
   * - ``slot_free_list``: bit 3 of the idle value of group 12 in the lowest
       free slot (all)
     - partition
     - Caught by the partition's unit testbench. Slot 195 is taken from the
       map at reset and never published, so the partition has 255 slots. The
       testbench's fill step writes 256 packets with no reads, so every slot
       must be published and taken, and it checks that the writes went to 256
       distinct slots. The step already stalled on this mutant before (the
       free slot monitor reported a slot left and none published, and the run
       ended at its time-out), and now names the missing slot. At the top no
       output changes. The spine counts free slots itself, and its room count
       (free plus held slots of a partition) must be at least 105 for an early
       credit. One write starts in a partition per cycle, so the room count
       never falls below 104. At most 96 packets hold credits, so every
       partition keeps at least 8 free slots by the spine's count, 7 with the
       mutant, of which at most 4 are published. The map never runs empty,
       and no write waits for slot 195.
     - the unit testbench fails (slot 195 never published); the top-level runs
       pass, outputs identical
   * - ``slot_free_list``: ``take_valid`` stuck at 0 in ``room`` (control)
     - partition
     - The free slot monitor of the partition's unit testbench. With four
       slots published, the mutant does not count the take of the same
       cycle, so the edge after the capture leaves three published and not
       taken and publishes nothing. The replacement comes a cycle late. The
       top-level testbench cannot see it, since it may not reach inside the
       design.
     - the unit testbench fails (3 slots published and not taken, 252 free,
       and none published, first at 64.2 ns, again in ``make units-bad`` at
       46a88a2); the top-level runs pass
   * - ``partition_enable``: the partition field of link 3 stuck in the SE
       partition's contribution start (all)
     - top
     - No output changes. The enable held from the contribution's arrival
       opens the partition for the broadcast, and the partition's own busy
       term (the registered flag, its three-cycle follower and then the lane)
       covers the cycles that the lost 6-cycle hold covered.
     - all pass, outputs identical
   * - ``slot_free_list``: bit 2 of the published count stuck at 1 in the
       busy term (all)
     - top
     - No output changes. The term is lost only while no slot is published.
       That happens in the first cycle after a partition reset, where the
       spine's enable, set during reset, opens the gate, and after the map ran
       empty, where the release of the first freed slot holds the gate until
       it is published. After a publish, ``free_valid`` keeps the gate open.
     - all pass, outputs identical
   * - ``descriptor_queue``: the memory written in every clocked cycle
       (control)
     - top
     - Caught by the queue's unit testbench, not reached at the top. The
       extra write puts VC1's partial tail word at the tail's own address,
       which holds unread descriptors only once the queue has wrapped onto
       the word that its head is read from, with at least 380 entries. The
       unit testbench has no credit rule in front of the queue. It fills VC1
       to all 384 entries with the head at each of the six places in a
       memory word, keeps the queue clocked by VC0 traffic while VC1 is full,
       and then drains it with every head checked. With the head at places 0
       to 4 the mutant overwrites unread descriptors with zeros. At place 5 a
       full queue ends one word short of a wrap, so the mutant changes
       nothing there. A copy of that testbench that stops the fill at a given
       depth passed with the mutant at 376 and 379 entries at every place,
       and failed at 380 with the head at place 4. At the top an early credit
       needs 105 free entries in the queue, so an early write finds at most
       279, the four write starts of one cycle are decided on one count
       (283), and at most 96 packets hold credits, so a queue holds at most
       379. ``stall`` brings the VC1 queue of X+ to 279 entries, starts a
       packet on all six links in one cycle and lets every other credit
       follow, so 379 packets wait (283 with early credits and 96 holding
       theirs), and every packet must leave once and in order. The step is
       repeated with the head at each of the six places in a memory word.
       With the threshold lowered by one in a copy of the RTL, the queue
       reached 380 at every place and the mutant still delivered every
       packet correctly. The unit copy shows that 380 is enough once the
       queue is clocked while it holds 380 with the head at place 4, so the
       top stays one entry short of the mutant.
     - the unit testbench fails (VC1 filled at places 0 to 4); the top-level
       runs pass, outputs identical
   * - ``accumulation_lane``: ``stage2_xy`` loaded in every cycle of the SE
       partition's lane 1 (control)
     - top
     - No output changes. The register is read by the memory write and the
       stage-3 copy, both enabled by ``stage2_valid``, and by the add's
       bypass, which is selected only for the row added in the cycle before.
       In each of those cycles the mutant loaded the same value.
     - all pass, outputs identical

Every change that only a unit testbench catches is kept as a patch in
``tests/cases``. ``make units-bad`` copies the RTL into the build folder,
applies one patch to the copy, runs the unit testbench on it and fails unless
the run fails with the message below. The two directed steps of *Coverage*
have a case each, although neither branch was a drawn mutant. The figures
are from ``make units-bad`` at 46a88a2. The RTL itself passes every unit
testbench (``make units`` at 46a88a2).

.. list-table::
   :header-rows: 1

   * - case
     - change
     - unit testbench
     - first failure
   * - ``unit_slot_lost.patch``
     - ``slot_free_list``: bit 3 of the idle value of group 12 in the lowest
       free slot
     - partition
     - fill stopped after 255 writes into 255 distinct slots, never published:
       195 (edge 1147)
   * - ``unit_publish_late.patch``
     - ``slot_free_list``: ``take_valid`` stuck at 0 in ``room``
     - partition
     - 3 slots published and not taken, 252 free, and none published (64.2 ns)
   * - ``unit_queue_stray_write.patch``
     - ``descriptor_queue``: the memory written in every clocked cycle
     - queue
     - VC1 filled at place 0: 9 mismatches (places 1 to 4: 7, 6, 4 and 2,
       place 5: none)
   * - ``unit_counter_wraps.patch``
     - ``config_regs``: a counter wraps past all ones
     - config
     - read of ``DROP_SELF`` gave 0x10, expected 0xFFFFFFFF
   * - ``unit_removal_vc.patch``
     - ``link_ingress``: a removal with three packets held reports the head's
       VC
     - ingress
     - link 0: removal VC 0, expected 1

The mutation check of each level was run again with the new testbench
(``signoff run signoff/partition.toml --only mutants -j 4``, and the same for
``signoff/engine.toml``), with the same draws. The partition now catches 27
of 30 over all modules and 17 of 20 in control logic, against 26 and 15
before. The top stays at 28 of 30 and 18 of 20, since none of its four
survivors can be caught at the pins. The survivors of both checks were
exactly the ones that the table then left without a new check. Three
survivors are caught only by unit testbenches: the lost slot and the
``take_valid`` mutant in the partition's check, and the stray queue write in
the top's. The sign-off's mutation check runs the top-level testbench alone,
so it still counts all three as survivors, and its figures above stand. It
was not run again for the unit testbench changes.
