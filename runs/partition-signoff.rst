Partition sign-off (S1)
=======================

The whole sign-off ran on the routed partition of run P3 at commit 46a88a2
(RTL with the armed checks, the netlist unchanged from P3), with ``--record``
and 8 cores, in 16 minutes. Its verdict:

::

   SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A run at 0a77445 before it had failed the gate-level check alone: the RTL's
assertions fired before reset had acted from two of the random starts and
from all ones, and the testbench's scoreboard held a record with random
contents (see the verification notes, *Random start states*). Both were fixed
in the RTL's checks and the testbench, not in the design.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, SS
     - +58.9 ps
   * - hold slack, worst corner (FF)
     - +5.2 ps
   * - clock latency, skew, port skew
     - 281 ps, 30.1 ps, 21.1 ps
   * - power on the workload, TT (memories 17.9 mW)
     - 24.6 mW
   * - static IR drop (limit 1.0% for this level)
     - 0.46% (3.2 mV)
   * - mutants caught, all and control
     - 86.7% and 75.0%
   * - coverage, lines and branches
     - 100% and 100%
   * - placed cells, synthesized cells, utilization
     - 37,421, 30,333, 60.8%

The DRC deck ran on 36 of the die's 170 windows, which the command draws,
and its 17,018 markers lie in 12 rules that stock blocks break too. The kit
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
with no device extracted, and the memories are black boxes taken as their LEF
pins. Paths through the memories are estimates, since their timing views are
typical only.
