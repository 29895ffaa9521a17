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
eleven take about 6 s together.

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
       back, and the counter ``ACCUM_OVERRUN``
   * - ``drops``
     - every drop reason with its counter and the credit returned at once,
       counters read and cleared, AXI reads and writes in the same and adjacent
       cycles with late responses
   * - ``stall``
     - one output's neighbour returns no credits while the other five flow,
       and one VC queue filled to 361 entries and drained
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

The two-engine testbench (``tb/pair_tb.sv``, ``make pair``) joins two engines
on one link. It resets each engine alone four times at the minimum length,
crosses about 165 sums each way in 5,000 cycles, and stalls both Y outputs
while the joined link keeps flowing. The unit testbenches in ``tests/units``
(``make units``) cover each unit on its own.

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
     - 28 of 30 at the top, 26 of 30 in the partition (85% needed)
     - sign-off runs S2 and S1
   * - mutants caught, control logic
     - 18 of 20 at the top, 15 of 20 in the partition (70% needed)
     - sign-off runs S2 and S1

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
strobe is covered. Two places are excluded because only scan mode reaches
them: the scan bypass of the reset synchronizer, and the arm of the
configuration tables' register process that runs only when ``scan_mode``
holds their clock gate open. Two branches stay uncovered. The event counters
saturate only after about 2^32 events, and a link closing on an ingress that
holds three packets needs a write held back about four cycles beyond the
minimum, which no run reaches (the longest wait seen is four cycles, once).

Scan shift and four-state runs
------------------------------

``make scan-shift`` traces every chain of both levels' netlists and shifts a
pseudo-random pattern longer than the longest chain through all 8 partition
chains and all 48 top chains, bit by bit, against the length and polarity
taken from the netlist. On the routed partition and the placed top every
chain passed, with every register on exactly one chain (7,215 in the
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
Each is seen to fail on a bad input (``make own-checks-bad``,
``make flat-timing-bad``, ``make scan-shift-bad``, ``make four-state-bad``).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result, on E4 after its ECO and P3
   * - SLVT share of the whole engine (``make slvt-share``)
     - at most 32%
     - 2.75% of 214,929 cells
   * - standard-cell power with the links quiet against full load, TT, from
       the testbench's activity (``make idle-power``)
     - at most 15%
     - 4.70% (3.74 mW against 79.5 mW)
   * - static IR drop of both levels added (``make ir-sum``)
     - at most 3% per rail
     - VDD 1.77% (0.46% partition, 1.31% top), VSS 1.83% (0.41%, 1.42%), from S1 and S2
   * - flat timing across both levels, both modes, SS and FF
       (``make flat-timing``)
     - no negative slack
     - not met: setup -74.5 ps at SS (151 endpoints), hold -0.6 ps at FF
       (1 endpoint); see the bus plan

Memories are left out of the idle ratio and their power in the IR drop is
the specification's fixed figure, so both rest on typical-only memory models
and are estimates.

Surviving mutants
-----------------

Each survivor of the top's mutation check below was read and tried on a copy
of the RTL with every run of the testbench. The partition's own check (S1)
draws other mutants, and its four survivors (in ``lane_notice_picker``,
``slot_free_list``, ``buffer_partition`` and ``accumulation_lane``) have not
been read yet; no test was added for them.

.. list-table::
   :header-rows: 1

   * - change
     - why no test catches it
   * - the partition field of a contribution stuck in the SE partition's clock
       enable (``partition_enable``)
     - power only: the enable held from a contribution's arrival and the
       partition's own busy term already open the gate in time; all runs pass
       with the term removed for every partition
   * - one bit of the published-slot count stuck in the free list's busy term
       (``slot_free_list``)
     - clock gating only: it changes when the partition's clock runs to
       publish free slots, which at worst moves a write to another partition
       a cycle later, and nothing at the pins depends on it
   * - a complete-word condition stuck in a descriptor queue's memory write
       (``descriptor_queue``)
     - not reachable under the credit rules: the extra write lands on a tail
       word that holds unread descriptors only with about 380 entries in one
       VC queue, while the reservations stop at about 367; the stall run
       reaches 361
   * - a row's ``added`` flag stuck at 1 (``accumulation_lane``)
     - no effect at the outputs: every reader of that register is enabled only
       in cycles where the flag is really set
   * - the row match stuck in the notice picker's eligibility
       (``lane_notice_picker``)
     - caught by the accumulate run since the last mutation check, on a copy
       of the RTL; the check has not been run again
