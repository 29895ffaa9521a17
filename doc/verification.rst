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
     - 27 of 30 (85% needed)
     - sign-off mutation check, a051ba0
   * - mutants caught, control logic
     - 17 of 20 (70% needed)
     - sign-off mutation check, a051ba0

Surviving mutants
-----------------

Each survivor of the mutation check was read and tried on a copy of the RTL
with every run of the testbench.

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
